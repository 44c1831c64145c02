# ==============================================================
# Makefile  Build, test and sign-off targets of the coalescer
# ==============================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Release built and signed: 2.2, the 1.12 GHz grade of 2.1, or 2.1, or
# 2.0 alone
RELEASE ?= 2.2

# Python modules of the project's scripts, pinned in requirements.txt and
# installed by make python-modules into a virtual environment under build/
# that also sees the system's modules; every recipe finds its python3 there
# first once it exists
PYTHON_ENV  := $(CURDIR)/build/python
export PATH := $(PYTHON_ENV)/bin:$(PATH)

include tools/flow.mk
include flow/rules.mk
include eco/eco.mk
include flow/release.mk

.PHONY: pictures all layout handoff unit bench four-state model model-test own-checks probes signoff clean hold-classes scan-links \
        flat-ir-grid clock-window port-hold-gap routed-hold prerequisites python-modules

all: layout handoff

layout: $(TILE)-gds $(TILE)-views $(TOP)-gds $(TOP)-views $(TOP_BUILD)/bump_sources.toml .WAIT release-sums

# --------------------------------------------------------------
# Verification
# --------------------------------------------------------------

unit:
	BUILD_DIR=build/unit/front tests/unit/front/run.sh
	BUILD_DIR=build/unit/tile tests/unit/tile/run.sh
	BUILD=build/unit/spine tests/unit/spine/run.sh

bench:
	BUILD=build/bench/verilator tb/run_bench.sh

four-state:
	$(FOUR_STATE_COMMAND)

model-test: python-modules
	python3 -m pytest -q model

# Model checking of the protocol runs outside CI
model:
	model/murphi/run.sh

# --------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------

# Each own check and each step of make signoff keeps its verdict in a file
# of its own. A step writes FAIL as it starts and pass as its last line, so
# one that stops on an error keeps FAIL, and one that never started leaves
# no file, which the summary counts as failed.
VERDICTS ?= build/verdicts

define verdict_start
	@mkdir -p $(VERDICTS)
	@printf 'FAIL  %-16s failed, its output is above\n' $(1) > $(VERDICTS)/$(1)
endef

define verdict_pass
	@printf 'pass  %-16s\n' $(1) > $(VERDICTS)/$(1)
endef

