# THREADS
# The top's placement runs beside the shard's, so it keeps to six threads.
THREADS = 6

# SYNTHESIS
# The shards are hardened, so synthesis sees flc_shard only as the cell of its
# Liberty view and keeps the eight copies as black boxes.
TOP = jhelum_flc
RTL_FILES = rtl/flc_pkg.sv rtl/flc_h3_pkg.sv rtl/flc_sync.sv rtl/flc_clock_gate.sv \
  rtl/flc_reset_bridge.sv rtl/flc_async_fifo.sv rtl/flc_ahb_slave.sv rtl/flc_command_ctrl.sv \
  rtl/flc_issue.sv rtl/flc_hash.sv rtl/flc_spine.sv rtl/flc_result_buffer.sv rtl/jhelum_flc.sv
MACROS =
SDC = constraints/jhelum_flc.sdc

# SHARD VIEWS
# Written from the placed shard, one openroad session a corner. The kit has only a
# typical view of the SRAMs, so every corner reads that one.
SHARD_BUILD = build/flc_shard
SHARD_DB = $(SHARD_BUILD)/3_3_place.odb
SHARD_SDC = constraints/flc_shard.sdc
SHARD_LEF = $(SHARD_BUILD)/flc_shard.lef
shard_lib = $(SHARD_BUILD)/flc_shard_$(1).lib
corner_libs = $(foreach vt,$(ALL_VT),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# The Makefile sets the kit's macro views after reading this file, so the
# shard's own views need override.
override MACRO_LEFS = $(SHARD_LEF)
override MACRO_LIBS = $(call shard_lib,slow)

.PHONY: views
views: shard-place
	@$(STAGE) $(SHARD_LEF) "$(OPENROAD_VERSION)" flow/shard_views.tcl $(SHARD_DB) -- \
	  env VIEW=lef SHARD_DB=$(SHARD_DB) $(OPENROAD) flow/shard_views.tcl
	@$(STAGE) $(call shard_lib,slow) "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/shard_views.tcl $(SHARD_DB) $(SHARD_SDC) $(call corner_libs,SS) -- \
	  env VIEW=slow SHARD_DB=$(SHARD_DB) SHARD_SDC=$(SHARD_SDC) VIEW_LIBS="$(call corner_libs,SS)" \
	  $(OPENROAD) flow/shard_views.tcl
	@$(STAGE) $(call shard_lib,typical) "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/shard_views.tcl $(SHARD_DB) $(SHARD_SDC) $(call corner_libs,TT) -- \
	  env VIEW=typical SHARD_DB=$(SHARD_DB) SHARD_SDC=$(SHARD_SDC) VIEW_LIBS="$(call corner_libs,TT)" \
	  $(OPENROAD) flow/shard_views.tcl
	@$(STAGE) $(call shard_lib,fast) "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/shard_views.tcl $(SHARD_DB) $(SHARD_SDC) $(call corner_libs,FF) -- \
	  env VIEW=fast SHARD_DB=$(SHARD_DB) SHARD_SDC=$(SHARD_SDC) VIEW_LIBS="$(call corner_libs,FF)" \
	  $(OPENROAD) flow/shard_views.tcl

synth: views

# FLOORPLAN
# Synthesis gives 10,958 cells (10,305 without buffers and ties) in 1,824 um2, 3,616 of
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

# PLACEMENT
# Repair may use SLVT here. The top holds few cells beside the eight shards, so its share
# hardly moves the SLVT count over all levels (3% to 6% of the top's cells in trials).
PLACE_DENSITY = 0.55
PLACE_DONT_USE = $(DONT_USE)

# BUMPS
# The bump list is a hand-off file, checked against the M9 straps of the grid.
.PHONY: bumps
bumps: floorplan
	@$(STAGE) $(BUILD)/bumps.csv "$(OPENROAD_VERSION)" flow/jhelum_flc_bumps.py $(BUILD)/2_4_grid.odb -- \
	  openroad -python -exit -no_init flow/jhelum_flc_bumps.py $(BUILD)/2_4_grid.odb $(BUILD)/bumps.csv

place: bumps
