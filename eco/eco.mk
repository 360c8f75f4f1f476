# Release 1.1 adds the hit statistics to the routed top of release 1.0 as an ECO. The
# frozen RTL and flow stay as they are. The patch is applied to a copy of the sources, the
# copy is synthesized as the top is, and the difference is patched into the released
# routed database, which is then routed incrementally and goes through the top's own ECO
# and final stages.
ECO_PATCH ?= eco/stats.patch
ECO = build/eco
ECO_SOURCE = $(ECO)/source
ECO_BUILD = $(ECO)/jhelum_flc
RELEASE_BUILD = build/jhelum_flc
ECO_TARGETS = eco-source eco-synth eco-route eco-final eco-abstract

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

endif