# One verdict line for each step named, then the count, failing on any
# step that did not pass
define verdict_summary
	@failed=0; \
	echo "$(1)"; \
	for name in $(2); do \
	    line=$$(cat $(VERDICTS)/$$name 2> /dev/null || printf 'FAIL  %-16s did not run' $$name); \
	    echo "$$line"; \
	    case $$line in pass*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$(1) $$(( $(words $(2)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------

# The project's own checks cover what the sign-off command does not
# measure. Each is a target of its own, run in order and kept going after
# a failure, so one failed check never hides the verdicts of the rest.
OWN_CHECKS ?= flat-timing scan-tile scan-top targets abstract four-state

.PHONY: own-flat-timing own-scan-tile own-scan-top own-targets own-abstract own-four-state

own-checks:
	@rm -f $(addprefix $(VERDICTS)/,$(OWN_CHECKS))
	@$(MAKE) --no-print-directory -k -j1 $(addprefix own-,$(OWN_CHECKS)) || true
	$(call verdict_summary,own checks:,$(OWN_CHECKS))

own-flat-timing:
	$(call verdict_start,flat-timing)
	$(FLAT_TOP_FILES) tools/flat_timing.sh
	$(call verdict_pass,flat-timing)

own-scan-tile:
	$(call verdict_start,scan-tile)
	TILE_NETLIST=$(TILE_BUILD)/7_final.v scripts/scan_shift.sh $(TILE)
	$(call verdict_pass,scan-tile)

own-scan-top:
	$(call verdict_start,scan-top)
	TILE_NETLIST=$(TILE_BUILD)/7_final.v TOP_NETLIST=$(SIGNED_TOP_BUILD)/7_final.v scripts/scan_shift.sh $(TOP)
	$(call verdict_pass,scan-top)

own-targets:
	$(call verdict_start,targets)
	python3 scripts/check_targets.py --tile-netlist $(TILE_BUILD)/7_final.v --tile-def $(TILE_BUILD)/7_final.def \
	    --tile-lef $(TILE_BUILD)/$(TILE).lef --top-netlist $(SIGNED_TOP_BUILD)/7_final.v --top-def $(SIGNED_TOP_BUILD)/7_final.def
	$(call verdict_pass,targets)

own-abstract:
	$(call verdict_start,abstract)
	python3 scripts/check_abstract.py $(SIGNED_TOP_BUILD)/$(TOP).lef $(SIGNED_TOP_BUILD)/7_final.def
	$(call verdict_pass,abstract)

own-four-state:
	$(call verdict_start,four-state)
	FOUR_STATE_SOURCES=$(SIGNED_SOURCES) $(if $(SIGNED_DESIGN),FOUR_STATE_DESIGN=$(SIGNED_DESIGN)) $(FOUR_STATE_COMMAND)
	$(call verdict_pass,four-state)

# Each own check on a bad input; reads the results of make signoff. The
# flat grid's probes run the router's command that is given here, and the
# hand-off power probe takes the pin SAIF scopes of make handoff.
probes: python-modules
	$(call verdict_start,probes)
	FLAT_GRID_LAYOUT_COMMAND='$(LAYOUT_COMMAND)' HANDOFF_TILE_SCOPE=$(HANDOFF_TILE_SCOPE) \
	    HANDOFF_TOP_SCOPE=$(HANDOFF_TOP_SCOPE) PROBE_TOP=$(SIGNED_TOP_BUILD) PROBE_TOP_SIGNOFF=$(SIGNED_TOP_SIGNOFF) \
	    PROBE_TILE=$(TILE_BUILD) PROBE_TILE_SDC=$(TILE_SDC) PROBE_TILE_SIGNOFF=$(SIGNED_TILE_SIGNOFF) \
	    PROBE_ACTIVITY=$(ACTIVITY_BUILD) tests/cases/probes.sh
	$(call verdict_pass,probes)

# Static IR of the block as one grid, the tiles' cells, rails and straps
# placed in the top, each tile drawing the power of its own scope of the
# block's power-virus SAIF, with the composed figure of flat_ir.py beside
# it. Reads the sign-off results of both levels, so make signoff comes
# first. The whole check fails after FLAT_GRID_MINUTES. FLAT_GRID_SOLVER
# may name another OpenROAD build for the solve alone, which reads only the
# flat DEF (run r22 compares the two).
FLAT_GRID_OUT     ?= build/own_checks/ir_grid
FLAT_GRID_MINUTES ?= 40
FLAT_GRID_FLAGS   ?=
FLAT_GRID_SOLVER  ?= $(LAYOUT_COMMAND)

flat-ir-grid: python-modules $(ACTIVITY_BUILD)/wmc_top.saif
	@mkdir -p $(FLAT_GRID_OUT)
	/usr/bin/time -v -o $(FLAT_GRID_OUT)/time.txt python3 scripts/flat_grid_ir.py \
	    --layout-command '$(LAYOUT_COMMAND)' --solve-command '$(FLAT_GRID_SOLVER)' \
	    --threads $(THREADS) --minutes $(FLAT_GRID_MINUTES) --top-def $(SIGNED_TOP_BUILD)/7_final.def \
	    --sources $(SIGNED_TOP_BUILD)/bump_sources.toml --top-signoff $(SIGNED_TOP_SIGNOFF) \
	    --tile-def $(TILE_BUILD)/7_final.def --tile-db $(TILE_BUILD)/7_final.odb --tile-spef $(TILE_BUILD)/7_final.spef \
	    --tile-netlist $(TILE_BUILD)/7_final.v --tile-lef $(TILE_BUILD)/$(TILE).lef --tile-signoff $(SIGNED_TILE_SIGNOFF) \
	    --saif $(ACTIVITY_BUILD)/wmc_top.saif --out $(FLAT_GRID_OUT) $(FLAT_GRID_FLAGS); \
	    status=$$?; grep -E 'Elapsed|Maximum resident' $(FLAT_GRID_OUT)/time.txt; exit $$status

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

# Every step runs even when one before it fails, and any failure fails the
# target, after one verdict line for each step and own check. Each whole
# run writes its figures to runs/signoff.csv, flat IR reads both levels'
# sign-off results, so it follows them, the hand-off constraints are timed
# against the sign-off, and the probes end it.
SIGNOFF_FLAGS ?= --record -j $(THREADS)
SIGNOFF_STEPS := signoff-tile signoff-top own-checks flat-ir flat-ir-grid-step signoff-handoff-timing probes
SIGNOFF_VERDICTS = signoff-tile signoff-top $(OWN_CHECKS) flat-ir flat-ir-grid handoff-timing probes

.PHONY: signoff-tile signoff-top flat-ir flat-ir-grid-step signoff-handoff-timing flat-ir-grid

# Release 2.2's make signoff also signs releases 2.0 and 2.1 again, whose
# figures runs/signoff.csv keeps beside the grade's: release 2.1's make
# builds release 2.0's levels and the ECO to GDS and views, then the whole
# runs of the tile, release 2.0's top and the ECO's top record their
# figures. They go in turn beside the grade's steps, each part with
# THREADS threads, and their output is kept in a log that is shown when
# they end.
EARLIER_RUNS  := $(if $(GRADE),signoff-$(TILE) signoff-$(TOP) signoff-$(TOP)_eco)
EARLIER_STEPS := $(if $(GRADE),earlier-layout $(EARLIER_RUNS))
EARLIER_LOG   := build/signoff/earlier_releases.log

.PHONY: signoff-steps signoff-earlier earlier-layout $(EARLIER_RUNS)

# The prerequisites are checked before the layout starts, also under -j
signoff: prerequisites .WAIT layout
	@rm -rf $(VERDICTS)
	@$(MAKE) --no-print-directory -k -j2 signoff-steps $(if $(EARLIER_STEPS),signoff-earlier) || true
	$(call verdict_summary,make signoff:,$(SIGNOFF_VERDICTS) $(EARLIER_STEPS))

signoff-steps:
	@$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_STEPS) || true

signoff-earlier:
	@mkdir -p $(dir $(EARLIER_LOG))
	@echo "make signoff: releases 2.0 and 2.1 are signed beside the grade, their output in $(EARLIER_LOG)"
	@$(MAKE) --no-print-directory -k -j1 $(EARLIER_STEPS) > $(EARLIER_LOG) 2>&1 || true
	@echo "make signoff: releases 2.0 and 2.1, the output of $(EARLIER_LOG)"
	@cat $(EARLIER_LOG)

earlier-layout:
	$(call verdict_start,earlier-layout)
	$(MAKE) --no-print-directory RELEASE=2.1 layout
	$(call verdict_pass,earlier-layout)

# Each whole run is named after its configuration
$(EARLIER_RUNS): signoff-%:
	$(call verdict_start,$@)
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)
	$(call verdict_pass,$@)

signoff-tile:
	$(call verdict_start,signoff-tile)
	signoff run $(SIGNED_TILE_CONFIG) $(SIGNOFF_FLAGS)
	$(call verdict_pass,signoff-tile)

signoff-top:
	$(call verdict_start,signoff-top)
	signoff run $(SIGNED_TOP_CONFIG) $(SIGNOFF_FLAGS)
	$(call verdict_pass,signoff-top)

flat-ir: python-modules
	$(call verdict_start,flat-ir)
	python3 scripts/flat_ir.py --top-ir $(SIGNED_TOP_SIGNOFF)/ir --top-def $(SIGNED_TOP_BUILD)/7_final.def \
	    --tile-ir $(SIGNED_TILE_SIGNOFF)/ir --tile-lef $(TILE_BUILD)/$(TILE).lef
	$(call verdict_pass,flat-ir)

flat-ir-grid-step:
	$(call verdict_start,flat-ir-grid)
	$(MAKE) --no-print-directory flat-ir-grid
	$(call verdict_pass,flat-ir-grid)

signoff-handoff-timing:
	$(call verdict_start,handoff-timing)
	$(MAKE) --no-print-directory handoff-timing
	$(call verdict_pass,handoff-timing)

# --------------------------------------------------------------
# Prerequisites of make signoff
# --------------------------------------------------------------

# The pinned modules go into the environment again only when
# requirements.txt differs from the copy the last install left there. A
# failed install names its step and leaves no environment.
python-modules:
	@cmp -s requirements.txt $(PYTHON_ENV)/requirements.txt && exit 0; \
	rm -rf $(PYTHON_ENV); \
	echo "python-modules: installing requirements.txt into $(PYTHON_ENV)"; \
	python3 -m venv --system-site-packages $(PYTHON_ENV) \
	    || { echo "python-modules: python3 -m venv could not make $(PYTHON_ENV)"; rm -rf $(PYTHON_ENV); exit 1; }; \
	$(PYTHON_ENV)/bin/python3 -m pip install --quiet --disable-pip-version-check -r requirements.txt \
	    || { echo "python-modules: pip could not install requirements.txt"; rm -rf $(PYTHON_ENV); exit 1; }; \
	cp requirements.txt $(PYTHON_ENV)/requirements.txt

# Commands and Python modules that the layout, the whole runs and the own
# checks call, after the pinned modules are installed. Each missing one is
# named, and any fails the target.
SIGNOFF_COMMANDS := signoff $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIV_TOOL) verilator openroad yosys tclsh \
                    patch /usr/bin/time
