# SYNTHESIS
TOP = flc_shard
RTL_FILES = rtl/flc_pkg.sv rtl/flc_h3_pkg.sv $(sort $(wildcard rtl/flc_shard*.sv)) \
  rtl/flc_bucket_hash.sv rtl/flc_sram_key.sv rtl/flc_sram_action.sv rtl/flc_clock_gate.sv
MACROS = fakeram_256x128 fakeram_256x64
SDC = constraints/flc_shard.sdc

# FLOORPLAN
# First synthesis (STASH_DEPTH 12): 14,101 cells without buffers and ties, 2,437.5 um2,
# and 7,022.4 um2 of SRAM, so 17,518 um2 of core at 54%. The core is 115.884 x 151.2 um
# (17,522 um2), a shape that puts four shards, three 12 um channels and a 30 um spine near
# 3:2 at the top. The die adds 0.54 um above and below, so that the outer rows keep both
# supply rails inside it. Scan, taps and repair bring the placed design to about 57%.
UTILIZATION = 54
UTILIZATION_TOLERANCE = 4
DIE_AREA = 0 0 115.884 152.28
CORE_AREA = 0 0.54 115.884 151.74
MACRO_HALO = 2.16
MACRO_SCRIPT = flow/flc_shard_macros.py
PIN_SCRIPT = flow/flc_shard_pins.tcl
PDN_SCRIPT = flow/flc_shard_pdn.tcl
TOP_ROUTING_LAYER = M6

# SCAN
SCAN_CHAINS = clk:0,1,2,3

# PLACEMENT
PLACE_DENSITY = 0.62

# CLOCK TREE
# BUFx12 trunk and BUFx4 to BUFx12 branches. With LVT buffers and the RVT gates that
# synthesis gives, the tree took 367 ps (run S7), so both move to SLVT: about 770 cells,
# 4% of the shard.
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CLOCK_GATE_VT = SL

# REPAIR MARGINS
# From global route to the extracted layout the shard lost 19 ps of setup and 6 ps of
# hold (run S9). The hold margin also covers the 4 to 6 ps by which flat timing of the top
# reads hold inside a shard worse.
SETUP_MARGIN = 30
HOLD_MARGIN = 12

# ROUTING
# The router reached 3 markers on its fifth pass and cleared none in the stubborn-tile
# passes that followed, at 3 to 4 minutes each (run S9). It stops after six passes, and
# the ECO stage routes the nets at any markers left. Detailed routing takes ten threads,
# since it is most of the shard's run time.
ROUTE_ITERATIONS = 6
ROUTE_THREADS = 10
