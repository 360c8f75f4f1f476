LEVEL ?= flc_shard
BUILD = build/$(LEVEL)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include flow/$(LEVEL).mk
top_level = $(filter jhelum_flc,$(LEVEL))

# KIT VIEWS
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ss_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
ff_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
cell_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SETRC = $(PLATFORM_DIR)/setRC.tcl
TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(ALL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corner_cells = $(foreach vt,$(ALL_VT),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(call kit_corner,$(1))_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(call kit_corner,$(1))_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(call kit_corner,$(1))_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(call kit_corner,$(1))_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(call kit_corner,$(1))_nldm_211120.lib.gz)

# SYNTHESIS SETTINGS
# Synthesis and placement use LVT and RVT. SLVT is kept for the repair after the clock
# tree, to hold its share low. DFFHQx4 has no scan twin, so flops map to DFFHQN.
SYNTH_VT ?= LVT RVT
ALL_VT ?= LVT RVT SLVT
SYNTH_LIBS = $(call ss_libs,$(SYNTH_VT))
LIB_FILES = $(call ss_libs,$(ALL_VT))
FAST_LIB_FILES = $(call ff_libs,$(ALL_VT))
CELL_LEFS = $(call cell_lefs,$(ALL_VT))
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ABC_DELAY ?= 700
ABC_DRIVER ?= BUFx2_ASAP7_75t_L
ABC_LOAD ?= 3.898
TIEHI ?= TIEHIx1_ASAP7_75t_L H
TIELO ?= TIELOx1_ASAP7_75t_L L
PORT_BUFFER ?= BUFx2_ASAP7_75t_L A Y
YOSYS_MAX_THREADS = 4

# FLOW SETTINGS
SDC_MODE ?= merged
SITE ?= asap7sc7p5t
TAP_CELL ?= TAPCELL_ASAP7_75t_L
TAP_DISTANCE ?= 25
MACRO_HALO ?= 2.16
SCAN_ENABLE ?= scan_en
SCAN_NOT_LAST ?=
SCAN_TAIL_CELL ?=
SCAN_TAIL_CLOCK ?=
MAX_FANOUT ?= 24
SETUP_MARGIN ?= 10
PLACE_DONT_USE ?= *_SL
PLACE_REGIONS ?=
PLACE_REGION_SETTINGS ?=
PLACE_LEVEL_SETTINGS ?=
ROUTE_LEVEL_SETTINGS ?=
# Passes of electrical repair after timing repair at global route (flow/global_route.tcl).
GRT_REPAIR_PASSES ?= 0

export LEVEL BUILD TOP RTL_FILES SDC SDC_MODE SYNTH_LIBS LIB_FILES MACRO_LIBS TECH_LEF CELL_LEFS \
  MACRO_LEFS SETRC TRACKS DONT_USE ABC_DELAY ABC_DRIVER ABC_LOAD TIEHI TIELO PORT_BUFFER \
  YOSYS_MAX_THREADS DIE_AREA CORE_AREA SITE TAP_CELL TAP_DISTANCE MACRO_HALO PIN_SCRIPT \
  PDN_SCRIPT TOP_ROUTING_LAYER PLACE_DENSITY SCAN_ENABLE SCAN_CHAINS SCAN_NOT_LAST MAX_FANOUT \
  SETUP_MARGIN PLACE_DONT_USE PLACE_REGIONS SCAN_TAIL_CELL SCAN_TAIL_CLOCK

STAGE = flow/stage.sh
OPENROAD = openroad -exit -no_init -threads $(THREADS)
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)
settings = $(foreach name,$(1),$(name)=$($(name)))
COMMON = flow/common.tcl $(SDC) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIB_FILES) $(MACRO_LIBS) $(SETRC)

.PHONY: synth floorplan place cts check early clean-level
.PHONY: route final handoff abstract
.PHONY: shard-synth shard-floorplan shard-place shard-check shard-early shard-cts shard-route shard-final shard-handoff

