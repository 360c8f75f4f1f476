# Release 1.1 adds the hit statistics to the routed top of release 1.0 as an ECO. The
# frozen RTL and flow stay as they are. The patch is applied to a copy of the sources, the
# copy is synthesized as the top is, and the difference is patched into the released
# routed database, which is then routed incrementally, repaired with the released cells
# held, and goes through the top's own ECO and final stages.
ECO_PATCH ?= eco/stats.patch
ECO = build/eco
ECO_SOURCE = $(ECO)/source
ECO_BUILD = $(ECO)/jhelum_flc
RELEASE_BUILD = build/jhelum_flc
ECO_TARGETS = eco-source eco-synth eco-diff eco-route eco-repair eco-final eco-abstract eco-frozen eco-counter-proof eco-picture

.PHONY: $(ECO_TARGETS)

ifneq ($(LEVEL),jhelum_flc)
# Every ECO stage takes the top's settings.
$(ECO_TARGETS):
	$(CLEAN_MAKE) LEVEL=jhelum_flc ECO_PATCH=$(ECO_PATCH) $@
else

# SOURCE
# The patch may add RTL files. They are taken from its headers, since the patched copy
# does not exist when make reads this file, and are read ahead of the top's own file.
eco_sources = $(shell find rtl tb tests -type f | LC_ALL=C sort) design.json
eco_new_rtl = $(shell awk '/^--- /{new = ($$2 == "/dev/null" || $$3 ~ /^1970-01-01/)} \
  /^\+\+\+ b\/rtl\/.*\.sv/{if (new) print substr($$2, 3)}' $(ECO_PATCH) 2>/dev/null)
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(filter-out rtl/$(TOP).sv,$(RTL_FILES)) $(eco_new_rtl) rtl/$(TOP).sv)

eco-source:
	@mkdir -p $(ECO_SOURCE)
	@$(STAGE) $(ECO_SOURCE)/design.json "patch -p1" $(ECO_PATCH) $(eco_sources) -- \
	  sh -c 'set -e; rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(ECO_SOURCE)/design.json; \
	  cp -r rtl tb tests design.json $(ECO_SOURCE)/; \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)'

# SYNTHESIS
# The settings and shard views are the top's own, so that sign-off's equivalence can take
# this netlist as the new synthesis.
eco-synth: eco-source
	@mkdir -p $(ECO_BUILD)/lib
	@$(STAGE) $(ECO_BUILD)/1_synth.v "$(YOSYS_VERSION) $(call settings,TOP SYNTH_VT DONT_USE ABC_DELAY ABC_DRIVER ABC_LOAD TIEHI TIELO PORT_BUFFER YOSYS_MAX_THREADS)" \
	  flow/synth.tcl $(ECO_RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) -- \
	  env BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl
	@$(STAGE) $(ECO_BUILD)/1_2_synth.odb "$(OPENROAD_VERSION) $(call settings,SDC_MODE)" \
	  flow/synth_report.tcl $(COMMON) $(ECO_BUILD)/1_synth.v -- \
	  env BUILD=$(ECO_BUILD) $(OPENROAD) flow/synth_report.tcl

# COUNTER PROOF
# No simulation reaches the high bits of a statistics counter, so the chunked counter is
# proved equal to a plain 48-bit counter by k-induction.
eco-counter-proof: eco-source
	cd $(ECO_SOURCE) && sby -f -d ../counter_proof tests/stats_counter.sby

# NETLIST DIFFERENCE
# Every register's next state, output port and shard input of the released synthesis is
# compared with the new synthesis by a proof on its cone (Yosys equiv_simple, kit cells
# from Liberty), because ABC maps unchanged logic anew. Registers keep their names.
# The detailed router's first pass took 43 min on six threads over the whole top in the
# first trial of the patch, so the ECO's OpenROAD stages get twelve.
ECO_THREADS = 12
ECO_LIBERTY = $(patsubst %.gz,%,$(addprefix $(ECO_BUILD)/lib/,$(notdir $(filter %.gz,$(SYNTH_LIBS)))))
eco-diff: eco-synth
	@$(STAGE) $(ECO_BUILD)/eco_diff.json "$(YOSYS_VERSION) $(OPENROAD_VERSION)" \
	  eco/netlist_diff.py $(RELEASE_BUILD)/1_2_synth.odb $(ECO_BUILD)/1_2_synth.odb $(ECO_LIBERTY) -- \
	  eco/timed.sh $(ECO_BUILD)/eco_diff.seconds env ECO_LIBERTY="$(ECO_LIBERTY)" openroad -python -exit -no_init eco/netlist_diff.py \
	  $(RELEASE_BUILD)/1_2_synth.odb $(ECO_BUILD)/1_2_synth.odb $(ECO_BUILD)/eco_diff.json