SIGNOFF_MODULES  := numpy matplotlib PIL tomllib pytest

prerequisites: python-modules
	@missing=0; \
	for command in $(SIGNOFF_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "missing command $$command"; missing=$$((missing + 1)); }; \
	done; \
	for module in $(SIGNOFF_MODULES); do \
	    python3 -c "import $$module" 2> /dev/null \
	        || { echo "missing Python module $$module of $$(command -v python3)"; missing=$$((missing + 1)); }; \
	done; \
	$(PYTHON_EXE) -c 'import klayout.db' 2> /dev/null \
	    || { echo "missing Python module klayout of $(PYTHON_EXE)"; missing=$$((missing + 1)); }; \
	[ $$missing -eq 0 ] || { echo "prerequisites: $$missing missing"; exit 1; }

# --------------------------------------------------------------
# Grids before the IR fixes
# --------------------------------------------------------------

# Power and IR of each level's grid before its fixes, on the placement of
# the normal layout, and the flat drop of the pair at 1.25 times the load.
# The top counts each tile with the power of the tile's own whole run, so
# make signoff comes first. These grids are expected to miss their limits,
# so the verdicts are printed and not held, and the target fails only when
# a run leaves no drop table or map.
TILE_BEFORE_SIGNOFF := build/signoff/$(TILE)$(GRADE_SUFFIX).$(IR_BEFORE)
TOP_BEFORE_SIGNOFF  := build/signoff/$(TOP)$(GRADE_SUFFIX).$(IR_BEFORE)
FLAT_BEFORE         := build/own_checks/$(IR_BEFORE)