# SYNTHESIS
synth:
	@mkdir -p $(BUILD)/lib
	@$(STAGE) $(BUILD)/1_synth.v "$(YOSYS_VERSION) $(call settings,TOP SYNTH_VT DONT_USE ABC_DELAY ABC_DRIVER ABC_LOAD TIEHI TIELO PORT_BUFFER YOSYS_MAX_THREADS)" \
	  flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) -- \
	  yosys -c flow/synth.tcl
	@$(STAGE) $(BUILD)/1_2_synth.odb "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/synth_report.tcl $(COMMON) $(BUILD)/1_synth.v -- \
	  $(OPENROAD) flow/synth_report.tcl

# FLOORPLAN
floorplan: synth
	@$(STAGE) $(BUILD)/2_1_floorplan.odb "$(OPENROAD_VERSION) $(call settings,DIE_AREA CORE_AREA SITE)" \
	  flow/floorplan.tcl $(COMMON) $(TRACKS) $(BUILD)/1_2_synth.odb -- \
	  $(OPENROAD) flow/floorplan.tcl
	@$(STAGE) $(BUILD)/2_2_scan.odb "$(OPENROAD_VERSION) $(call settings,SCAN_ENABLE)" \
	  flow/scan_swap.py $(BUILD)/2_1_floorplan.odb -- \
	  openroad -python -exit -no_init flow/scan_swap.py $(BUILD)/2_1_floorplan.odb $(BUILD)/2_2_scan.odb
	@$(STAGE) $(BUILD)/2_3_macros.odb "$(OPENROAD_VERSION) $(call settings,MACRO_HALO)" \
	  $(MACRO_SCRIPT) $(BUILD)/2_2_scan.odb -- \
	  openroad -python -exit -no_init $(MACRO_SCRIPT) $(BUILD)/2_2_scan.odb $(BUILD)/2_3_macros.odb
	@$(STAGE) $(BUILD)/2_4_grid.odb "$(OPENROAD_VERSION) $(call settings,SDC_MODE TAP_CELL TAP_DISTANCE MACRO_HALO)" \
	  flow/grid.tcl $(PIN_SCRIPT) $(PDN_SCRIPT) $(COMMON) $(BUILD)/2_3_macros.odb -- \
	  $(OPENROAD) flow/grid.tcl

# PLACEMENT
place: floorplan
	@$(STAGE) $(BUILD)/3_1_global.odb "$(OPENROAD_VERSION) $(call settings,SDC_MODE PLACE_DENSITY THREADS DONT_USE TOP_ROUTING_LAYER $(PLACE_REGION_SETTINGS) $(PLACE_LEVEL_SETTINGS))" \
	  flow/global_place.tcl $(COMMON) $(PLACE_REGIONS) $(BUILD)/2_4_grid.odb -- \
	  $(OPENROAD) flow/global_place.tcl
	@$(STAGE) $(BUILD)/3_2_stitch.odb "$(OPENROAD_VERSION) $(call settings,SCAN_CHAINS SCAN_NOT_LAST SCAN_TAIL_CELL SCAN_TAIL_CLOCK)" \
	  flow/scan_stitch.py $(BUILD)/3_1_global.odb -- \
	  openroad -python -exit -no_init flow/scan_stitch.py $(BUILD)/3_1_global.odb $(BUILD)/3_2_stitch.odb
	@$(STAGE) $(BUILD)/3_3_place.odb "$(OPENROAD_VERSION) $(call settings,SDC_MODE THREADS MAX_FANOUT SETUP_MARGIN PLACE_DONT_USE DONT_USE TOP_ROUTING_LAYER)" \
	  flow/detail_place.tcl $(COMMON) $(BUILD)/3_2_stitch.odb -- \
	  $(OPENROAD) flow/detail_place.tcl

# CLOCK TREE
# The build session loads both corners for hold repair. The reports take one corner each.
# The shard's insertion and skew script measures the shard alone; the top's tree stage
# writes its own arrivals, and flat timing judges both levels together.
CLOCK_GATE_VT ?=
CTS_LEVEL_SETTINGS ?=
fast_macro_only = $(filter-out $(MACRO_LIBS),$(FAST_MACRO_LIBS))
CTS_SETTINGS = SDC_MODE THREADS DONT_USE TOP_ROUTING_LAYER SETUP_MARGIN CTS_ROOT_BUFFER CTS_BUFFERS \
  HOLD_MARGIN CLOCK_GATE_VT $(CTS_LEVEL_SETTINGS)
