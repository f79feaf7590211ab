# Bergelmir-WP build

SIGNOFF_CONFIG := signoff/bergelmir_wp.toml
SIGNOFF_OUT := build/signoff

.PHONY: all bench mutants coverage ci ci-function signoff clean power-sources

all: ci

include flow/flow.mk
include flow/backend.mk
include flow/g16.mk
include scripts/checks.mk
include eco/b0.mk
include flow/handoff.mk

# bench and function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# CI: function checks beside the flow through placement
# CI places in its own build folder without timing-driven placement and without the transition
# repair after it, which take 20 of the flow's minutes to placement. make signoff runs both.
CI_FLOW_BUILD := build/ci

# The 16 Gb/s grade places beside A0 in a folder of its own, with the same settings, and gets the early
# sign-off and the floorplan and scan check too.
ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-flow g16-ci-flow FLOW_BUILD=$(CI_FLOW_BUILD) \
		GLOBAL_PLACE_SCRIPT=flow/ci_place.tcl REPAIR_SCRIPT=flow/ci_repair.tcl
	signoff run $(SIGNOFF_CONFIG) -j 4 --only bench,size,placement,goals -D flow=$(CI_FLOW_BUILD) \
		-D database=$(CI_FLOW_BUILD)/placed.odb --out $(SIGNOFF_OUT)/size

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# Whole sign-off from a clean checkout: A0, B0 and the 16 Gb/s grade from RTL to GDS, the command
# and the own checks
signoff:
	scripts/signoff_all.sh

clean:
	rm -rf build/*

# Supply feed points at bump pitch, regenerated from the power grid
BUMP_PITCH := 50
PAD_SIZE := 16

signoff/power_sources.toml: build/flow/pdn.odb scripts/power_sources.tcl
	SOURCE_DB=$< BUMP_PITCH=$(BUMP_PITCH) PAD_SIZE=$(PAD_SIZE) SOURCE_TOML=$@ openroad -no_init -no_splash -exit scripts/power_sources.tcl

power-sources: signoff/power_sources.toml