.PHONY: ir-before ir-before-timing

ir-before: python-modules $(TILE)-$(IR_BEFORE) $(TOP)-$(IR_BEFORE)
	-signoff run $(TILE_CONFIG) -D layout=$(TILE_BEFORE) --only power,ir -j $(THREADS) \
	    --out $(TILE_BEFORE_SIGNOFF)
	-signoff run $(TOP_CONFIG) -D layout=$(TOP_BEFORE) -D sources=$(TOP_BEFORE)/bump_sources.toml \
	    --only power,ir -j $(THREADS) --out $(TOP_BEFORE_SIGNOFF)
	rm -f $(FLAT_BEFORE)/VDD.flat_ir.png $(FLAT_BEFORE)/VSS.flat_ir.png
	-python3 scripts/flat_ir.py --tile-ir $(TILE_BEFORE_SIGNOFF)/ir --top-ir $(TOP_BEFORE_SIGNOFF)/ir --tile-lef $(TILE_BUILD)/$(TILE).lef \
	    --top-def $(TOP_BEFORE)/7_final.def --out $(FLAT_BEFORE)
	ls $(foreach rail,VDD VSS,$(TILE_BEFORE_SIGNOFF)/ir/$(rail).voltage.csv \
	    $(TOP_BEFORE_SIGNOFF)/ir/$(rail).voltage.csv $(FLAT_BEFORE)/$(rail).flat_ir.png) > /dev/null

