# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "flc_shard"
lef = "$shard/flc_shard.lef"
gds = "$shard/6_final.gds"
lib = { slow = "$shard/flc_shard_slow.lib", fast = "$shard/flc_shard_fast.lib", typical = "$shard/flc_shard_typical.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jhelum_flc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jhelum_flc.sdc"]

# SCAN
# In func mode the scan ports carry no data, since scan_en holds every flop on its
# functional input, so they get a token 5% of their clock's period outside.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge_reg", "core_indication_reg", "fabric_acknowledge_reg", "fabric_indication_reg",
  "u_command_queue.g_sync[*].u_read_to_writer.in_reg", "u_command_queue.g_sync[*].u_write_to_reader.in_reg",
  "u_status_queue.g_sync[*].u_read_to_writer.in_reg", "u_status_queue.g_sync[*].u_write_to_reader.in_reg"]
reason = "reset indications and acknowledgements are levels, and queue pointers are Gray coded, so each bit passes through a two-flop flc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_reset_sync.first_stage_reg"]
modes = ["func"]
reason = "rst_n is sampled by its own two-flop synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.u_reset_sync.first_stage_reg"]
modes = ["func"]
reason = "hresetn is sampled by its own two-flop synchroniser on hclk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.hresetn_high_reg", "hreadyout_reg", "hresp_reg"]
modes = ["func"]
reason = "the AHB port samples hresetn to hold transfers that meet the reset; AHB-Lite releases hresetn after an hclk edge, and the flop that can go metastable at the asynchronous assertion feeds only flops that the slave reads one edge later, while hreadyout and hresp, which also take the pin, concern no master while hresetn is low"

[[crossing]]
scheme = "qualified"
from = ["u_command_queue.entry[*]_reg"]
reason = "command queue words are read only once the synchronised write pointer shows them, and stay still until the read pointer passes"

[[crossing]]
scheme = "qualified"
from = ["u_status_queue.entry[*]_reg"]
reason = "status queue words are read only once the synchronised write pointer shows them, and stay still until the read pointer passes"

[[crossing]]
scheme = "static"
from = ["u_shard*.eng_status[3]"]
reason = "tied low inside the shard, whose status codes run from 0 to 5, so its view has no arc for this bit"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave answers single transfers with zero wait states, so burst type, protection and lock carry nothing it needs, and htrans[1] alone tells an active transfer"
