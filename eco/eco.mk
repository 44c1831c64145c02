# ==============================================================
# eco.mk  Release 2.1 register map change, by ECO on release 2.0
# ==============================================================
# Needs tools/flow.mk and flow/rules.mk.

ECO_BUILD     := build/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_TOP_BUILD := build/$(TOP)_eco
ECO_NETLIST_PATCH := eco/$(TOP).netlist_patch
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SDC       := constraints/$(TOP).func.sdc

# The ECO's layout targets, which only a release 2.1 make builds
ECO_LAYOUT_TARGETS := eco eco-synth eco-start eco-patch eco-layout eco-frozen eco-gds eco-views

.PHONY: eco-sources $(ECO_LAYOUT_TARGETS)

# --------------------------------------------------------------
# Patched copy of the sources
# --------------------------------------------------------------

# The RTL, bench, unit benches and reference model of release 2.0 stay as
# they are, and the patches apply to a fresh copy whenever a patch or a
# patched file changes
ECO_SOURCE_FILES := design.json $(sort $(shell find rtl tb tests model -type f -not -name '*.pyc' 2> /dev/null))

$(ECO_BUILD)/digests/sources: $(ECO_PATCHES) $(ECO_SOURCE_FILES) FORCE
	$(call digest,$(ECO_PATCHES))

$(ECO_SRC)/design.json: $(ECO_BUILD)/digests/sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done

eco-sources: $(ECO_SRC)/design.json

# The copy's files come with it
$(filter-out $(ECO_SRC)/design.json,$(ECO_RTL)): $(ECO_SRC)/design.json ;

# Two clean builds of release 2.0 at eight threads gave these final DEFs
# byte for byte. Any other start stops the ECO, since the netlist patch
# names release 2.0's nets. The ECO's own clean builds gave its final DEF.
ECO_START_TILE_MD5 := 022284a6ed050faafbe3c328ad07b8ac
ECO_START_TOP_MD5  := 36561ab24a09e3add71351878349dbcb
ECO_FINAL_TOP_MD5  := d31679cfca705e05bc70824f8bdb994e

# The ECO starts from release 2.0's build folders, so a grade's make,
# whose folders are its own, builds release 2.1 by a make of its own
ifeq ($(GRADE),)

eco: eco-synth eco-gds eco-views eco-frozen $(ECO_TOP_BUILD)/bump_sources.toml

# --------------------------------------------------------------
# Synthesis of the patched RTL, the reference of equivalence
# --------------------------------------------------------------

$(ECO_BUILD)/digests/synth: $(ECO_PATCHES) $(TILE_RTL) $(ECO_SDC) $(SYNTH_SCRIPT) flow/common/platform.tcl FORCE
	$(call digest,$(SYNTH_TOOL))

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/digests/synth $(ECO_SRC)/design.json
	$(call run_stage,synth,SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(ECO_SDC) \
	    SYNTH_BLACKBOXES=$(TILE) SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_PLATFORM=flow/common/platform.tcl \
	    $(SYNTH_COMMAND),$(ECO_BUILD))

eco-synth: $(ECO_BUILD)/synth/$(TOP).v

# --------------------------------------------------------------
# Start: release 2.0's routed databases
# --------------------------------------------------------------

ECO_START_TILE_DEF ?= $(TILE_BUILD)/7_final.def
ECO_START_TOP_DEF  ?= $(TOP_BUILD)/7_final.def

