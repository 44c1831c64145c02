# ==============================================================
# rules.mk  Flow stages, redone when their inputs change
# ==============================================================
# Needs tools/flow.mk for the tool commands.

# --------------------------------------------------------------
# Speed grade
# --------------------------------------------------------------

# A speed grade builds in folders of its own, from its own constraints,
# settings and sign-off configurations. Releases 2.0 and 2.1 have none,
# and release 2.2 is the grade g112 (1.12 GHz).
GRADE             := $(if $(filter 2.2,$(RELEASE)),g112)
GRADE_SUFFIX      := $(if $(GRADE),_$(GRADE))
export FLOW_GRADE := $(GRADE)

TILE            := wmc_tile
TILE_BUILD      := build/$(TILE)$(GRADE_SUFFIX)
TILE_FLOW       := flow/$(TILE)
TILE_SDC        := constraints/$(TILE)$(GRADE_SUFFIX).func.sdc
TILE_CONFIG     := signoff/$(TILE)$(GRADE_SUFFIX).toml
TILE_SETTINGS   := $(TILE_FLOW)/settings.tcl $(if $(GRADE),$(TILE_FLOW)/settings$(GRADE_SUFFIX).tcl)
TILE_RTL        ?= rtl/wmc_pkg.sv $(filter-out rtl/wmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_PARAMETERS ?=
FLOW_COMMON     := $(sort $(wildcard flow/common/*.tcl) $(wildcard $(LAYOUT_HOOKS)/*.tcl))
SLOW_LIBS        = $(shell echo 'source flow/common/platform.tcl; puts $$slow_libs' | tclsh)

.PHONY: FORCE $(TILE)-cts $(TILE)-route $(TILE)-final $(TILE)-gds $(TILE)-views $(TILE)-synth $(TILE)-floorplan $(TILE)-scan $(TILE)-pdn $(TILE)-place \
        $(TILE)-equiv $(TILE)-check $(TILE)-early

# --------------------------------------------------------------
# Content digests
# --------------------------------------------------------------

# A digest file is rewritten only when the content of its inputs, or the
# words given, differ from the last run, so a stage that depends on it is
# redone on content and never on dates alone.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage into its log, and show the end of the log on a failure.
# The third argument names the level's build folder, the tile's if empty.
define run_stage
	@mkdir -p $(or $(3),$(TILE_BUILD))/logs $(or $(3),$(TILE_BUILD))/reports
	@echo "$(notdir $(or $(3),$(TILE_BUILD))) $(1)"
	@$(2) > $(or $(3),$(TILE_BUILD))/logs/$(1).log 2>&1 || { tail -25 $(or $(3),$(TILE_BUILD))/logs/$(1).log; exit 1; }
endef

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

$(TILE_BUILD)/digests/synth: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) flow/common/platform.tcl FORCE
	$(call digest,$(TILE_RTL) $(TILE_PARAMETERS) $(SYNTH_TOOL))

$(TILE_BUILD)/synth/$(TILE).v: $(TILE_BUILD)/digests/synth
	$(call run_stage,synth,SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) \
	    SYNTH_OUT=$(TILE_BUILD)/synth SYNTH_PLATFORM=flow/common/platform.tcl \
	    SYNTH_PARAMETERS="$(TILE_PARAMETERS)" $(SYNTH_COMMAND))

$(TILE)-synth: $(TILE_BUILD)/synth/$(TILE).v

# --------------------------------------------------------------
# Floorplan, scan, grid, placement
# --------------------------------------------------------------

$(TILE_BUILD)/digests/floorplan: $(TILE_BUILD)/synth/$(TILE).v $(TILE_SDC) $(TILE_FLOW)/floorplan.tcl \
        $(TILE_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TILE_BUILD)/1_floorplan.odb: $(TILE_BUILD)/digests/floorplan
	$(call run_stage,floorplan,FLOW_NETLIST=$(TILE_BUILD)/synth/$(TILE).v FLOW_SDC=$(TILE_SDC) \
	    FLOW_OUTPUT=$(TILE_BUILD)/1_floorplan $(LAYOUT_COMMAND) $(TILE_FLOW)/floorplan.tcl)

$(TILE_BUILD)/digests/scan: $(TILE_BUILD)/1_floorplan.odb $(TILE_FLOW)/scan.tcl \
        $(TILE_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TILE_BUILD)/2_scan.odb: $(TILE_BUILD)/digests/scan
	$(call run_stage,scan,FLOW_INPUT=$(TILE_BUILD)/1_floorplan FLOW_OUTPUT=$(TILE_BUILD)/2_scan \
	    $(LAYOUT_COMMAND) $(TILE_FLOW)/scan.tcl)

$(TILE_BUILD)/digests/pdn: $(TILE_BUILD)/2_scan.odb $(TILE_FLOW)/pdn.tcl \
        $(TILE_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/digests/pdn
	$(call run_stage,pdn,FLOW_INPUT=$(TILE_BUILD)/2_scan FLOW_OUTPUT=$(TILE_BUILD)/3_pdn \
	    $(LAYOUT_COMMAND) $(TILE_FLOW)/pdn.tcl)

$(TILE_BUILD)/digests/place: $(TILE_BUILD)/3_pdn.odb $(TILE_SDC) $(TILE_FLOW)/place.tcl \
        $(TILE_FLOW)/scan_chains.tcl $(TILE_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/digests/place
	$(call run_stage,place,FLOW_INPUT=$(TILE_BUILD)/3_pdn FLOW_OUTPUT=$(TILE_BUILD)/4_place \
	    FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(TILE_BUILD)/reports $(LAYOUT_COMMAND) $(TILE_FLOW)/place.tcl)

$(TILE)-floorplan: $(TILE_BUILD)/1_floorplan.odb
$(TILE)-scan:      $(TILE_BUILD)/2_scan.odb
$(TILE)-pdn:       $(TILE_BUILD)/3_pdn.odb
$(TILE)-place:     $(TILE_BUILD)/4_place.odb

# --------------------------------------------------------------
# Clock tree, routing, final database
# --------------------------------------------------------------

$(TILE_BUILD)/digests/cts: $(TILE_BUILD)/4_place.odb $(TILE_SDC) $(TILE_FLOW)/cts.tcl \
        $(TILE_SETTINGS) $(LAYOUT_HOOKS)/cts.tcl $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/digests/cts
	$(call run_stage,cts,FLOW_INPUT=$(TILE_BUILD)/4_place FLOW_OUTPUT=$(TILE_BUILD)/5_cts \
	    FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(TILE_BUILD)/reports FLOW_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT_COMMAND) $(TILE_FLOW)/cts.tcl)

$(TILE_BUILD)/digests/route: $(TILE_BUILD)/5_cts.odb $(TILE_SDC) $(TILE_FLOW)/route.tcl $(TILE_FLOW)/hold_eco.tcl \
        $(TILE_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TILE_BUILD)/6_route.odb: $(TILE_BUILD)/digests/route
	$(call run_stage,route,FLOW_INPUT=$(TILE_BUILD)/5_cts FLOW_OUTPUT=$(TILE_BUILD)/6_route \
	    FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(TILE_BUILD)/reports $(LAYOUT_COMMAND) $(TILE_FLOW)/route.tcl)

$(TILE_BUILD)/digests/final: $(TILE_BUILD)/6_route.odb $(TILE_SDC) $(TILE_FLOW)/finish.tcl \
        $(TILE_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TILE_BUILD)/7_final.odb $(TILE_BUILD)/7_final.def $(TILE_BUILD)/7_final.v $(TILE_BUILD)/7_final.spef &: $(TILE_BUILD)/digests/final
	$(call run_stage,final,FLOW_INPUT=$(TILE_BUILD)/6_route FLOW_OUTPUT=$(TILE_BUILD)/7_final \
	    FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(TILE_BUILD)/reports $(LAYOUT_COMMAND) $(TILE_FLOW)/finish.tcl)

$(TILE)-cts:   $(TILE_BUILD)/5_cts.odb
$(TILE)-route: $(TILE_BUILD)/6_route.odb
$(TILE)-final: $(TILE_BUILD)/7_final.odb

# --------------------------------------------------------------
# Stream
# --------------------------------------------------------------

PLATFORM_QUERY   = $(shell echo 'source flow/common/platform.tcl; puts $(1)' | tclsh)
STREAM_TECH      = $(call PLATFORM_QUERY,$$klayout_tech)
STREAM_LEFS      = $(call PLATFORM_QUERY,"$$tech_lef $$cell_lefs")
STREAM_GDS       = $(call PLATFORM_QUERY,$$cell_gds)
PYTHON_EXE      ?= python3

$(TILE_BUILD)/digests/gds: $(TILE_BUILD)/7_final.def scripts/merge_gds.py flow/common/platform.tcl FORCE
	$(call digest,$(STREAM_GDS))

$(TILE_BUILD)/$(TILE).gds: $(TILE_BUILD)/digests/gds
	$(call run_stage,gds,$(PYTHON_EXE) scripts/merge_gds.py --def $(TILE_BUILD)/7_final.def \
	    --tech $(STREAM_TECH) $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) \
	    --top $(TILE) --out $@)

$(TILE)-gds: $(TILE_BUILD)/$(TILE).gds

# --------------------------------------------------------------
# Views of the tile for the top
# --------------------------------------------------------------

TILE_VIEWS_FROM ?= $(TILE_BUILD)/7_final

$(TILE_BUILD)/digests/views: $(TILE_VIEWS_FROM).odb $(TILE_SDC) $(TILE_FLOW)/views.tcl $(TILE_FLOW)/view_budgets.tcl \
        $(TILE_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL) $(TILE_VIEWS_FROM))

$(TILE_BUILD)/$(TILE).lef $(TILE_BUILD)/$(TILE)_ss.lib: $(TILE_BUILD)/digests/views
	$(call run_stage,views_ss,FLOW_CORNER=SS FLOW_INPUT=$(TILE_VIEWS_FROM) FLOW_OUTPUT=$(TILE_BUILD)/$(TILE) \
	    FLOW_SDC=$(TILE_SDC) $(LAYOUT_COMMAND) $(TILE_FLOW)/views.tcl)

$(TILE_BUILD)/$(TILE)_%.lib: $(TILE_BUILD)/digests/views
	$(call run_stage,views_$*,FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_INPUT=$(TILE_VIEWS_FROM) \
	    FLOW_OUTPUT=$(TILE_BUILD)/$(TILE) FLOW_SDC=$(TILE_SDC) $(LAYOUT_COMMAND) $(TILE_FLOW)/views.tcl)

$(TILE)-views: $(TILE_BUILD)/$(TILE).lef $(TILE_BUILD)/$(TILE)_ss.lib $(TILE_BUILD)/$(TILE)_tt.lib $(TILE_BUILD)/$(TILE)_ff.lib

# --------------------------------------------------------------
# Checks of the placed tile
# --------------------------------------------------------------

$(TILE)-check: $(TILE_BUILD)/4_place.odb
	python3 scripts/check_floorplan.py $(TILE) $(TILE_BUILD)/4_place.def

$(TILE)-early: $(TILE_BUILD)/4_place.odb
	signoff run $(TILE_CONFIG) --early $(TILE_BUILD)/4_place.def

$(TILE)-equiv: $(TILE_BUILD)/4_place.odb
	$(call run_stage,equiv,EQUIV_TOP=$(TILE) EQUIV_RTL="$(TILE_RTL)" EQUIV_PARAMETERS="$(TILE_PARAMETERS)" \
	    EQUIV_NETLIST=$(TILE_BUILD)/4_place.v EQUIV_STAGES=$(TILE_BUILD)/synth/stages \
	    EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_CLOCKS=clk EQUIV_SCAN_OUTPUTS=scan_out \
	    EQUIV_DIR=$(TILE_BUILD)/equiv $(EQUIV_COMMAND))

# ==============================================================
# Top level
# ==============================================================

TOP             := wmc_top
TOP_BUILD       := build/$(TOP)$(GRADE_SUFFIX)
TOP_FLOW        := flow/$(TOP)
TOP_SDC         := constraints/$(TOP)$(GRADE_SUFFIX).func.sdc
TOP_CONFIG      := signoff/$(TOP)$(GRADE_SUFFIX).toml
TOP_SETTINGS    := $(TOP_FLOW)/settings.tcl $(if $(GRADE),$(TOP_FLOW)/settings$(GRADE_SUFFIX).tcl)

# A grade builds release 2.1's RTL, the patched copy of eco/eco.mk
GRADE_SOURCES   := build/eco/src
TOP_RTL         ?= $(if $(GRADE),$(addprefix $(GRADE_SOURCES)/,$(shell python3 -c \
                       'import json; print(" ".join(json.load(open("design.json"))["files"]))')),$(TILE_RTL))
TOP_MACRO_LEFS  ?= $(TILE_BUILD)/$(TILE).lef
TOP_MACRO_LIBS  ?= $(TILE_BUILD)/$(TILE)_ss.lib
TOP_MACRO_FAST_LIBS ?= $(TILE_BUILD)/$(TILE)_ff.lib
TOP_ENV              = FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
                       FLOW_MACRO_FAST_LIBS="$(TOP_MACRO_FAST_LIBS)"
TOP_STAGE_FILES     := $(TOP_SETTINGS) $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/port_hold.tcl $(TOP_FLOW)/tile_clocks.tcl \
                       $(FLOW_COMMON)


.PHONY: $(TOP)-cts $(TOP)-route $(TOP)-final $(TOP)-gds $(TOP)-views $(TOP)-synth $(TOP)-floorplan $(TOP)-scan $(TOP)-pdn $(TOP)-place $(TOP)-check $(TOP)-early

# --------------------------------------------------------------
# Synthesis, with the tile as a box
# --------------------------------------------------------------

$(TOP_BUILD)/digests/synth: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/common/platform.tcl FORCE
	$(call digest,$(TOP_RTL) $(TILE) $(SYNTH_TOOL))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/digests/synth
	$(call run_stage,synth,SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	    SYNTH_BLACKBOXES=$(TILE) SYNTH_OUT=$(TOP_BUILD)/synth SYNTH_PLATFORM=flow/common/platform.tcl \
	    $(SYNTH_COMMAND),$(TOP_BUILD))

$(TOP)-synth: $(TOP_BUILD)/synth/$(TOP).v

# CI does not place the top, so its early check reads the netlist
$(TOP)-early: $(TOP_BUILD)/synth/$(TOP).v
	signoff run $(TOP_CONFIG) --early $(TOP_BUILD)/synth/$(TOP).v

# --------------------------------------------------------------
# Floorplan, scan, grid, placement
# --------------------------------------------------------------

# A grade's spine pins are those of release 2.1's routed top (spine_pins_from)
TOP_PINS_FROM := $(if $(GRADE),build/$(TOP)_eco/7_final.def)

$(TOP_BUILD)/digests/floorplan: $(TOP_BUILD)/synth/$(TOP).v $(TOP_MACRO_LEFS) $(TOP_SDC) \
        $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/bumps.tcl $(TOP_SETTINGS) $(TOP_PINS_FROM) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/digests/floorplan
	$(call run_stage,floorplan,$(TOP_ENV) FLOW_NETLIST=$(TOP_BUILD)/synth/$(TOP).v FLOW_SDC=$(TOP_SDC) \
	    FLOW_OUTPUT=$(TOP_BUILD)/1_floorplan $(LAYOUT_COMMAND) $(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD))

$(TOP_BUILD)/digests/scan: $(TOP_BUILD)/1_floorplan.odb $(TOP_FLOW)/scan.tcl $(TOP_SETTINGS) \
        $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/digests/scan
	$(call run_stage,scan,$(TOP_ENV) FLOW_INPUT=$(TOP_BUILD)/1_floorplan FLOW_OUTPUT=$(TOP_BUILD)/2_scan \
	    $(LAYOUT_COMMAND) $(TOP_FLOW)/scan.tcl,$(TOP_BUILD))

$(TOP_BUILD)/digests/pdn: $(TOP_BUILD)/2_scan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl \
        $(TOP_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/digests/pdn
	$(call run_stage,pdn,$(TOP_ENV) FLOW_INPUT=$(TOP_BUILD)/2_scan FLOW_OUTPUT=$(TOP_BUILD)/3_pdn \
	    $(LAYOUT_COMMAND) $(TOP_FLOW)/pdn.tcl,$(TOP_BUILD))

$(TOP_BUILD)/digests/bump_sources: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/bump_sources.tcl FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TOP_BUILD)/bump_sources.toml: $(TOP_BUILD)/digests/bump_sources
	$(call run_stage,bump_sources,$(TOP_ENV) FLOW_INPUT=$(TOP_BUILD)/3_pdn FLOW_OUTPUT=$@ \
	    $(LAYOUT_COMMAND) $(TOP_FLOW)/bump_sources.tcl,$(TOP_BUILD))

$(TOP_BUILD)/digests/place: $(TOP_BUILD)/3_pdn.odb $(TOP_SDC) $(TOP_FLOW)/place.tcl \
        $(TOP_FLOW)/scan_chains.tcl $(TOP_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/digests/place
	$(call run_stage,place,$(TOP_ENV) FLOW_INPUT=$(TOP_BUILD)/3_pdn FLOW_OUTPUT=$(TOP_BUILD)/4_place \
	    FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(TOP_BUILD)/reports $(LAYOUT_COMMAND) $(TOP_FLOW)/place.tcl,$(TOP_BUILD))

$(TOP)-floorplan: $(TOP_BUILD)/1_floorplan.odb
$(TOP)-scan:      $(TOP_BUILD)/2_scan.odb
$(TOP)-pdn:       $(TOP_BUILD)/3_pdn.odb
$(TOP)-place:     $(TOP_BUILD)/4_place.odb

# --------------------------------------------------------------
# Clock tree, routing, final database
# --------------------------------------------------------------

$(TOP_BUILD)/digests/cts: $(TOP_BUILD)/4_place.odb $(TOP_MACRO_LIBS) $(TOP_MACRO_FAST_LIBS) $(TOP_SDC) \
        $(TOP_FLOW)/cts.tcl $(LAYOUT_HOOKS)/cts.tcl $(TOP_STAGE_FILES) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/digests/cts
	$(call run_stage,cts,$(TOP_ENV) FLOW_INPUT=$(TOP_BUILD)/4_place FLOW_OUTPUT=$(TOP_BUILD)/5_cts \
	    FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(TOP_BUILD)/reports FLOW_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT_COMMAND) $(TOP_FLOW)/cts.tcl,$(TOP_BUILD))

$(TOP_BUILD)/digests/route: $(TOP_BUILD)/5_cts.odb $(TOP_SDC) $(TOP_FLOW)/route.tcl $(TOP_STAGE_FILES) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/digests/route
	$(call run_stage,route,$(TOP_ENV) FLOW_INPUT=$(TOP_BUILD)/5_cts FLOW_OUTPUT=$(TOP_BUILD)/6_route \
	    FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(TOP_BUILD)/reports $(LAYOUT_COMMAND) $(TOP_FLOW)/route.tcl,$(TOP_BUILD))

$(TOP_BUILD)/digests/final: $(TOP_BUILD)/6_route.odb $(TOP_SDC) $(TOP_FLOW)/finish.tcl $(TOP_STAGE_FILES) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TOP_BUILD)/7_final.odb $(TOP_BUILD)/7_final.def $(TOP_BUILD)/7_final.v $(TOP_BUILD)/7_final.spef &: $(TOP_BUILD)/digests/final
	$(call run_stage,final,$(TOP_ENV) FLOW_INPUT=$(TOP_BUILD)/6_route FLOW_OUTPUT=$(TOP_BUILD)/7_final \
	    FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(TOP_BUILD)/reports $(LAYOUT_COMMAND) $(TOP_FLOW)/finish.tcl,$(TOP_BUILD))

$(TOP)-cts:   $(TOP_BUILD)/5_cts.odb
$(TOP)-route: $(TOP_BUILD)/6_route.odb
$(TOP)-final: $(TOP_BUILD)/7_final.odb

# --------------------------------------------------------------
# Stream, with the tile's GDS merged in
# --------------------------------------------------------------

# PLATFORM_QUERY, STREAM_TECH, STREAM_LEFS, STREAM_GDS and PYTHON_EXE as in the tile's rules
$(TOP_BUILD)/digests/gds: $(TOP_BUILD)/7_final.def $(TILE_BUILD)/$(TILE).gds $(TOP_MACRO_LEFS) \
        scripts/merge_top_gds.py flow/common/platform.tcl FORCE
	$(call digest,$(STREAM_GDS))

$(TOP_BUILD)/$(TOP).gds: $(TOP_BUILD)/digests/gds
	$(call run_stage,gds,$(PYTHON_EXE) scripts/merge_top_gds.py --def $(TOP_BUILD)/7_final.def \
	    --tech $(STREAM_TECH) $(addprefix --lef ,$(STREAM_LEFS) $(TOP_MACRO_LEFS)) \
	    $(addprefix --gds ,$(STREAM_GDS)) --block $(TILE_BUILD)/$(TILE).gds --top $(TOP) --out $@,$(TOP_BUILD))

$(TOP)-gds: $(TOP_BUILD)/$(TOP).gds

# --------------------------------------------------------------
# Views of the block for chip integration
# --------------------------------------------------------------

# Each corner in a session of its own, with the tile's view of that corner
$(TOP_BUILD)/digests/views: $(TOP_BUILD)/7_final.odb $(TOP_BUILD)/7_final.spef $(TOP_SDC) $(TOP_FLOW)/views.tcl \
        $(TOP_MACRO_LEFS) $(TILE_BUILD)/$(TILE)_ss.lib $(TILE_BUILD)/$(TILE)_tt.lib $(TILE_BUILD)/$(TILE)_ff.lib \
        $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL))

$(TOP_BUILD)/$(TOP).lef $(TOP_BUILD)/$(TOP)_ss.lib &: $(TOP_BUILD)/digests/views
	$(call run_stage,views_ss,FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_MACRO_LIBS=$(TILE_BUILD)/$(TILE)_ss.lib \
	    FLOW_CORNER=SS FLOW_INPUT=$(TOP_BUILD)/7_final FLOW_OUTPUT=$(TOP_BUILD)/$(TOP) FLOW_SDC=$(TOP_SDC) \
	    $(LAYOUT_COMMAND) $(TOP_FLOW)/views.tcl,$(TOP_BUILD))

$(TOP_BUILD)/$(TOP)_tt.lib $(TOP_BUILD)/$(TOP)_ff.lib: $(TOP_BUILD)/$(TOP)_%.lib: $(TOP_BUILD)/digests/views
	$(call run_stage,views_$*,FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_MACRO_LIBS=$(TILE_BUILD)/$(TILE)_$*.lib \
	    FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_INPUT=$(TOP_BUILD)/7_final FLOW_OUTPUT=$(TOP_BUILD)/$(TOP) \
	    FLOW_SDC=$(TOP_SDC) $(LAYOUT_COMMAND) $(TOP_FLOW)/views.tcl,$(TOP_BUILD))

$(TOP)-views: $(TOP_BUILD)/$(TOP).lef $(TOP_BUILD)/$(TOP)_ss.lib $(TOP_BUILD)/$(TOP)_tt.lib $(TOP_BUILD)/$(TOP)_ff.lib

# --------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------

# Top that the hand-off, the measurements and the steps of make signoff
# after its whole runs read: the flow's, unless these name another routed
# top, its sign-off configuration and its whole run's folder
SIGNED_TILE_CONFIG  ?= $(TILE_CONFIG)
SIGNED_TILE_SIGNOFF ?= build/signoff/$(TILE)$(GRADE_SUFFIX)
SIGNED_TOP_BUILD    ?= $(TOP_BUILD)
SIGNED_TOP_CONFIG   ?= $(TOP_CONFIG)
SIGNED_TOP_SIGNOFF  ?= build/signoff/$(TOP)$(GRADE_SUFFIX)
SIGNED_SOURCES     ?= .
SIGNED_TOP_VIEWS    = $(addprefix $(SIGNED_TOP_BUILD)/,$(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib)

# A makefile read after this one may still choose the top, so the rules
# below write its files in their prerequisites as $$(...), which make
# expands once every makefile is read
.SECONDEXPANSION:

# Netlist and parasitics of that top in the flat sessions, unless the
# environment names others, as the probes do
FLAT_TOP_NETLIST ?= $(SIGNED_TOP_BUILD)/7_final.v
FLAT_TOP_SPEF    ?= $(SIGNED_TOP_BUILD)/7_final.spef
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/7_final.v
FLAT_TILE_SPEF    ?= $(TILE_BUILD)/7_final.spef
FLAT_TOP_FILES    = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
                    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF)

# GDS, abstract, a timing view and SPEF for each corner, netlist, a
# stand-alone SDC for each mode and corner and the power-virus SAIF, for
# each level in one folder, and the timing reports of both levels and of
# the flat block. The SAIF comes by net and, for OpenROAD's reader, by pin
# of one tile or of the top, and the power it gives each level is held to
# that of the level's sign-off run.
HANDOFF         := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
ACTIVITY_BUILD  := build/activity

# Scopes of the pin SAIF files, one tile at the tile's level
HANDOFF_TILE_SCOPE := TOP/wmc_tb/dut/u_tile_0
HANDOFF_TOP_SCOPE  := TOP/wmc_tb/dut

# Sign-off runs that the hand-off timing and power are compared with, one folder a
# level, by default those of make signoff
HANDOFF_SIGNOFF_TILE ?= $(SIGNED_TILE_SIGNOFF)
HANDOFF_SIGNOFF_TOP  ?= $(SIGNED_TOP_SIGNOFF)

# Parasitics and stand-alone constraints are written by OpenROAD, the
# sign-off's own timer, so that its extraction and its choice of the
# register that port budgets count from are reproduced exactly.
HANDOFF_TIMER = openroad -exit -no_splash -threads $(THREADS)

# The hand-off timing sessions run in OpenROAD as well: the router's timer
# took a conditional arc of one reply input's AO32 gate 11.4 ps shorter
# than OpenROAD and the sign-off (run r28, section 8), so that it read the
# tile's hold at SS and TT 1.23 and 1.40 ps under the sign-off.
HANDOFF_TIMING_COMMAND := scripts/handoff_timing.sh

# Run one hand-off step into its log in the work folder, and show the end
# of the log on a failure
define handoff_step
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff $(1) $(2)"
	@$(3) > $(HANDOFF_WORK)/$(1).$(2).log 2>&1 || { tail -25 $(HANDOFF_WORK)/$(1).$(2).log; exit 1; }
endef

# ASAP7 has one extraction rule set, so every corner's SPEF holds the same
# extracted RC, and the corners differ in their Liberty alone. The SDC of
# each mode and corner holds its port delays as numbers against the clock.
define handoff_views
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/$(1).gds $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(2)/7_final.v $(HANDOFF)/$(1)/$(1).v
	$(call handoff_step,$(1),spef,HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LAYOUT=$(2) \
	    $(HANDOFF_TIMER) scripts/handoff_spef.tcl)
	$(foreach corner,$(filter-out ss,$(HANDOFF_CORNERS)),cp $(HANDOFF)/$(1)/$(1)_ss.spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
	$(call handoff_step,$(1),$(mode).$(corner).sdc,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) \
	    HANDOFF_CORNER=$(shell echo $(corner) | tr a-z A-Z) HANDOFF_FOLDER=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LAYOUT=$(2) \
	    $(HANDOFF_TIMER) scripts/handoff_sdc.tcl)))
endef

define handoff_activity
	cp $(ACTIVITY_BUILD)/wmc_top.saif $(HANDOFF)/$(1)/$(1).saif
	head -3 $(ACTIVITY_BUILD)/wmc_top.saif | sed 's|^// ||' > $(HANDOFF)/$(1)/$(1).saif.txt
	echo "Scope of $(1) in the SAIF: $(3)" >> $(HANDOFF)/$(1)/$(1).saif.txt
	python3 scripts/saif_pins.py --saif $(ACTIVITY_BUILD)/wmc_top.saif --netlist $(2)/7_final.v --module $(1) \
	    --scope $(4) --out $(HANDOFF)/$(1)/$(1).pins.saif
endef

# Redone on content, and when another top is signed, so that the SAIF of
# one top is never taken for the other's
$(ACTIVITY_BUILD)/digests/activity: $(TILE_BUILD)/7_final.v $$(SIGNED_TOP_BUILD)/7_final.v tb/wmc_activity.cpp \
        scripts/cell_models.py scripts/saif_window.py $$(SIGNED_TOP_CONFIG) $(ACTIVITY_COMMAND) $(wildcard tb/*.sv) \
        $(wildcard eco/*.patch) design.json eco/design.json $(wildcard designs/*.json) FORCE
	$(call digest,$(SIGNED_TOP_BUILD) $(SIGNED_TOP_CONFIG) $(SIGNED_SOURCES))

$(ACTIVITY_BUILD)/wmc_top.saif: $(ACTIVITY_BUILD)/digests/activity
	THREADS=$(THREADS) ACTIVITY_OUT=$(ACTIVITY_BUILD) ACTIVITY_TOP_NETLIST=$(SIGNED_TOP_BUILD)/7_final.v \
	    ACTIVITY_TILE_NETLIST=$(TILE_BUILD)/7_final.v \
	    ACTIVITY_CONFIG=$(SIGNED_TOP_CONFIG) ACTIVITY_SOURCES=$(SIGNED_SOURCES) $(ACTIVITY_COMMAND)

# Setup and hold at every corner in every mode, one session a level, mode
# and corner, each reading only the level's hand-off files, then the worst
# slacks against those of the sign-off runs
define handoff_timing
	status=0; \
	HANDOFF_FOLDER=$(HANDOFF) THREADS=$(THREADS) $(HANDOFF_TIMING_COMMAND) || status=1; \
	python3 scripts/handoff_compare.py --timing $(HANDOFF)/timing \
	    --signoff $(TILE)=$(HANDOFF_SIGNOFF_TILE) --signoff $(TOP)=$(HANDOFF_SIGNOFF_TOP) \
	    --out $(HANDOFF)/timing/signoff_compare.txt || status=1; \
	$(1) \
	exit $$status
endef

.PHONY: handoff-timing

# Power of each level from its pin SAIF, netlist and SPEF at TT, the
# sign-off's power corner, one session a level, then against the power
# table of its sign-off run, which gives the command its status
HANDOFF_POWER = $(HANDOFF)/power
HANDOFF_POWER_COMMAND = mkdir -p $(HANDOFF_POWER); \
	for session in $(TILE)=$(HANDOFF_TILE_SCOPE) $(TOP)=$(HANDOFF_TOP_SCOPE); do \
	    level=$${session%%=*}; \
	    echo "handoff $$level power"; \
	    HANDOFF_LEVEL=$$level HANDOFF_SCOPE=$${session\#*=} HANDOFF_FOLDER=$(HANDOFF) \
	        $(LAYOUT_COMMAND) scripts/handoff_power.tcl > $(HANDOFF_POWER)/$$level.log 2>&1; \
	    echo "session exit $$?" >> $(HANDOFF_POWER)/$$level.log; \
	done; \
	python3 scripts/handoff_power.py --power $(HANDOFF_POWER) --tile $(TILE)=$(HANDOFF_SIGNOFF_TILE) \
	    --top $(TOP)=$(HANDOFF_SIGNOFF_TOP) --out $(HANDOFF_POWER)/signoff_compare.txt

.PHONY: handoff-power

handoff: $(TILE)-gds $(TILE)-views $$(SIGNED_TOP_VIEWS) $(ACTIVITY_BUILD)/wmc_top.saif
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_views,$(TILE),$(TILE_BUILD))
	$(call handoff_views,$(TOP),$(SIGNED_TOP_BUILD))
	$(call handoff_activity,$(TILE),$(TILE_BUILD),TOP/wmc_tb/dut/u_tile_0 to TOP/wmc_tb/dut/u_tile_7,$(HANDOFF_TILE_SCOPE))
	$(call handoff_activity,$(TOP),$(SIGNED_TOP_BUILD),TOP/wmc_tb/dut,$(HANDOFF_TOP_SCOPE))
	$(call handoff_timing,$(FLAT_TOP_FILES) FLAT_TIMING_OUT=$(HANDOFF)/timing/flat_logs FLAT_REPORTS=$(HANDOFF)/timing \
	    THREADS=$(THREADS) tools/flat_timing.sh || status=1; \
	    { $(HANDOFF_POWER_COMMAND); } || status=1;)

# The power comparison alone, on the hand-off folder as it stands
handoff-power:
	@$(HANDOFF_POWER_COMMAND)

# The views, constraints and timing of the hand-off without the SAIF, whose
# workload run takes the longest
handoff-timing: $(TILE)-gds $(TILE)-views $$(SIGNED_TOP_VIEWS)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_views,$(TILE),$(TILE_BUILD))
	$(call handoff_views,$(TOP),$(SIGNED_TOP_BUILD))
	$(call handoff_timing)

$(TOP)-check: $(TOP_BUILD)/4_place.odb
	python3 scripts/check_floorplan.py $(TOP) $(TOP_BUILD)/4_place.def --lef $(TOP_MACRO_LEFS)

# ==============================================================
# Grids before the IR fixes
# ==============================================================

# Each level's placed database is copied, its grid is rebuilt with the
# settings of FLOW_VARIANT=ir_before, and the clock tree, routing and final
# stages run again from it, so that the drop and timing before and after
# the fixes of the hot-spot record come from one placement.
IR_BEFORE   := ir_before
TILE_BEFORE := $(TILE_BUILD).$(IR_BEFORE)
TOP_BEFORE  := $(TOP_BUILD).$(IR_BEFORE)
BEFORE_ENV  := FLOW_VARIANT=$(IR_BEFORE)

.PHONY: $(TILE)-$(IR_BEFORE) $(TOP)-$(IR_BEFORE)

# --------------------------------------------------------------
# Tile
# --------------------------------------------------------------

$(TILE_BEFORE)/digests/place: $(TILE_BUILD)/4_place.odb $(TILE_FLOW)/pdn.tcl $(TILE_SETTINGS) \
        $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL) $(IR_BEFORE))

$(TILE_BEFORE)/4_place.odb: $(TILE_BEFORE)/digests/place
	$(call run_stage,strip_grid,FLOW_INPUT=$(TILE_BUILD)/4_place FLOW_OUTPUT=$(TILE_BEFORE)/4_place_bare \
	    $(LAYOUT_COMMAND) flow/common/strip_grid.tcl,$(TILE_BEFORE))
	$(call run_stage,pdn,$(BEFORE_ENV) FLOW_INPUT=$(TILE_BEFORE)/4_place_bare FLOW_OUTPUT=$(TILE_BEFORE)/4_place \
	    $(LAYOUT_COMMAND) $(TILE_FLOW)/pdn.tcl,$(TILE_BEFORE))

$(TILE_BEFORE)/digests/cts: $(TILE_BEFORE)/4_place.odb $(TILE_SDC) $(TILE_FLOW)/cts.tcl \
        $(TILE_SETTINGS) $(LAYOUT_HOOKS)/cts.tcl $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL) $(IR_BEFORE))

$(TILE_BEFORE)/5_cts.odb: $(TILE_BEFORE)/digests/cts
	$(call run_stage,cts,$(BEFORE_ENV) FLOW_INPUT=$(TILE_BEFORE)/4_place FLOW_OUTPUT=$(TILE_BEFORE)/5_cts \
	    FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(TILE_BEFORE)/reports FLOW_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT_COMMAND) $(TILE_FLOW)/cts.tcl,$(TILE_BEFORE))

$(TILE_BEFORE)/digests/route: $(TILE_BEFORE)/5_cts.odb $(TILE_SDC) $(TILE_FLOW)/route.tcl \
        $(TILE_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL) $(IR_BEFORE))

$(TILE_BEFORE)/6_route.odb: $(TILE_BEFORE)/digests/route
	$(call run_stage,route,$(BEFORE_ENV) FLOW_INPUT=$(TILE_BEFORE)/5_cts FLOW_OUTPUT=$(TILE_BEFORE)/6_route \
	    FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(TILE_BEFORE)/reports $(LAYOUT_COMMAND) $(TILE_FLOW)/route.tcl,$(TILE_BEFORE))

$(TILE_BEFORE)/digests/final: $(TILE_BEFORE)/6_route.odb $(TILE_SDC) $(TILE_FLOW)/finish.tcl \
        $(TILE_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL) $(IR_BEFORE))

$(TILE_BEFORE)/7_final.odb $(TILE_BEFORE)/7_final.def $(TILE_BEFORE)/7_final.v $(TILE_BEFORE)/7_final.spef &: \
        $(TILE_BEFORE)/digests/final
	$(call run_stage,final,$(BEFORE_ENV) FLOW_INPUT=$(TILE_BEFORE)/6_route FLOW_OUTPUT=$(TILE_BEFORE)/7_final \
	    FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(TILE_BEFORE)/reports $(LAYOUT_COMMAND) $(TILE_FLOW)/finish.tcl,$(TILE_BEFORE))

$(TILE)-$(IR_BEFORE): $(TILE_BEFORE)/7_final.def

# --------------------------------------------------------------
# Top
# --------------------------------------------------------------

$(TOP_BEFORE)/digests/place: $(TOP_BUILD)/4_place.odb $(TOP_MACRO_LEFS) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl \
        $(TOP_SETTINGS) $(FLOW_COMMON) FORCE
	$(call digest,$(LAYOUT_TOOL) $(IR_BEFORE))

$(TOP_BEFORE)/4_place.odb: $(TOP_BEFORE)/digests/place
	$(call run_stage,strip_grid,$(TOP_ENV) FLOW_INPUT=$(TOP_BUILD)/4_place FLOW_OUTPUT=$(TOP_BEFORE)/4_place_bare \
	    $(LAYOUT_COMMAND) flow/common/strip_grid.tcl,$(TOP_BEFORE))
	$(call run_stage,pdn,$(BEFORE_ENV) $(TOP_ENV) FLOW_INPUT=$(TOP_BEFORE)/4_place_bare \
	    FLOW_OUTPUT=$(TOP_BEFORE)/4_place $(LAYOUT_COMMAND) $(TOP_FLOW)/pdn.tcl,$(TOP_BEFORE))

# The straps under a bump are trimmed differently without the midway
# straps, so the grid brings its own feed points
$(TOP_BEFORE)/digests/bump_sources: $(TOP_BEFORE)/4_place.odb $(TOP_FLOW)/bump_sources.tcl FORCE
	$(call digest,$(LAYOUT_TOOL) $(IR_BEFORE))

$(TOP_BEFORE)/bump_sources.toml: $(TOP_BEFORE)/digests/bump_sources
	$(call run_stage,bump_sources,$(BEFORE_ENV) $(TOP_ENV) FLOW_INPUT=$(TOP_BEFORE)/4_place FLOW_OUTPUT=$@ \
	    $(LAYOUT_COMMAND) $(TOP_FLOW)/bump_sources.tcl,$(TOP_BEFORE))

$(TOP_BEFORE)/digests/cts: $(TOP_BEFORE)/4_place.odb $(TOP_MACRO_LIBS) $(TOP_MACRO_FAST_LIBS) $(TOP_SDC) \
        $(TOP_FLOW)/cts.tcl $(LAYOUT_HOOKS)/cts.tcl $(TOP_STAGE_FILES) FORCE
	$(call digest,$(LAYOUT_TOOL) $(IR_BEFORE))

$(TOP_BEFORE)/5_cts.odb: $(TOP_BEFORE)/digests/cts
	$(call run_stage,cts,$(BEFORE_ENV) $(TOP_ENV) FLOW_INPUT=$(TOP_BEFORE)/4_place FLOW_OUTPUT=$(TOP_BEFORE)/5_cts \
	    FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(TOP_BEFORE)/reports FLOW_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT_COMMAND) $(TOP_FLOW)/cts.tcl,$(TOP_BEFORE))

$(TOP_BEFORE)/digests/route: $(TOP_BEFORE)/5_cts.odb $(TOP_SDC) $(TOP_FLOW)/route.tcl $(TOP_STAGE_FILES) FORCE
	$(call digest,$(LAYOUT_TOOL) $(IR_BEFORE))

$(TOP_BEFORE)/6_route.odb: $(TOP_BEFORE)/digests/route
	$(call run_stage,route,$(BEFORE_ENV) $(TOP_ENV) FLOW_INPUT=$(TOP_BEFORE)/5_cts FLOW_OUTPUT=$(TOP_BEFORE)/6_route \
	    FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(TOP_BEFORE)/reports $(LAYOUT_COMMAND) $(TOP_FLOW)/route.tcl,$(TOP_BEFORE))

$(TOP_BEFORE)/digests/final: $(TOP_BEFORE)/6_route.odb $(TOP_SDC) $(TOP_FLOW)/finish.tcl $(TOP_STAGE_FILES) FORCE
	$(call digest,$(LAYOUT_TOOL) $(IR_BEFORE))

$(TOP_BEFORE)/7_final.odb $(TOP_BEFORE)/7_final.def $(TOP_BEFORE)/7_final.v $(TOP_BEFORE)/7_final.spef &: \
        $(TOP_BEFORE)/digests/final
	$(call run_stage,final,$(BEFORE_ENV) $(TOP_ENV) FLOW_INPUT=$(TOP_BEFORE)/6_route FLOW_OUTPUT=$(TOP_BEFORE)/7_final \
	    FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(TOP_BEFORE)/reports $(LAYOUT_COMMAND) $(TOP_FLOW)/finish.tcl,$(TOP_BEFORE))

$(TOP)-$(IR_BEFORE): $(TOP_BEFORE)/7_final.def $(TOP_BEFORE)/bump_sources.toml