CTS_SCRIPT ?= flow/cts.tcl
cts: place
	@$(STAGE) $(BUILD)/4_1_cts.odb "$(OPENROAD_VERSION) $(call settings,$(CTS_SETTINGS))" \
	  $(CTS_SCRIPT) $(COMMON) $(FAST_LIB_FILES) $(fast_macro_only) $(BUILD)/3_3_place.odb -- \
	  env FAST_LIB_FILES="$(FAST_LIB_FILES)" FAST_MACRO_LIBS="$(FAST_MACRO_LIBS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
	  CTS_BUFFERS="$(CTS_BUFFERS)" HOLD_MARGIN=$(HOLD_MARGIN) CLOCK_GATE_VT=$(CLOCK_GATE_VT) $(OPENROAD) $(CTS_SCRIPT)
	@$(STAGE) $(BUILD)/4_cts_SS.rpt "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/cts_report.tcl $(COMMON) $(BUILD)/4_1_cts.odb -- \
	  env CORNER=SS $(OPENROAD) flow/cts_report.tcl
	@$(STAGE) $(BUILD)/4_cts_FF.rpt "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/cts_report.tcl $(COMMON) $(FAST_LIB_FILES) $(fast_macro_only) $(BUILD)/4_1_cts.odb -- \
	  env CORNER=FF LIB_FILES="$(FAST_LIB_FILES)" MACRO_LIBS="$(FAST_MACRO_LIBS)" $(OPENROAD) flow/cts_report.tcl
ifeq ($(top_level),)
	@DATABASE=$(BUILD)/4_1_cts.odb openroad -exit -no_init -threads $(THREADS) scripts/clock_report.tcl \
	  > $(BUILD)/4_cts_clock.log 2>&1; status=$$?; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(BUILD)/4_cts_clock.log > $(BUILD)/4_cts_clock.rpt; \
	  cat $(BUILD)/4_cts_build.rpt $(BUILD)/4_cts_clock.rpt $(BUILD)/4_cts_SS.rpt $(BUILD)/4_cts_FF.rpt > $(BUILD)/4_cts.rpt; \
	  cat $(BUILD)/4_cts_clock.rpt; \
	  if [ $$status -ne 0 ]; then echo "cts: the tree misses the share above; the flow goes on, and make signoff repeats the check"; fi
else
	@cat $(BUILD)/4_cts_build.rpt $(BUILD)/4_cts_SS.rpt $(BUILD)/4_cts_FF.rpt > $(BUILD)/4_cts.rpt
	@head -n 30 $(BUILD)/4_cts_build.rpt
endif

# MACRO VIEWS BY CORNER
# A hardened block has a Liberty view for each corner. The fakerams have one.
corner_macro_libs ?= $(MACRO_LIBS)
FAST_MACRO_LIBS ?= $(call corner_macro_libs,fast)

# ROUTING
# Spare capacity by layer at global route, judged by the overflow there. A layer above
# the level's top layer is skipped. M8 and M9 carry only supply straps at the top, so
# their resistance matters only to drop analysis.
ROUTE_ADJUSTMENTS ?= M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.15
ROUTE_ITERATIONS ?= 64
# The ECO after routing times every untouched net on its extracted parasitics, so its
# setup margin covers only the nets that it adds or routes again. Its hold margin keeps
# the 6 ps by which flat timing of the top reads hold inside a shard worse.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 6
ECO_PORT_SKEW ?= 0
# Decaps and fillers are placed ahead of detailed routing. The filler placement takes the
# flavour of each gap's neighbours, so every flavour in use is listed.
DECAP_CELLS ?= $(foreach vt,$(ALL_VT),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(subst VT,,$(vt))))
FILL_CELLS ?= $(foreach vt,$(ALL_VT),FILLER_ASAP7_75t_$(subst VT,,$(vt)) FILLERxp5_ASAP7_75t_$(subst VT,,$(vt)))
POWER_LAYER_RC = $(if $(top_level),M8 8.4e-3 M9 8.9e-3)
ROUTE_SETTINGS = SDC_MODE THREADS DONT_USE TOP_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENTS \
  POWER_LAYER_RC $(ROUTE_LEVEL_SETTINGS)