# Setup and hold of both layouts before the fixes, against the slack of
# the signed-off runs
ir-before-timing: $(TILE)-$(IR_BEFORE) $(TOP)-$(IR_BEFORE)
	status=0; \
	signoff run $(TILE_CONFIG) -D layout=$(TILE_BEFORE) --only slack -j $(THREADS) \
	    --out $(TILE_BEFORE_SIGNOFF).timing || status=1; \
	signoff run $(TOP_CONFIG) -D layout=$(TOP_BEFORE) -D sources=$(TOP_BEFORE)/bump_sources.toml \
	    --only slack -j $(THREADS) --out $(TOP_BEFORE_SIGNOFF).timing || status=1; \
	exit $$status

# --------------------------------------------------------------
# Hold buffers by class
# --------------------------------------------------------------

# Hold buffers of each routed level by class, with the slack that each
# class had before repair, in the levels' reports folders
hold-classes: $(TILE_BUILD)/7_final.odb $(SIGNED_TOP_BUILD)/7_final.odb
	HOLD_LEVEL=$(TILE) FLOW_INPUT=$(TILE_BUILD)/7_final FLOW_SDC=$(TILE_SDC) \
	    HOLD_REPORT=$(TILE_BUILD)/reports/hold_classes.rpt $(LAYOUT_COMMAND) scripts/hold_classes.tcl
	HOLD_LEVEL=$(TOP) $(TOP_ENV) FLOW_INPUT=$(SIGNED_TOP_BUILD)/7_final FLOW_SDC=$(TOP_SDC) \
	    HOLD_REPORT=$(SIGNED_TOP_BUILD)/reports/hold_classes.rpt $(LAYOUT_COMMAND) scripts/hold_classes.tcl

# --------------------------------------------------------------
# Scan-link hold offsets
# --------------------------------------------------------------

# Hold slack at FF in shift at every tile SI pin, flat and alone, with the
# distributions of flat minus alone and of each estimate minus extraction
SCAN_LINKS := build/own_checks/scan_links

# Reads the routed databases as they stand, like the own checks
scan-links:
	mkdir -p $(SCAN_LINKS)
	for view in flat extracted global placement; do \
	    SCAN_LINK_VIEW=$$view SCAN_LINK_OUT=$(SCAN_LINKS)/$$view.txt $(FLAT_TOP_FILES) \
	        $(LAYOUT_COMMAND) scripts/scan_link_slacks.tcl > $(SCAN_LINKS)/$$view.log 2>&1 || exit 1; \
	done
	python3 scripts/scan_link_offsets.py --folder $(SCAN_LINKS) > $(SCAN_LINKS)/offsets.txt; \
	    status=$$?; cat $(SCAN_LINKS)/offsets.txt; exit $$status

