# ==============================================================
# release.mk  Release built and signed
# ==============================================================
# Needs flow/rules.mk and eco/eco.mk.

.PHONY: release-sums release-starts wmc_tile-place-sum

# --------------------------------------------------------------
# Final DEFs of the signed releases
# --------------------------------------------------------------

# Every make that builds release 2.0 or 2.1 holds their final DEFs to the
# sums of their clean builds, so that a change for a later release which
# moves one of their layouts shows at once
RELEASE_SUMS_2.0 := build/$(TILE)/7_final.def=$(ECO_START_TILE_MD5) build/$(TOP)/7_final.def=$(ECO_START_TOP_MD5)
RELEASE_SUMS_2.1 := $(RELEASE_SUMS_2.0) $(ECO_TOP_BUILD)/7_final.def=$(ECO_FINAL_TOP_MD5)

# CI builds release 2.0's tile up to placement at four threads
RELEASE_2.0_TILE_PLACE_MD5 := 5d206d6d0be5fae07e242cdc5a40ced2

define check_sums
	@status=0; \
	for pair in $(1); do \
	    file=$${pair%=*}; expected=$${pair#*=}; \
	    actual=$$(md5sum < $$file 2> /dev/null | cut -d' ' -f1); \
	    if [ "$$actual" = "$$expected" ]; then echo "release sums: $$file $$actual"; \
	    else echo "release sums: $$file has md5 '$$actual', its release's is $$expected"; status=1; fi; \
	done; exit $$status
endef

release-sums:
	$(call check_sums,$(RELEASE_SUMS_$(if $(GRADE),2.1,$(RELEASE))))

wmc_tile-place-sum: build/$(TILE)/4_place.odb
	$(call check_sums,build/$(TILE)/4_place.def=$(RELEASE_2.0_TILE_PLACE_MD5))

# --------------------------------------------------------------
# Release 2.1
# --------------------------------------------------------------

# The ECO's top on release 2.0's tile; RELEASE=2.0 builds and signs
# release 2.0 alone
ifeq ($(RELEASE),2.1)
SIGNED_TOP_BUILD   := $(ECO_TOP_BUILD)
SIGNED_TOP_CONFIG  := signoff/$(TOP)_eco.toml
SIGNED_TOP_SIGNOFF := build/signoff/$(TOP)_eco
SIGNED_SOURCES     := $(ECO_SRC)
layout: eco
endif

# --------------------------------------------------------------
# Release 2.2, the 1.12 GHz grade
# --------------------------------------------------------------

# Both levels of the grade are built again from synthesis, from release
# 2.1's patched sources. Their pins are held to release 2.1's top and
# release 2.0's tile, so those are built first, in a make of their own.
ifeq ($(RELEASE),2.2)
SIGNED_SOURCES := $(ECO_SRC)
SIGNED_DESIGN  := designs/$(TOP)$(GRADE_SUFFIX).json
layout: release-starts
endif

release-starts:
	$(MAKE) --no-print-directory RELEASE=2.1 eco-layout
	$(MAKE) --no-print-directory RELEASE=2.1 release-sums
