# ==============================================================
# Makefile  Build, test and sign-off targets of the coalescer
# ==============================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/flow.mk
include flow/rules.mk

.PHONY: pictures all layout unit bench four-state model model-test lint ci ci-flow ci-signoff signoff clean

all: layout

layout: $(TILE)-gds $(TILE)-views $(TOP)-gds $(TOP_BUILD)/bump_sources.toml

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

model-test:
	python3 -m pytest -q model

# Model checking of the protocol runs outside CI
model:
	model/murphi/run.sh

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

ci-signoff:
	signoff run signoff/$(TILE).toml --only lock,design,bench --out build/signoff/$(TILE).ci
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/$(TOP).ci

ci-flow: $(TILE)-place $(TILE)-check $(TILE)-equiv $(TILE)-early $(TOP)-synth $(TOP)-early

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

signoff: layout
	signoff run signoff/$(TILE).toml
	signoff run signoff/$(TOP).toml

clean:
	rm -rf build/$(TILE) build/$(TOP) build/signoff build/unit build/bench

# --------------------------------------------------------------
# Pictures for the documents
# --------------------------------------------------------------

# Drawn by OpenROAD, since the router draws none. Below 0.25 um a pixel
# the spine's cells are no longer drawn.
PICTURE_RESOLUTION ?= 0.25

doc/images/top_place.png: $(TOP_BUILD)/4_place.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/4_place.def PICTURE_LEFS="$(TOP_MACRO_LEFS)" \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_PNG=$@ openroad -exit -no_splash scripts/layout_picture.tcl

pictures: doc/images/top_place.png