# --------------------------------------------------------------
# Clock window, port hold gap and routed hold
# --------------------------------------------------------------

# Each reads the routed databases as they stand. A session is named
# VIEW.READING.MODE.CORNER (scripts/hold_views.tcl) and keeps its log.
HOLD_VIEWS := build/own_checks/hold_views

# One session for each argument VIEW.READING.MODE.CORNER
define hold_views
	mkdir -p $(HOLD_VIEWS)
	for session in $(1); do \
	    IFS=. read -r view reading mode corner <<< "$$session"; \
	    rm -f $(HOLD_VIEWS)/$$session.txt; \
	    HOLD_VIEW=$$view HOLD_READING=$$reading HOLD_MODE=$$mode HOLD_CORNER=$$corner \
	        HOLD_OUT=$(HOLD_VIEWS)/$$session.txt HOLD_TOP_LAYOUT=$(SIGNED_TOP_BUILD) $(FLAT_TOP_FILES) \
	        $(LAYOUT_COMMAND) scripts/hold_views.tcl \
	        > $(HOLD_VIEWS)/$$session.log 2>&1 || { tail -5 $(HOLD_VIEWS)/$$session.log; exit 1; }; \
	done
endef

# Each tile's mean register clock arrival against the spine's, flat. The
# estimate is the flow's clock tree report, since an ECO keeps the tree.
clock-window:
	$(call hold_views,flat.corner.func.SS flat.corner.func.FF)
	python3 scripts/hold_views.py --folder $(HOLD_VIEWS) clock-window --estimate $(TOP_BUILD)/reports/cts_tile_clocks.rpt

# Hold slack at FF from the top's cache and scan inputs, the top alone
# minus flat, against the top's port hold allowance
port-hold-gap:
	$(call hold_views,$(foreach mode,func shift,flat.corner.$(mode).FF top.stage.$(mode).FF top.corner.$(mode).FF))
	python3 scripts/hold_views.py --folder $(HOLD_VIEWS) port-hold-gap

# Worst hold slack at FF and the endpoints under the repair margin of
# each level alone on the flow's extraction
routed-hold:
	$(call hold_views,$(foreach view,tile top,$(foreach mode,func shift,$(view).stage.$(mode).FF $(view).extracted.$(mode).FF)))
	python3 scripts/hold_views.py --folder $(HOLD_VIEWS) routed-hold

clean:
	rm -rf build/$(TILE) build/$(TOP) build/$(TILE).$(IR_BEFORE) build/$(TOP).$(IR_BEFORE) \
	    build/signoff build/unit build/bench

# --------------------------------------------------------------
# Pictures for the documents
# --------------------------------------------------------------

# Drawn by OpenROAD, since the router draws none. At 0.5 um a pixel the
# routed top stays under 300 kB.
PICTURE_RESOLUTION ?= 0.5

doc/images/top_route$(GRADE_SUFFIX).png: $(SIGNED_TOP_BUILD)/7_final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SIGNED_TOP_BUILD)/7_final.def PICTURE_LEFS="$(TOP_MACRO_LEFS)" \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_PNG=$@ openroad -exit -no_splash scripts/layout_picture.tcl

# Static IR maps of both rails, for the tile and flat across the block. Each
# state names its own result folders, so the same rules draw the maps before
# and after the IR fixes. The maps depend on the sign-off results alone, so
# that drawing them never starts the layout flow. Static pattern rules make a
# missing result an error, where an implicit rule would keep the old map.
# A grade's pictures carry its suffix, so that each release keeps its own.
IR_STATES ?= before after

