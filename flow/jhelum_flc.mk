# THREADS
# The top's placement runs beside the shard's, so it keeps to six threads.
THREADS = 6

# SYNTHESIS
# The shards are hardened, so synthesis sees flc_shard only as the cell of its
# Liberty view and keeps the eight copies as black boxes.
TOP = jhelum_flc
RTL_FILES = rtl/flc_pkg.sv rtl/flc_h3_pkg.sv rtl/flc_sync.sv rtl/flc_clock_gate.sv \
  rtl/flc_reset_bridge.sv rtl/flc_async_fifo.sv rtl/flc_ahb_slave.sv rtl/flc_command_ctrl.sv \
  rtl/flc_key_skid.sv rtl/flc_issue.sv rtl/flc_hash.sv rtl/flc_spine.sv rtl/flc_result_buffer.sv rtl/jhelum_flc.sv
MACROS =
SDC = constraints/jhelum_flc.sdc

# SHARD VIEWS
# Written from the routed shard, its extracted parasitics and its SDC, one openroad
# session a corner. The kit has only a typical view of the SRAMs, so every corner reads
# that one. CI sets SHARD_BUILD and SHARD_VIEWS to views of its own placed shard.
SHARD_BUILD = build/flc_shard
SHARD_DB = $(SHARD_BUILD)/6_final.odb
SHARD_SPEF = $(SHARD_BUILD)/6_final.spef
SHARD_SDC = constraints/flc_shard.sdc
SHARD_LEF = $(SHARD_BUILD)/flc_shard.lef
shard_lib = $(SHARD_BUILD)/flc_shard_$(1).lib
shard_view_libs = $(call corner_cells,$(1)) $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# The Makefile sets the kit's macro views after reading this file, so the
# shard's own views need override.
override MACRO_LEFS = $(SHARD_LEF)
override MACRO_LIBS = $(call shard_lib,slow)
corner_macro_libs = $(call shard_lib,$(1))
HANDOFF_EXTRA = $(BUILD)/bumps.csv $(GRID_DESCRIPTION)

# The block layout for the top's stream holds the shard's own cells only, with the kit
# cells empty and the vias renamed, because the stream reads the kit's cells itself. From
# the shard's full stream, every kit cell had its shapes twice (run T6).
SHARD_BLOCK_GDS = $(SHARD_BUILD)/flc_shard_block.gds
BLOCK_GDS = $(SHARD_BLOCK_GDS)
.PHONY: views
views: shard-final
	$(call view_stages,$(SHARD_BUILD),flc_shard,$(SHARD_DB),$(SHARD_SPEF),$(SHARD_SDC),shard_view_libs)
	@$(STAGE) $(SHARD_BLOCK_GDS) "$(KLAYOUT_VERSION)" flow/block_gds.py $(SHARD_BUILD)/6_final.gds $(CELL_GDS) -- \
	  python3 flow/block_gds.py $(SHARD_BUILD)/6_final.gds $(SHARD_BLOCK_GDS) $(CELL_GDS)

SHARD_VIEWS = views
synth: $(SHARD_VIEWS)

# FLOORPLAN
# Synthesis gives 10,990 cells (10,307 without buffers and ties) in 1,827 um2, 3,618 of
# them flops. The scan swap adds 264 um2 and repair and hold buffers about a fifth more,
# so the spine must take about 2,500 um2. A 30.24 um spine (112 rows) along the 497 um
# die holds that at 17%, and the result buffer (1,743 flops, about 640 um2 once swapped,
# and its read mux) in the east 150 um at about a quarter of its rows. The height also
# carries the buses. About 530 wires cross the spine between its west end and its centre
# (the hashed request on its way in, the registered request on its way out, four shards'
# responses), which take 15 um of the M4 and M6 tracks. The die follows from the shard
# outline in its abstract. With a 115.884 x 152.28 um shard and 11.124 um channels it is
# 496.908 x 334.8 um, 1.48 to 1.
CHANNEL = 11.2
SPINE = 30.24
outline = $(if $(wildcard $(SHARD_LEF)),$(shell python3 flow/jhelum_flc_outline.py $(1) $(SHARD_LEF) $(CHANNEL) $(SPINE)))
DIE_AREA = $(call outline,die)
CORE_AREA = $(call outline,core)
MACRO_SCRIPT = flow/jhelum_flc_shards.py
PIN_SCRIPT = flow/jhelum_flc_pins.tcl
PDN_SCRIPT = flow/jhelum_flc_pdn.tcl
TOP_ROUTING_LAYER = M7

# SCAN
# Chains 0 to 7 run through the shards. The top's own clk flops take chains 8 to 10 and
# its hclk flops chain 11.
SCAN_CHAINS = clk:8,9,10 hclk:11
SCAN_NOT_LAST = *first_stage*
# Chains 0 to 7 leave the shards at the east end of each row, so each ends in a scan flop
# by its port on the south edge.
SCAN_TAIL_CELL = SDFHx1_ASAP7_75t_L
SCAN_TAIL_CLOCK = clk

# PLACEMENT
# Repair may use SLVT here. The top holds few cells beside the eight shards, so its share
# hardly moves the SLVT count over all levels (3% to 6% of the top's cells in trials).
PLACE_DENSITY = 0.55
PLACE_DONT_USE = $(DONT_USE)
# The placer stops at 12% overflow; legalization places the rest. In run T10 it went on
# from 14% to its default of 10% for 1,280 more iterations, its density penalty rising
# from 1e-5 to 1e16, and the wire length doubled (240,000 to 489,000 um) as the top's
# cells were spread over the channels. Setup went from +24.3 ps (T9) to -140.8 ps.
PLACE_OVERFLOW = 0.12
PLACE_LEVEL_SETTINGS = PLACE_OVERFLOW
export PLACE_OVERFLOW