# PATCH AND ROUTE
# The counters and the transfer register sit by the result buffer, whose outputs they
# count. The snapshot, its handshake and the read mux sit by the AHB slave, so that the
# shadows are read locally and only the copy crosses the spine (144 wires, once a
# snapshot). A leaf clock net of the released tree takes at most eight new flops, and
# grows no larger than the largest leaf of its clock (16 sinks on clk and 18 on hclk in
# the release build), so that the new flops spread over the leaves near their group.
ECO_PLACE ?= *count*:u_result. *transfer*:u_result. *:u_ahb.
ECO_DENSITY = 0.6
# Signal pins per square micron of a bin, at most: the released top has 10.8 in nine bins of
# ten (315 pins in a 5.4 um bin), and the patch may fill a bin to 12.
ECO_PIN_DENSITY = 12
ECO_BIN = 5.4
ECO_REACH = 60
ECO_LEAF_ADDED = 8
# The new cones are repaired on placement estimates before the route, with this setup
# margin for the difference to extracted wires, and the top's hold margin.
ECO_PLACE_SETUP_MARGIN = 30
# The detailed route first holds every net that the ECO leaves alone and that has no wire
# on M1 to M3 within a micron of a new cell, so that the router works only on the patch (in
# E1 it took up the whole top, and did not settle by the AHB slave). The router then mends
# on the whole database what it could not see against the held wires.
ECO_HOLD_HALO = 1.0
ECO_HOLD_LAYERS = M1 M2 M3
# A held clock net keeps its rule's doubled spacing on the layers above the pins' own. On
# M1 and M2 the released route left the clock nets' pin vias at the rails' spacing, so a
# wider keep-out there could close a new pin's access.
ECO_RULE_LAYERS = M3 M4 M5 M6 M7
ECO_ROUTE_SETTINGS = ECO_PLACE ECO_DENSITY ECO_PIN_DENSITY ECO_BIN ECO_REACH ECO_LEAF_ADDED ECO_THREADS ECO_PLACE_SETUP_MARGIN DONT_USE HOLD_MARGIN \
  ECO_HOLD_HALO ECO_HOLD_LAYERS ECO_RULE_LAYERS \
  SCAN_CHAINS SCAN_ENABLE TOP_ROUTING_LAYER ROUTE_ITERATIONS DECAP_CELLS FILL_CELLS POWER_LAYER_RC SDC_MODE
ECO_PLACE_ENV = $(foreach name,ECO_PLACE ECO_DENSITY ECO_PIN_DENSITY ECO_BIN ECO_REACH ECO_LEAF_ADDED ECO_PLACE_SETUP_MARGIN DONT_USE \
  ECO_HOLD_HALO ECO_HOLD_LAYERS ECO_RULE_LAYERS,$(name)="$($(name))")
eco-route: eco-diff
	@$(STAGE) $(ECO_BUILD)/5_1_patch.odb "$(OPENROAD_VERSION) $(call settings,$(ECO_ROUTE_SETTINGS))" \
	  eco/route.py eco/patch_netlist.py eco/incremental.py eco/held_route.py $(ROUTE_INPUTS) $(RELEASE_BUILD)/6_final.odb \
	  $(ECO_BUILD)/1_2_synth.odb $(ECO_BUILD)/eco_diff.json -- \
	  eco/timed.sh $(ECO_BUILD)/5_1_patch.seconds $(ROUTE_ENV) BUILD=$(ECO_BUILD) ECO_THREADS=$(ECO_THREADS) $(ECO_PLACE_ENV) \
	  openroad -python -exit -no_init -threads $(ECO_THREADS) eco/route.py \
	  $(RELEASE_BUILD)/6_final.odb $(ECO_BUILD)/1_2_synth.odb $(ECO_BUILD)/eco_diff.json
	@cat $(ECO_BUILD)/5_1_patch.rpt | grep -v '^ \|^-\|^$$' | head -n 6

# REPAIR
# Timing misses that the patch leaves are mended here, with every released cell held, so
# that only the patch's cells are sized and buffered and no released cell changes. The
# top's ECO stage after it would resize and move released cells.
eco-repair: eco-route
	@$(STAGE) $(ECO_BUILD)/5_2_route.odb "$(OPENROAD_VERSION) $(call settings,$(ECO_ROUTE_SETTINGS) DONT_USE ECO_SETUP_MARGIN ECO_HOLD_MARGIN)" \
	  eco/repair.py eco/patch_netlist.py eco/incremental.py eco/held_route.py $(ROUTE_INPUTS) $(ECO_BUILD)/5_1_patch.odb \
	  $(ECO_BUILD)/5_1_patch.spef $(ECO_BUILD)/eco_patch.json -- \
	  eco/timed.sh $(ECO_BUILD)/5_2_route.seconds $(ROUTE_ENV) BUILD=$(ECO_BUILD) ECO_THREADS=$(ECO_THREADS) $(ECO_PLACE_ENV) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  openroad -python -exit -no_init -threads $(ECO_THREADS) eco/repair.py
	@cat $(ECO_BUILD)/5_2_route.rpt | grep -v '^ \|^-\|^$$' | head -n 6