IR_TILE_IR_before  ?= $(TILE_BEFORE_SIGNOFF)/ir
IR_TILE_DEF_before ?= $(TILE_BEFORE)/7_final.def
IR_TILE_LEF_before ?= $(TILE_BUILD)/$(TILE).lef
IR_TOP_IR_before   ?= $(TOP_BEFORE_SIGNOFF)/ir
IR_TOP_DEF_before  ?= $(TOP_BEFORE)/7_final.def
IR_SOURCES_before  ?= $(TOP_BEFORE)/bump_sources.toml
IR_TILE_RUN_before ?= run $(if $(GRADE),r33,r26)
IR_FLAT_RUN_before ?= run $(if $(GRADE),r33,r26)

IR_TILE_IR_after  ?= $(SIGNED_TILE_SIGNOFF)/ir
IR_TILE_DEF_after ?= $(TILE_BUILD)/7_final.def
IR_TILE_LEF_after ?= $(TILE_BUILD)/$(TILE).lef
IR_TOP_IR_after   ?= $(SIGNED_TOP_SIGNOFF)/ir
IR_TOP_DEF_after  ?= $(SIGNED_TOP_BUILD)/7_final.def
IR_SOURCES_after  ?= signoff/$(TOP).sources.toml
IR_TILE_RUN_after ?= run $(if $(GRADE),r33,r28)
IR_FLAT_RUN_after ?= run $(if $(GRADE),r33,r28)

# Top of each colour scale in mV. Left empty, every map takes its own from
# its worst point, so set these to compare the states at one scale.
IR_TILE_SCALE_MV ?=
IR_FLAT_SCALE_MV ?=

define ir_map_rules
doc/images/ir_tile_$(1)$(GRADE_SUFFIX)_VDD.png doc/images/ir_tile_$(1)$(GRADE_SUFFIX)_VSS.png: doc/images/ir_tile_$(1)$(GRADE_SUFFIX)_%.png: \
	    $$(IR_TILE_IR_$(1))/%.voltage.csv scripts/ir_map.py scripts/flat_ir.py | python-modules
	python3 scripts/ir_map.py --rail $$* --png $$@ $$(if $$(IR_TILE_SCALE_MV),--full-scale-mv $$(IR_TILE_SCALE_MV)) \
	    --title "$(TILE) $$* static IR drop $(1) the fixes ($$(IR_TILE_RUN_$(1)))" \
	    tile --ir $$(IR_TILE_IR_$(1)) --def $$(IR_TILE_DEF_$(1)) --limits signoff/$(TILE)$(GRADE_SUFFIX).limits.toml

doc/images/ir_flat_$(1)$(GRADE_SUFFIX)_VDD.png doc/images/ir_flat_$(1)$(GRADE_SUFFIX)_VSS.png: doc/images/ir_flat_$(1)$(GRADE_SUFFIX)_%.png: \
	    $$(IR_TOP_IR_$(1))/%.voltage.csv $$(IR_TILE_IR_$(1))/%.voltage.csv scripts/ir_map.py scripts/flat_ir.py | python-modules
	python3 scripts/ir_map.py --rail $$* --png $$@ $$(if $$(IR_FLAT_SCALE_MV),--full-scale-mv $$(IR_FLAT_SCALE_MV)) \
	    --title "$(TOP) flat $$* static IR drop $(1) the fixes ($$(IR_FLAT_RUN_$(1)))" \
	    flat --top-ir $$(IR_TOP_IR_$(1)) --tile-ir $$(IR_TILE_IR_$(1)) --top-def $$(IR_TOP_DEF_$(1)) \
	    --tile-lef $$(IR_TILE_LEF_$(1)) --sources $$(IR_SOURCES_$(1))
endef
$(foreach state,$(IR_STATES),$(eval $(call ir_map_rules,$(state))))

IR_MAPS := $(foreach state,$(IR_STATES),$(foreach level,tile flat,$(foreach rail,VDD VSS,doc/images/ir_$(level)_$(state)$(GRADE_SUFFIX)_$(rail).png)))

pictures: doc/images/top_route$(GRADE_SUFFIX).png $(IR_MAPS)
