# Bixbyite-WFS build. Results go to build/, which a clean checkout creates.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bixbyite_wfs.toml

.PHONY: all model cases bench check early own-checks check-floorplan-final signoff clean

all: place

# MODEL AND TEST CASES

model:
	$(PYTHON) model/check_vertical.py
	$(PYTHON) model/cycle_model.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

include flow/flow.mk
include flow/spares.mk
include flow/final.mk
include flow/views.mk
include checks/checks.mk

# CHECK: what CI runs on every landing

check:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/check
	$(MAKE) place
	$(MAKE) check-floorplan-listed check-floorplan-listed-bad check-grid check-grid-bad
	$(SIGNOFF) run $(CONFIG) --early build/bixbyite_wfs/3_place.odb

early: place
	$(SIGNOFF) run $(CONFIG) --early build/bixbyite_wfs/3_place.odb

# SIGN-OFF
# The own checks run first on the final database and netlist, each with its
# broken copy, and the sign-off command last, so that its verdict ends the run.
FINAL_DB := $(FLOW_BUILD)/6_final.odb
FINAL_NETLIST := $(FLOW_BUILD)/6_final_checks.v

own-checks: gds
	$(MAKE) check-floorplan-final check-spares check-spares-bad check-decap check-decap-bad \
	  SPARES_DB=$(FINAL_DB) DECAP_DB=$(FINAL_DB)
	$(MAKE) scan-sim scan-sim-bad xprop-sim xprop-sim-bad scan-capture-sim scan-capture-sim-bad bist-sim bist-sim-bad \
	  NETLIST_DB=$(FINAL_DB) NETLIST=$(FINAL_NETLIST)
	$(MAKE) density-check density-check-bad stream-check-bad
	$(MAKE) check-views check-views-bad

check-floorplan-final: gds
	CHECK_DB=$(FINAL_DB) CHECK_CHAINS=1 $(CHECK)

signoff: own-checks
	$(SIGNOFF) run $(CONFIG) -j 8

clean:
	rm -rf build/*