eco-start: $(ECO_START_TILE_DEF) $(ECO_START_TOP_DEF)
	@status=0; \
	for pair in $(ECO_START_TILE_DEF)=$(ECO_START_TILE_MD5) $(ECO_START_TOP_DEF)=$(ECO_START_TOP_MD5); do \
	    file=$${pair%=*}; expected=$${pair#*=}; actual=$$(md5sum < $$file | cut -d' ' -f1); \
	    if [ "$$actual" = "$$expected" ]; then echo "eco start: $$file is release 2.0's ($$actual)"; \
	    else echo "eco start: $$file has md5 $$actual, release 2.0's is $$expected; the ECO stops"; status=1; fi; \
	done; exit $$status

# --------------------------------------------------------------
# Netlist patch
# --------------------------------------------------------------

# Written again from the start's netlist and held to the committed patch
eco-patch: eco-start
	@mkdir -p $(ECO_BUILD)
	python3 eco/netlist_patch.py --netlist $(TOP_BUILD)/7_final.v --out $(ECO_BUILD)/$(TOP).netlist_patch \
	    --apply $(ECO_BUILD)/$(TOP).patched.v
	cmp $(ECO_BUILD)/$(TOP).netlist_patch $(ECO_NETLIST_PATCH)

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

$(ECO_BUILD)/digests/layout: $(TOP_BUILD)/7_final.odb $(ECO_NETLIST_PATCH) eco/netlist_patch.py $(wildcard eco/*.tcl) \
        $(TOP_SDC) $(TOP_STAGE_FILES) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(ECO_TOP_BUILD)/7_final.odb $(ECO_TOP_BUILD)/7_final.def $(ECO_TOP_BUILD)/7_final.v $(ECO_TOP_BUILD)/7_final.spef &: \
        $(ECO_BUILD)/digests/layout
	$(MAKE) --no-print-directory eco-patch
	$(call run_stage,eco,$(TOP_ENV) FLOW_INPUT=$(TOP_BUILD)/7_final FLOW_PATCH=$(ECO_NETLIST_PATCH) \
	    FLOW_OUTPUT=$(ECO_TOP_BUILD)/7_final FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(ECO_TOP_BUILD)/reports \
	    $(LAYOUT_COMMAND) eco/apply.tcl,$(ECO_TOP_BUILD))

eco-layout: $(ECO_TOP_BUILD)/7_final.odb

# Start and final DEF: no start cell but fill removed, moved, resized or
# otherwise placed, and every net whose pins the patch left alone with the
# wiring of the start
$(ECO_TOP_BUILD)/reports/eco_frozen.rpt: $(ECO_TOP_BUILD)/7_final.def eco/frozen_wiring.py
	python3 eco/frozen_wiring.py $(TOP_BUILD)/7_final.def $(ECO_TOP_BUILD)/7_final.def --out $@.new
	mv $@.new $@

eco-frozen: $(ECO_TOP_BUILD)/reports/eco_frozen.rpt

# The grid is release 2.0's, so are its feed points
$(ECO_TOP_BUILD)/bump_sources.toml: $(TOP_BUILD)/bump_sources.toml
	@mkdir -p $(@D)
	cp $< $@

# --------------------------------------------------------------
# Stream and views
# --------------------------------------------------------------

$(ECO_BUILD)/digests/gds: $(ECO_TOP_BUILD)/7_final.def $(TILE_BUILD)/$(TILE).gds $(TOP_MACRO_LEFS) \
        scripts/merge_top_gds.py flow/common/platform.tcl FORCE
	$(call digest,$(STREAM_GDS))

$(ECO_TOP_BUILD)/$(TOP).gds: $(ECO_BUILD)/digests/gds
	$(call run_stage,gds,$(PYTHON_EXE) scripts/merge_top_gds.py --def $(ECO_TOP_BUILD)/7_final.def \
	    --tech $(STREAM_TECH) $(addprefix --lef ,$(STREAM_LEFS) $(TOP_MACRO_LEFS)) \
	    $(addprefix --gds ,$(STREAM_GDS)) --block $(TILE_BUILD)/$(TILE).gds --top $(TOP) --out $@,$(ECO_TOP_BUILD))

eco-gds: $(ECO_TOP_BUILD)/$(TOP).gds

$(ECO_BUILD)/digests/views: $(ECO_TOP_BUILD)/7_final.odb $(ECO_TOP_BUILD)/7_final.spef $(TOP_SDC) \
        $(TOP_FLOW)/views.tcl $(TOP_MACRO_LEFS) $(TILE_BUILD)/$(TILE)_ss.lib $(TILE_BUILD)/$(TILE)_tt.lib \
        $(TILE_BUILD)/$(TILE)_ff.lib $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

# Each corner in a session of its own, as for release 2.0
$(ECO_TOP_BUILD)/$(TOP).lef $(ECO_TOP_BUILD)/$(TOP)_ss.lib &: $(ECO_BUILD)/digests/views
	$(call run_stage,views_ss,FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_MACRO_LIBS=$(TILE_BUILD)/$(TILE)_ss.lib \
	    FLOW_CORNER=SS FLOW_INPUT=$(ECO_TOP_BUILD)/7_final FLOW_OUTPUT=$(ECO_TOP_BUILD)/$(TOP) FLOW_SDC=$(TOP_SDC) \
	    $(LAYOUT_COMMAND) $(TOP_FLOW)/views.tcl,$(ECO_TOP_BUILD))

$(ECO_TOP_BUILD)/$(TOP)_tt.lib $(ECO_TOP_BUILD)/$(TOP)_ff.lib: $(ECO_TOP_BUILD)/$(TOP)_%.lib: $(ECO_BUILD)/digests/views
	$(call run_stage,views_$*,FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_MACRO_LIBS=$(TILE_BUILD)/$(TILE)_$*.lib \
	    FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_INPUT=$(ECO_TOP_BUILD)/7_final FLOW_OUTPUT=$(ECO_TOP_BUILD)/$(TOP) \
	    FLOW_SDC=$(TOP_SDC) $(LAYOUT_COMMAND) $(TOP_FLOW)/views.tcl,$(ECO_TOP_BUILD))

eco-views: $(ECO_TOP_BUILD)/$(TOP).lef $(ECO_TOP_BUILD)/$(TOP)_ss.lib $(ECO_TOP_BUILD)/$(TOP)_tt.lib \
    $(ECO_TOP_BUILD)/$(TOP)_ff.lib

else

# In a grade's make the ECO's layout targets stop with a pointer, rather
# than doing nothing, since release 2.1 builds in a make of its own
$(ECO_LAYOUT_TARGETS):
	@echo "$@ builds release 2.1's ECO, in a make of its own: make RELEASE=2.1 $@"; exit 1

endif

# --------------------------------------------------------------
# Function of the patched sources
# --------------------------------------------------------------

.PHONY: eco-unit eco-model-test eco-function

# The unit benches of the patched copy, each in a build folder of its own
eco-unit: eco-sources
	BUILD_DIR=$(abspath $(ECO_BUILD))/unit/front $(ECO_SRC)/tests/unit/front/run.sh
	BUILD_DIR=$(abspath $(ECO_BUILD))/unit/tile $(ECO_SRC)/tests/unit/tile/run.sh
	BUILD=$(abspath $(ECO_BUILD))/unit/spine $(ECO_SRC)/tests/unit/spine/run.sh

eco-model-test: python-modules eco-sources
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model

# Lock, design, bench, coverage and mutants of the ECO's configuration
eco-function: eco-sources
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP)_eco.function
