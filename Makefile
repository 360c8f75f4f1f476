LEVEL ?= flc_shard
BUILD = build/$(LEVEL)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include flow/$(LEVEL).mk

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
MAX_FANOUT ?= 24
SETUP_MARGIN ?= 10
PLACE_DONT_USE ?= *_SL

export LEVEL BUILD TOP RTL_FILES SDC SDC_MODE SYNTH_LIBS LIB_FILES MACRO_LIBS TECH_LEF CELL_LEFS \
  MACRO_LEFS SETRC TRACKS DONT_USE ABC_DELAY ABC_DRIVER ABC_LOAD TIEHI TIELO PORT_BUFFER \
  YOSYS_MAX_THREADS DIE_AREA CORE_AREA SITE TAP_CELL TAP_DISTANCE MACRO_HALO PIN_SCRIPT \
  PDN_SCRIPT TOP_ROUTING_LAYER PLACE_DENSITY SCAN_ENABLE SCAN_CHAINS SCAN_NOT_LAST MAX_FANOUT \
  SETUP_MARGIN PLACE_DONT_USE

STAGE = flow/stage.sh
OPENROAD = openroad -exit -no_init -threads $(THREADS)
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)
settings = $(foreach name,$(1),$(name)=$($(name)))
COMMON = flow/common.tcl $(SDC) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIB_FILES) $(MACRO_LIBS) $(SETRC)

.PHONY: synth floorplan place cts check early clean-level
.PHONY: shard-synth shard-floorplan shard-place shard-check shard-early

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
	@$(STAGE) $(BUILD)/3_1_global.odb "$(OPENROAD_VERSION) $(call settings,SDC_MODE PLACE_DENSITY THREADS DONT_USE TOP_ROUTING_LAYER)" \
	  flow/global_place.tcl $(COMMON) $(BUILD)/2_4_grid.odb -- \
	  $(OPENROAD) flow/global_place.tcl
	@$(STAGE) $(BUILD)/3_2_stitch.odb "$(OPENROAD_VERSION) $(call settings,SCAN_CHAINS SCAN_NOT_LAST)" \
	  flow/scan_stitch.py $(BUILD)/3_1_global.odb -- \
	  openroad -python -exit -no_init flow/scan_stitch.py $(BUILD)/3_1_global.odb $(BUILD)/3_2_stitch.odb
	@$(STAGE) $(BUILD)/3_3_place.odb "$(OPENROAD_VERSION) $(call settings,SDC_MODE THREADS MAX_FANOUT SETUP_MARGIN PLACE_DONT_USE DONT_USE TOP_ROUTING_LAYER)" \
	  flow/detail_place.tcl $(COMMON) $(BUILD)/3_2_stitch.odb -- \
	  $(OPENROAD) flow/detail_place.tcl

# CLOCK TREE
# The build session loads both corners for hold repair. The reports take one corner each,
# and the insertion and skew check fails the target after the report is assembled.
CTS_SETTINGS = SDC_MODE THREADS DONT_USE TOP_ROUTING_LAYER SETUP_MARGIN CTS_ROOT_BUFFER CTS_BUFFERS \
  HOLD_MARGIN
CTS_SCRIPT ?= flow/cts.tcl
cts: place
	@$(STAGE) $(BUILD)/4_1_cts.odb "$(OPENROAD_VERSION) $(call settings,$(CTS_SETTINGS))" \
	  $(CTS_SCRIPT) $(COMMON) $(FAST_LIB_FILES) $(BUILD)/3_3_place.odb -- \
	  env FAST_LIB_FILES="$(FAST_LIB_FILES)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" \
	  HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) $(CTS_SCRIPT)
	@$(STAGE) $(BUILD)/4_cts_SS.rpt "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/cts_report.tcl $(COMMON) $(BUILD)/4_1_cts.odb -- \
	  env CORNER=SS $(OPENROAD) flow/cts_report.tcl
	@$(STAGE) $(BUILD)/4_cts_FF.rpt "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/cts_report.tcl $(COMMON) $(FAST_LIB_FILES) $(BUILD)/4_1_cts.odb -- \
	  env CORNER=FF LIB_FILES="$(FAST_LIB_FILES)" $(OPENROAD) flow/cts_report.tcl
	@DATABASE=$(BUILD)/4_1_cts.odb openroad -exit -no_init -threads $(THREADS) scripts/clock_report.tcl \
	  > $(BUILD)/4_cts_clock.log 2>&1; status=$$?; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(BUILD)/4_cts_clock.log > $(BUILD)/4_cts_clock.rpt; \
	  cat $(BUILD)/4_cts_build.rpt $(BUILD)/4_cts_clock.rpt $(BUILD)/4_cts_SS.rpt $(BUILD)/4_cts_FF.rpt > $(BUILD)/4_cts.rpt; \
	  cat $(BUILD)/4_cts_clock.rpt; exit $$status

# CHECKS
top_level = $(filter jhelum_flc,$(LEVEL))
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
shard-synth shard-floorplan shard-place shard-check shard-early:
	$(CLEAN_MAKE) LEVEL=flc_shard $(subst shard-,,$@)

# PICTURE
picture: place
	openroad -python -exit -no_init scripts/layout_boxes.py $(BUILD)/3_3_place.odb $(BUILD)/3_3_place.boxes
	python3 scripts/layout_picture.py $(BUILD)/3_3_place.boxes $(BUILD)/3_3_place.png 480

# PROTOCOL MODELS
# Outside CI: each model runs for minutes and needs rumur.
model:
	model/murphi/run.sh

.PHONY: picture model

# RESET AND VT CHECKS
# slvt reads the placed databases as they are and never runs the flow.
xcheck:
	scripts/reset_xcheck.sh

slvt:
	openroad -python -exit -no_init scripts/slvt_share.py build/jhelum_flc/3_3_place.odb build/flc_shard/3_3_place.odb

.PHONY: xcheck slvt

# CONTINUOUS INTEGRATION
# The README's test command. Function checks of both levels, the shard through
# placement with its floorplan check, and early constraint checks of both levels.
CI_OUT = build/ci
ci:
	python3 model/test_flc_model.py
	signoff run signoff/flc_shard.toml --only lock,design,bench,mutants --out $(CI_OUT)/flc_shard -j $(THREADS)
	signoff run signoff/jhelum_flc.toml --only lock,design,bench,mutants --out $(CI_OUT)/jhelum_flc -j $(THREADS)
	$(CLEAN_MAKE) LEVEL=flc_shard place check early
	scripts/check_floorplan_fails.sh build/flc_shard/3_3_place.odb
	$(CLEAN_MAKE) LEVEL=jhelum_flc synth
	signoff run signoff/jhelum_flc.toml --early build/jhelum_flc/1_synth.v --out $(CI_OUT)/jhelum_flc_early -j $(THREADS)

.PHONY: ci