# ECO STAGE, FINAL AND GDS
# The top's own stages run unchanged on the patched build, on six threads.
eco-final: eco-repair
	@$(STAGE) $(ECO_BUILD)/5_3_eco.odb "$(OPENROAD_VERSION) $(call settings,$(ECO_SETTINGS) ECO_THREADS)" \
	  flow/eco.tcl flow/eco_markers.tcl $(ROUTE_INPUTS) $(ECO_BUILD)/5_2_route.odb $(ECO_BUILD)/5_2_route.spef -- \
	  eco/timed.sh $(ECO_BUILD)/5_3_eco.seconds $(ROUTE_ENV) BUILD=$(ECO_BUILD) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) openroad -exit -no_init -threads $(ECO_THREADS) flow/eco.tcl
	@$(STAGE) $(ECO_BUILD)/6_final.odb "$(OPENROAD_VERSION) $(call settings,SDC_MODE POWER_LAYER_RC ECO_THREADS)" \
	  flow/final.tcl $(ROUTE_INPUTS) $(ECO_BUILD)/5_3_eco.odb -- \
	  eco/timed.sh $(ECO_BUILD)/6_final.seconds $(ROUTE_ENV) BUILD=$(ECO_BUILD) \
	  openroad -exit -no_init -threads $(ECO_THREADS) flow/final.tcl
	@$(STAGE) $(ECO_BUILD)/klayout.lyt "$(call settings,TECH_LEF CELL_LEFS MACRO_LEFS)" \
	  $(KLAYOUT_TECH) $(FLOW_HOME)/util/generate_klayout_tech.py -- \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(ECO_BUILD)/klayout.lyt \
	  --reference-dir $(ECO_BUILD) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	@$(STAGE) $(ECO_BUILD)/6_final.gds "$(KLAYOUT_VERSION) $(call settings,TOP GDS_ALLOW_EMPTY)" \
	  $(STREAM) $(ECO_BUILD)/klayout.lyt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(BLOCK_GDS) $(ECO_BUILD)/6_final.def -- \
	  eco/timed.sh $(ECO_BUILD)/6_final.gds.seconds env GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz \
	  -rd design_name=$(TOP) -rd in_def=$(ECO_BUILD)/6_final.def -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file= \
	  -rd out_file=$(ECO_BUILD)/6_final.gds -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= -r $(STREAM)
	@$(STAGE) $(ECO_BUILD)/eco_patch.rpt "$(OPENROAD_VERSION)" eco/report.py $(RELEASE_BUILD)/1_2_synth.odb \
	  $(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/6_final.rpt $(ECO_BUILD)/eco_diff.json $(ECO_BUILD)/eco_patch.json \
	  $(ECO_BUILD)/eco_repair.json $(ECO_BUILD)/5_1_patch.rpt $(ECO_BUILD)/5_2_route.rpt $(ECO_BUILD)/5_3_eco.rpt $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.rpt \
	  $(ECO_BUILD)/6_final.gds -- \
	  openroad -python -exit -no_init eco/report.py $(RELEASE_BUILD) $(ECO_BUILD) $(ECO_BUILD)/eco_patch.rpt \
	  $(ECO_BUILD)/frozen.toml
	@head -n 14 $(ECO_BUILD)/eco_patch.rpt
	@cmp -s $(ECO_BUILD)/frozen.toml signoff/jhelum_flc_eco.frozen.toml || \
	  echo "eco-final: signoff/jhelum_flc_eco.frozen.toml differs from this build's list, make eco-frozen writes it"

# SIGN-OFF LIST
# The removed cells and the bounds on the change, for sign-off's frozen check, come from
# this build's patch and are committed.
eco-frozen: eco-final
	cp $(ECO_BUILD)/frozen.toml signoff/jhelum_flc_eco.frozen.toml

# PICTURE
# The ECO'd top with the routed shards, as make picture-routed draws the released one; the
# statistics logic has a colour of its own.
eco-picture:
	openroad -python -exit -no_init scripts/layout_boxes.py build/flc_shard/6_final.odb $(ECO_BUILD)/6_final_flc_shard.boxes
	openroad -python -exit -no_init scripts/layout_boxes.py $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.boxes
	python3 scripts/layout_picture.py $(ECO_BUILD)/6_final.boxes $(ECO_BUILD)/6_final.png 900 \
	  --block flc_shard=$(ECO_BUILD)/6_final_flc_shard.boxes --title "$(PICTURE_RUNS)"

# HAND-OFF VIEWS
# The bumps and grid are the released top's.
eco-abstract: eco-final
	@$(STAGE) $(ECO_BUILD)/bumps.csv "" $(RELEASE_BUILD)/bumps.csv -- cp $(RELEASE_BUILD)/bumps.csv $(ECO_BUILD)/bumps.csv
	$(call view_stages,$(ECO_BUILD),$(TOP),$(ECO_BUILD)/6_final.odb,$(ECO_BUILD)/6_final.spef,$(SDC),level_view_libs,$(ECO_BUILD)/bumps.csv)

endif