ROUTE_THREADS ?= 12
DETAIL_ROUTE_SETTINGS = SDC_MODE ROUTE_THREADS TOP_ROUTING_LAYER ROUTE_ITERATIONS DECAP_CELLS FILL_CELLS POWER_LAYER_RC
ECO_SETTINGS = $(DETAIL_ROUTE_SETTINGS) DONT_USE ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_PORT_SKEW
ROUTE_ENV = env FAST_LIB_FILES="$(FAST_LIB_FILES)" FAST_MACRO_LIBS="$(FAST_MACRO_LIBS)" HOLD_MARGIN=$(HOLD_MARGIN) \
  CLOCK_TRUNK_NETS="$(CLOCK_TRUNK_NETS)" BALANCE_LIMIT=$(BALANCE_LIMIT) \
  ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) POWER_LAYER_RC="$(POWER_LAYER_RC)" \
  RCX_RULES=$(RCX_RULES) DECAP_CELLS="$(DECAP_CELLS)" FILL_CELLS="$(FILL_CELLS)"
ROUTE_INPUTS = flow/route_common.tcl $(COMMON) $(FAST_LIB_FILES) $(FAST_MACRO_LIBS) $(RCX_RULES)
GRT_INPUT = $(if $(ROUTE_BALANCE),4_2_balance,4_1_cts)
route: cts
	$(if $(ROUTE_BALANCE),@$(STAGE) $(BUILD)/4_2_balance.odb "$(OPENROAD_VERSION) $(call settings,$(ROUTE_SETTINGS))" \
	  $(ROUTE_BALANCE) flow/global_route_setup.tcl flow/layer_rc.tcl $(COMMON) $(BUILD)/4_1_cts.odb -- \
	  $(ROUTE_ENV) $(OPENROAD) $(ROUTE_BALANCE))
	@$(STAGE) $(BUILD)/5_1_grt.odb "$(OPENROAD_VERSION) $(call settings,$(ROUTE_SETTINGS) GRT_REPAIR_PASSES)" \
	  flow/global_route.tcl flow/global_route_setup.tcl flow/layer_rc.tcl $(ROUTE_INPUTS) $(BUILD)/$(GRT_INPUT).odb -- \
	  $(ROUTE_ENV) GRT_INPUT=$(GRT_INPUT) GRT_REPAIR_PASSES=$(GRT_REPAIR_PASSES) $(OPENROAD) flow/global_route.tcl
	@$(STAGE) $(BUILD)/5_2_route.odb "$(OPENROAD_VERSION) $(call settings,$(DETAIL_ROUTE_SETTINGS))" \
	  flow/detail_route.tcl $(ROUTE_INPUTS) $(BUILD)/5_1_grt.odb -- \
	  $(ROUTE_ENV) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl
	@$(STAGE) $(BUILD)/5_3_eco.odb "$(OPENROAD_VERSION) $(call settings,$(ECO_SETTINGS))" \
	  flow/eco.tcl flow/eco_markers.tcl $(ROUTE_INPUTS) $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef -- \
	  $(ROUTE_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_SKEW=$(ECO_PORT_SKEW) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco.tcl
	@cat $(BUILD)/5_1_grt.rpt $(BUILD)/5_2_route.rpt $(BUILD)/5_3_eco.rpt | grep -v '^ \|^-\|^$$' | head -n 30

# GDS
# The stream step is ORFS's. KLayout finds the LEF files that the technology file names
# relative to the DEF's folder, so the .lyt is written beside the DEF: from elsewhere the
# signal vias are lost with a warning only. The fakerams have no layout and stay empty.
KLAYOUT_VERSION := $(shell klayout -v)
GDS_ALLOW_EMPTY ?= fakeram_.*
BLOCK_GDS ?=
STREAM = $(FLOW_HOME)/util/def2stream.py

# FINAL
final: route
	@$(STAGE) $(BUILD)/6_final.odb "$(OPENROAD_VERSION) $(call settings,SDC_MODE POWER_LAYER_RC)" \
	  flow/final.tcl $(ROUTE_INPUTS) $(BUILD)/5_3_eco.odb -- \
	  $(ROUTE_ENV) $(OPENROAD) flow/final.tcl
	@$(STAGE) $(BUILD)/klayout.lyt "$(call settings,TECH_LEF CELL_LEFS MACRO_LEFS)" \
	  $(KLAYOUT_TECH) $(FLOW_HOME)/util/generate_klayout_tech.py -- \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(BUILD)/klayout.lyt \
	  --reference-dir $(BUILD) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	@$(STAGE) $(BUILD)/6_final.gds "$(KLAYOUT_VERSION) $(call settings,TOP GDS_ALLOW_EMPTY)" \
	  $(STREAM) $(BUILD)/klayout.lyt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(BLOCK_GDS) $(BUILD)/6_final.def -- \
	  env GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file= -rd out_file=$(BUILD)/6_final.gds \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(STREAM)
	@cat $(BUILD)/6_final.rpt | grep -v '^ \|^-\|^$$' | head -n 6

# HAND-OFF VIEWS
# The abstract blocks every layer that the level uses and keeps the pins. At the top the
# supply pins are the M9 straps under the bumps. Each Liberty corner is written in a
# session of its own, from the routed parasitics and an SDC without the driving cell, and
# so is the SDC of each sign-off mode, with the mode's choices made and the port budgets
# taken against a routed register. Arguments: folder, cell, database, SPEF, SDC, the
# function that lists a corner's Liberty files and the bump list, if any.
define view_stages
	@$(STAGE) $(1)/$(2).lef "$(OPENROAD_VERSION)" flow/level_views.tcl $(3) $(7) -- \
	  env VIEW=lef VIEW_DB=$(3) $(if $(7),VIEW_BUMPS=$(7)) $(OPENROAD) flow/level_views.tcl
	@$(STAGE) $(1)/$(2)_slow.lib "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/level_views.tcl $(3) $(4) $(5) $(call $(6),slow) -- \
	  env VIEW=slow VIEW_DB=$(3) VIEW_SPEF=$(4) VIEW_SDC=$(5) VIEW_LIBS="$(call $(6),slow)" $(OPENROAD) flow/level_views.tcl
	@$(STAGE) $(1)/$(2)_typical.lib "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/level_views.tcl $(3) $(4) $(5) $(call $(6),typical) -- \
	  env VIEW=typical VIEW_DB=$(3) VIEW_SPEF=$(4) VIEW_SDC=$(5) VIEW_LIBS="$(call $(6),typical)" $(OPENROAD) flow/level_views.tcl
	@$(STAGE) $(1)/$(2)_fast.lib "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/level_views.tcl $(3) $(4) $(5) $(call $(6),fast) -- \
	  env VIEW=fast VIEW_DB=$(3) VIEW_SPEF=$(4) VIEW_SDC=$(5) VIEW_LIBS="$(call $(6),fast)" $(OPENROAD) flow/level_views.tcl
	@$(STAGE) $(1)/$(2)_func.sdc "$(OPENROAD_VERSION)" flow/level_views.tcl $(3) $(4) $(5) $(call $(6),slow) -- \
	  env VIEW=func VIEW_DB=$(3) VIEW_SPEF=$(4) VIEW_SDC=$(5) VIEW_LIBS="$(call $(6),slow)" $(OPENROAD) flow/level_views.tcl
	@$(STAGE) $(1)/$(2)_shift.sdc "$(OPENROAD_VERSION)" flow/level_views.tcl $(3) $(4) $(5) $(call $(6),slow) -- \
	  env VIEW=shift VIEW_DB=$(3) VIEW_SPEF=$(4) VIEW_SDC=$(5) VIEW_LIBS="$(call $(6),slow)" $(OPENROAD) flow/level_views.tcl
endef
level_view_libs = $(call corner_cells,$(1)) $(call corner_macro_libs,$(1))
abstract: final
	$(call view_stages,$(BUILD),$(TOP),$(BUILD)/6_final.odb,$(BUILD)/6_final.spef,$(SDC),level_view_libs,$(if $(top_level),$(BUILD)/bumps.csv))

# GRID DESCRIPTION
# The top tells the chip owner its bumps, its M8 and M9 straps and the power that the IR
# study assumed with the hot shard at each position. The study runs as ir-study, and the
# hand-off stops while its table is missing.
IR_STUDY_CURRENT = $(BUILD)/ir_study/supply_current.csv
GRID_DESCRIPTION = $(BUILD)/$(TOP)_grid.toml
.PHONY: grid-description
define grid_description_stage
	@$(STAGE) $(GRID_DESCRIPTION) "$(OPENROAD_VERSION)" flow/jhelum_flc_grid.py $(BUILD)/6_final.odb \
	  $(BUILD)/bumps.csv $(IR_STUDY_CURRENT) -- \
	  openroad -python -exit -no_init flow/jhelum_flc_grid.py $(BUILD)/6_final.odb $(BUILD)/bumps.csv \
	  $(IR_STUDY_CURRENT) $(GRID_DESCRIPTION)
endef
grid-description: final
	$(grid_description_stage)

# HAND-OFF
# Named after the level, for chip integration. A level with hardened blocks also hands
# over each block's layout, netlist, parasitics and mode constraints, and its own layout
# must hold every block exactly as the block's stream has it. The Liberty views are
# marked as estimates, because the fakerams have only a typical view, which every corner
# of the shard reads.
HANDOFF = $(BUILD)/handoff
HANDOFF_EXTRA ?=
HANDOFF_BLOCKS = $(patsubst %/,%,$(dir $(BLOCK_GDS)))
HANDOFF_NOTE = Estimate: the SRAM timing is the typical-only fakeram view at every corner.
handoff_level = cp $(1)/6_final.gds $(HANDOFF)/$(2).gds && cp $(1)/6_final.v $(HANDOFF)/$(2).v && \
  cp $(1)/6_final.spef $(HANDOFF)/$(2).spef && cp $(1)/$(2)_func.sdc $(1)/$(2)_shift.sdc $(HANDOFF)/
define handoff_steps
	$(if $(HANDOFF_BLOCKS),@python3 scripts/check_gds.py $(BUILD)/6_final.gds $(TOP) $(BUILD)/6_final.def \
	  $(foreach block,$(HANDOFF_BLOCKS),$(block)/6_final.gds))
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@$(call handoff_level,$(BUILD),$(TOP))
	@$(foreach block,$(HANDOFF_BLOCKS),$(call handoff_level,$(block),$(notdir $(block))) &&) true
	@cp $(BUILD)/$(TOP).lef $(HANDOFF)/
	@for corner in slow typical fast; do \
	  sed '0,/^\( *comment *: *\)"";/s//\1"$(HANDOFF_NOTE)";/' $(BUILD)/$(TOP)_$$corner.lib > $(HANDOFF)/$(TOP)_$$corner.lib; \
	  grep -q '"$(HANDOFF_NOTE)"' $(HANDOFF)/$(TOP)_$$corner.lib || \
	    { echo "handoff: $(TOP)_$$corner.lib has no empty comment to mark" >&2; exit 1; }; \
	done
	@$(if $(HANDOFF_EXTRA),cp $(HANDOFF_EXTRA) $(HANDOFF)/)
	@ls -l $(HANDOFF)
endef
handoff: abstract $(if $(top_level),grid-description)
	$(handoff_steps)

# The ECO's top keeps the released grid and bumps, and its views come from eco-abstract.
# It needs LEVEL=jhelum_flc, whose settings name the shard's layout for the check.
eco-handoff: BUILD = build/eco/jhelum_flc
eco-handoff:
	@cp build/jhelum_flc/bumps.csv $(BUILD)/bumps.csv
	$(grid_description_stage)
	$(handoff_steps)

.PHONY: eco-handoff

# CHECKS
check: place
	openroad -python -exit -no_init $(if $(top_level),scripts/check_floorplan_top.py,scripts/check_floorplan.py) \
	  $(BUILD)/3_3_place.odb flow/$(LEVEL).mk

early: place
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/3_3_place.odb --out $(BUILD)/early -j $(THREADS)

clean-level:
	rm -rf $(BUILD)

# The shard's make starts from a clean environment, because this level's exported
# settings (BUILD, SCAN_NOT_LAST and the rest) would otherwise change the shard's stages.
CLEAN_MAKE = env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$$PDK_ROOT" \
  TMPDIR="$${TMPDIR:-/tmp}" $(MAKE)
shard-synth shard-floorplan shard-place shard-check shard-early shard-cts shard-route shard-final shard-handoff:
	$(CLEAN_MAKE) LEVEL=flc_shard $(subst shard-,,$@)

# PICTURE
picture: place
	openroad -python -exit -no_init scripts/layout_boxes.py $(BUILD)/3_3_place.odb $(BUILD)/3_3_place.boxes
	python3 scripts/layout_picture.py $(BUILD)/3_3_place.boxes $(BUILD)/3_3_place.png 480

# The routed picture only reads the two final databases, so it has no prerequisites.
# PICTURE_RUNS names the runs in the legend, for example "jhelum_flc T6;flc_shard S10".
PICTURE_RUNS ?=
picture-routed:
	openroad -python -exit -no_init scripts/layout_boxes.py build/flc_shard/6_final.odb build/jhelum_flc/6_final_flc_shard.boxes
	openroad -python -exit -no_init scripts/layout_boxes.py build/jhelum_flc/6_final.odb build/jhelum_flc/6_final.boxes
	python3 scripts/layout_picture.py build/jhelum_flc/6_final.boxes build/jhelum_flc/6_final.png 900 \
	  --block flc_shard=build/jhelum_flc/6_final_flc_shard.boxes --title "$(PICTURE_RUNS)"

# PROTOCOL MODELS
# Outside CI: each model runs for minutes and needs rumur.
model:
	model/murphi/run.sh

.PHONY: picture picture-routed model

# RESET AND VT CHECKS
# slvt reads the placed databases as they are and never runs the flow.
xcheck:
	scripts/reset_xcheck.sh

slvt:
	openroad -python -exit -no_init scripts/slvt_share.py build/jhelum_flc/6_final.odb build/flc_shard/6_final.odb

# OWN CHECKS OF THE FINAL LEVELS
# scan shifts through every chain of the final netlist, the top's through the eight shards.
scan:
	scripts/scan_shift.sh $(BUILD)/6_final.v $(if $(top_level),build/flc_shard/6_final.v)

# flat times the top with all eight shards, in both modes at SS and FF.
FLAT_SRAM_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
flat:
	SS_LIB_FILES="$(LIB_FILES) $(FLAT_SRAM_LIBS)" FF_LIB_FILES="$(FAST_LIB_FILES) $(FLAT_SRAM_LIBS)" \
	  scripts/flat_timing.sh

# clock-share measures the routed shard's tree against its planned share.
clock-share:
	DATABASE=build/flc_shard/6_final.odb SPEF=build/flc_shard/6_final.spef \
	  LIB_FILES="$(LIB_FILES)" MACRO_LIBS="$(MACRO_LIBS)" SDC=constraints/flc_shard.sdc SETRC=$(SETRC) \
	  openroad -exit -no_init -threads $(THREADS) scripts/clock_report.tcl

# sources checks that the committed feed points follow the bump list and the grid.
sources: bumps
	openroad -python -exit -no_init scripts/power_sources.py $(BUILD)/bumps.csv $(BUILD)/2_4_grid.odb \
	  $(BUILD)/sources.toml
	@cmp -s $(BUILD)/sources.toml signoff/jhelum_flc.sources.toml || \
	  { echo "signoff/jhelum_flc.sources.toml differs from $(BUILD)/sources.toml" >&2; exit 1; }

# ir-study moves the hot shard through the eight positions on the final top. Its loads
# and the shard's own drop come from the sign-off runs of both levels, so it runs after them.
ir-study:
	DATABASE=$(BUILD)/6_final.odb OUT=$(BUILD)/ir_study openroad -exit -no_init -threads 4 scripts/ir_study.tcl

.PHONY: scan flat clock-share sources ir-study

# OWN CHECKS OF THE ECO
# The same scripts on the ECO's top: the floorplan check on the final database, which
# holds the placement of the released top and the added cells, and the IR study on the
# ECO's sign-off loads.
ECO_BUILD = build/eco/jhelum_flc
eco-check:
	openroad -python -exit -no_init scripts/check_floorplan_top.py $(ECO_BUILD)/6_final.odb flow/jhelum_flc.mk

eco-scan:
	SCAN_OUT=build/eco/scan_shift scripts/scan_shift.sh $(ECO_BUILD)/6_final.v build/flc_shard/6_final.v

eco-flat:
	SS_LIB_FILES="$(LIB_FILES) $(FLAT_SRAM_LIBS)" FF_LIB_FILES="$(FAST_LIB_FILES) $(FLAT_SRAM_LIBS)" \
	  scripts/flat_timing.sh --netlists $(ECO_BUILD)/6_final.v build/flc_shard/6_final.v \
	  --spef $(ECO_BUILD)/6_final.spef build/flc_shard/6_final.spef --out build/eco/flat

eco-ir-study:
	DATABASE=$(ECO_BUILD)/6_final.odb OUT=$(ECO_BUILD)/ir_study TOP_SIGNOFF=build/signoff/jhelum_flc_eco \
	  openroad -exit -no_init -threads 4 scripts/ir_study.tcl

eco-xcheck:
	DESIGN=build/eco/design.json scripts/reset_xcheck.sh rtl build/eco/xcheck

eco-slvt:
	openroad -python -exit -no_init scripts/slvt_share.py $(ECO_BUILD)/6_final.odb build/flc_shard/6_final.odb

.PHONY: eco-check eco-scan eco-flat eco-ir-study eco-xcheck eco-slvt

# The patched design's description names the files of the patched copy from the root.
eco-design: eco-source
	python3 eco/design_json.py build/eco/source build/eco/design.json

.PHONY: eco-design

# SIGN-OFF
# Both levels from the committed files to GDS and views, their sign-off and the project's
# own checks. With SIGNOFF_ECO=1 also the ECO of release 1.1 on the routed top with its own
# sign-off, checks and hand-off. Independent steps run side by side, each step runs even
# when an earlier one fails, and the target fails at the end if any did. Each step's log
# is in build/logs.
SIGNOFF_THREADS ?= 8
SIGNOFF_ECO ?= 0
signoff:
	SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_ECO=$(SIGNOFF_ECO) scripts/release.sh

.PHONY: signoff

# CONTINUOUS INTEGRATION
# The README's test command: function checks of both levels with coverage and mutants,
# the shard through placement with its floorplan and early constraint checks, the scan
# shift through the placed shard's chains, and the top's early constraint checks on its
# netlist.
# The top is synthesized against views of the placed shard, whose parasitics are
# estimated from placement, so their timing is an estimate. They and the top's netlist
# stay under CI_FLOW, apart from the routed build.
# The function checks of the ECO's patched design run beside them.
CI_OUT = build/ci
CI_FLOW = $(CI_OUT)/flow
CI_SHARD = $(CI_FLOW)/flc_shard
ci:
	$(MAKE) --no-print-directory -j 2 -O ci-release ci-eco

ci-eco: eco-design
	$(CLEAN_MAKE) eco-counter-proof
	signoff run signoff/jhelum_flc_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/jhelum_flc_eco \
	  -j $(THREADS)

ci-release:
	python3 model/test_flc_model.py
	signoff run signoff/flc_shard.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/flc_shard -j $(THREADS)
	signoff run signoff/jhelum_flc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/jhelum_flc -j $(THREADS)
	$(CLEAN_MAKE) LEVEL=flc_shard THREADS=$(THREADS) place check early
	scripts/check_floorplan_fails.sh build/flc_shard/3_3_place.odb
	DATABASE=build/flc_shard/3_3_place.odb NETLIST=$(CI_OUT)/flc_shard_placed.v \
	  openroad -exit -no_init scripts/write_netlist.tcl
	SCAN_OUT=$(CI_OUT)/scan scripts/scan_shift.sh $(CI_OUT)/flc_shard_placed.v
	scripts/scan_shift_fails.sh $(CI_OUT)/flc_shard_placed.v
	mkdir -p $(CI_SHARD)
	cp build/flc_shard/3_3_place.odb $(CI_SHARD)/3_3_place.odb
	$(CLEAN_MAKE) LEVEL=jhelum_flc THREADS=$(THREADS) BUILD=$(CI_FLOW)/jhelum_flc SHARD_BUILD=$(CI_SHARD) \
	  SHARD_VIEWS=ci-shard-views synth
	signoff run signoff/jhelum_flc.toml --early $(CI_FLOW)/jhelum_flc/1_synth.v -D shard=$(CI_SHARD) \
	  --out $(CI_OUT)/jhelum_flc_early -j $(THREADS)

# An empty SPEF makes the views estimate their parasitics from placement.
ci-shard-views:
	$(call view_stages,$(CI_SHARD),flc_shard,$(CI_SHARD)/3_3_place.odb,,$(SHARD_SDC),shard_view_libs)

.PHONY: ci ci-release ci-eco ci-shard-views
include eco/eco.mk