# The hclk logic is held on the spine above the centre channel, whose south end carries
# the AHB pins. At 40% the box is about 50 um wide.
PLACE_REGIONS = flow/jhelum_flc_regions.tcl
REGION_DENSITY = 0.4
PLACE_REGION_SETTINGS = REGION_DENSITY
export REGION_DENSITY

# CLOCK ROUTING
# The nets of the trunk, its arms and the tap routes, which the tree stage builds from
# placed buffers, are routed at twice the spacing (twice the width too left "Rect Only"
# markers in detailed routing, run T11). In T9 the west arm of the
# clk trunk took M4 to M2 (59.4 ps of wire against 25.9 ps for the east arm on M6),
# which put the west shards' clk pins 39 ps late in flat timing. The short nets into
# the shard pins and along the delay chains keep the default rule: with all clock_*
# nets wide, the router had to give up the rule of clock_u_shard4_net (run T11).
CLOCK_TRUNK_NETS = clock_trunk_* clock_west_* clock_east_* clock_tap_* hclk_trunk_*

# At global route the delay chains of taps whose port registers lie more than 20 ps
# after the mean clk register arrival are shortened (flow/jhelum_flc_balance.tcl), half
# of sign-off's 40 ps.
ROUTE_BALANCE = flow/jhelum_flc_balance.tcl
BALANCE_LIMIT = 20
ROUTE_LEVEL_SETTINGS = CLOCK_TRUNK_NETS BALANCE_LIMIT

# After timing repair at global route, electrical repair runs again while a slew or
# capacitance miss is left, at most three times, since the ECO stage would mend such a
# miss with a detailed route over the whole top (T9's one slew miss; run T12). The shard
# keeps none: there the same pass found 17 slew misses at the global route estimate,
# where the extracted layout of S11 has none, and would change the signed-off shard.
GRT_REPAIR_PASSES = 3

# BUMPS
# The bump list is a hand-off file, checked against the M9 straps of the grid.
.PHONY: bumps
bumps: floorplan
	@$(STAGE) $(BUILD)/bumps.csv "$(OPENROAD_VERSION)" flow/jhelum_flc_bumps.py $(BUILD)/2_4_grid.odb -- \
	  openroad -python -exit -no_init flow/jhelum_flc_bumps.py $(BUILD)/2_4_grid.odb $(BUILD)/bumps.csv

place: bumps

# CLOCK TREE
# The clk trunk runs from the pin up the channel to the spine centre and out to a buffer
# in front of each shard clk pin. The top's flops and clock gates hang from taps along the
# spine, each with its own tree and a chain of delay buffers that holds it back to the
# shard pin arrival plus the shard's own latency. That latency is the midpoint of the
# rising min and max clock tree paths in the shard's slow view, so it follows the view
# when the shard is run again. hclk gets the same taps, balanced among themselves.
# SLVT trunk buffers take about 35 ps off the shard pin arrival (14 cells). Spans of up
# to 170 um were faster than more stages at SS.
CTS_SCRIPT = flow/jhelum_flc_cts.tcl
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# REPAIR MARGINS
# From global route to the extracted layout the top lost up to 40 ps of setup on the key
# path and 14 ps of hold at the wildcard inputs (run T4), so both margins cover that.
SETUP_MARGIN = 25
HOLD_MARGIN = 15
# The ECO's hold margin is 2 ps here, where the shard keeps 6 ps. The shard's 6 ps covers
# the amount by which flat timing of the top reads hold inside a shard worse, and the
# top's ECO touches no path inside a shard. Sign-off reads the extracted layout as the
# flow does: the flow's final report gave the same setup and hold figures as sign-off to
# the picosecond (runs S9 and T9). On T12's route the four endpoints under 6 ps were all
# wildcard_hold_action registers fed from the wc_action ports, and one hold buffer there
# costs a detailed route over the whole top.
ECO_HOLD_MARGIN = 2
# Sign-off allows port registers 40 ps after the mean clk register arrival. On T14 the
# ECO's reading of the scan tails was 1.3 ps under sign-off's, so it keeps 4 ps below.
ECO_PORT_SKEW = 36
CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
CLOCK_SHARD_BUFFER = BUFx16f_ASAP7_75t_SL
CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
CLOCK_TRUNK_STEP = 170
CLOCK_GROUPS = 4
view_latency = $(shell awk '/timing_type : (min|max)_clock_tree_path/ {kind = 1} \
  kind && /cell_rise/ {getline; gsub(/[^0-9.]/, ""); sum += $$0; count++; kind = 0} \
  END {if (count == 2) printf "%.0f", sum / 2}' $(1) 2>/dev/null)
SHARD_CLOCK_LATENCY ?= $(call view_latency,$(call shard_lib,slow))
FAST_MACRO_LIBS = $(call corner_macro_libs,fast)
CTS_LEVEL_SETTINGS = SHARD_CLOCK_LATENCY CLOCK_TRUNK_BUFFER CLOCK_SHARD_BUFFER CLOCK_DELAY_BUFFER CLOCK_TRUNK_STEP \
  CLOCK_GROUPS
export SHARD_CLOCK_LATENCY CLOCK_TRUNK_BUFFER CLOCK_SHARD_BUFFER CLOCK_DELAY_BUFFER CLOCK_TRUNK_STEP \
  CLOCK_GROUPS FAST_MACRO_LIBS

# ROUTING
# The shard's router left 3 markers after its fifth pass and cleared none of them in the
# next 59 (run S9). The top stops after 12 passes, and the markers left are counted.
# Detailed routing takes fourteen threads: it runs after the shard is finished, with the
# machine to itself, and T12 was routed on fourteen (150 minutes).
ROUTE_ITERATIONS = 12
ROUTE_THREADS = 14
