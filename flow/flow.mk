FLOW_BUILD := build/bixbyite_wfs
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/bixbyite_wfs/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/bixbyite_wfs/base
THREADS := 14
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef \
                $(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/common.sdc constraints/func.sdc constraints/mbist.sdc \
             constraints/scan_shift.sdc constraints/scan_ports.sdc
STAGE := flow/stage.sh

# The platform bars the clock gate with test enable, which the RTL
# instantiates behind clock_gate, so the list is given without it.
FLOW_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

.PHONY: synth floorplan scan power place

# SYNTHESIS
synth:
	$(STAGE) $(FLOW_BUILD)/1_synth.sha256 $(FLOW_BUILD)/1_synth.odb \
	  $(RTL_FILES) flow/config.mk flow/synth.sh flow/synth_buffers.tcl flow/synth_registers.tcl flow/synth.sdc flow/unit_cells.tcl $(SRAM_VIEWS) -- \
	  flow/synth.sh $(FLOW_BUILD) $(ORFS_WORK) "$(abspath $(RTL_FILES))" "$(FLOW_DONT_USE)"

# FLOORPLAN, SCAN FLOPS, GRID, PLACEMENT
floorplan: synth
	$(STAGE) $(FLOW_BUILD)/2_floorplan.sha256 $(FLOW_BUILD)/2_floorplan.odb \
	  $(FLOW_BUILD)/1_synth.sha256 flow/setup.tcl flow/layer_rc.tcl flow/floorplan.tcl flow/pin_order.txt flow/report.tcl \
	  $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl

scan: floorplan
	$(STAGE) $(FLOW_BUILD)/2_scan.sha256 $(FLOW_BUILD)/2_scan.odb \
	  $(FLOW_BUILD)/2_floorplan.sha256 flow/setup.tcl flow/layer_rc.tcl flow/scan.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/2_scan.log flow/scan.tcl

power: scan
	$(STAGE) $(FLOW_BUILD)/2_power.sha256 $(FLOW_BUILD)/2_power.odb \
	  $(FLOW_BUILD)/2_scan.sha256 flow/setup.tcl flow/layer_rc.tcl flow/power.tcl checks/check_grid.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/2_power.log flow/power.tcl

place: power
	$(STAGE) $(FLOW_BUILD)/3_place.sha256 $(FLOW_BUILD)/3_place.odb \
	  $(FLOW_BUILD)/2_power.sha256 flow/setup.tcl flow/layer_rc.tcl flow/place.tcl flow/broadcast.tcl flow/ties.tcl flow/stitch.tcl \
	  flow/report.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/3_place.log flow/place.tcl

# FLOORPLAN CHECK AND PICTURE
# check-floorplan-bad feeds the check a copy with a mirrored macro, a narrowed
# street and a pin on the north edge, and passes only when the check fails on
# each.
CHECK := openroad -exit -no_init -threads $(THREADS) checks/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad check-floorplan-listed check-floorplan-listed-bad picture

check-floorplan: place
	CHECK_DB=$(FLOW_BUILD)/3_place.odb $(CHECK)

# check-floorplan-listed runs the same check and passes only while its
# failures are exactly those of checks/floorplan_misses.txt, each an open
# row of signoff/pending; check-floorplan itself still fails on them.
# check-floorplan-listed-bad judges the broken copy's report against the
# same list and passes only when that comparison fails.
LISTED := python3 checks/listed_misses.py
FLOORPLAN_VERDICTS := "FLOORPLAN CHECK PASSED" "FLOORPLAN CHECK FAILED"

check-floorplan-listed: place
	CHECK_DB=$(FLOW_BUILD)/3_place.odb $(CHECK) > $(FLOW_BUILD)/reports/own_floorplan.txt 2>&1 || true
	$(LISTED) $(FLOW_BUILD)/reports/own_floorplan.txt checks/floorplan_misses.txt $(FLOORPLAN_VERDICTS)

check-floorplan-listed-bad: check-floorplan-bad
	! $(LISTED) $(FLOW_BUILD)/reports/bad_floorplan.txt checks/floorplan_misses.txt $(FLOORPLAN_VERDICTS)

check-floorplan-bad: place
	CHECK_DB=$(FLOW_BUILD)/3_place.odb CHECK_BAD_DB=$(FLOW_BUILD)/bad_floorplan.odb \
	  openroad -exit -no_init checks/make_bad_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/bad_floorplan.odb $(CHECK) > $(FLOW_BUILD)/reports/bad_floorplan.txt || true
	grep -q "u_enc_prec1/.* is oriented MY" $(FLOW_BUILD)/reports/bad_floorplan.txt
	grep -q "FAIL south mouth of the u_enc_line0 street" $(FLOW_BUILD)/reports/bad_floorplan.txt
	grep -q "in_tdata\[0\] is not on the south edge" $(FLOW_BUILD)/reports/bad_floorplan.txt
	grep -q "FLOORPLAN CHECK FAILED" $(FLOW_BUILD)/reports/bad_floorplan.txt

# GRID CHECK
# The grid stage runs the same check on its own block and stops on a fault.
.PHONY: check-grid check-grid-bad

check-grid: power
	CHECK_DB=$(FLOW_BUILD)/2_power.odb openroad -exit -no_init checks/check_grid.tcl

check-grid-bad: power
	CHECK_DB=$(FLOW_BUILD)/2_power.odb CHECK_BAD_DB=$(FLOW_BUILD)/bad_grid.odb \
	  openroad -exit -no_init checks/make_bad_grid.tcl
	! CHECK_DB=$(FLOW_BUILD)/bad_grid.odb openroad -exit -no_init checks/check_grid.tcl \
	  > $(FLOW_BUILD)/reports/bad_grid.txt
	grep -q "without a stack: u_enc_pay0/u_sram,VDD! " $(FLOW_BUILD)/reports/bad_grid.txt
	grep -q "GRID CHECK FAILED" $(FLOW_BUILD)/reports/bad_grid.txt

picture: place
	PICTURE_DB=$(FLOW_BUILD)/3_place.odb PICTURE_RECTS=$(FLOW_BUILD)/3_place.rects \
	  openroad -exit -no_init flow/picture.tcl
	klayout -zz -r flow/picture.py -rd rects=$(FLOW_BUILD)/3_place.rects -rd png=$(FLOW_BUILD)/3_place.png
	klayout -zz -r flow/picture.py -rd rects=$(FLOW_BUILD)/3_place.rects -rd png=doc/layout_placed.png -rd width=800

# CLOCK TREE AND GLOBAL ROUTE
.PHONY: cts groute

cts: place
	$(STAGE) $(FLOW_BUILD)/4_cts.sha256 $(FLOW_BUILD)/4_cts.odb \
	  $(FLOW_BUILD)/3_place.sha256 flow/setup.tcl flow/layer_rc.tcl flow/cts.tcl flow/report.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/4_cts.log flow/cts.tcl

groute: spares
	$(STAGE) $(FLOW_BUILD)/5_1_groute.sha256 $(FLOW_BUILD)/5_1_groute.odb \
	  $(FLOW_BUILD)/4_1_spares.sha256 flow/setup.tcl flow/layer_rc.tcl flow/groute.tcl flow/macro_advance.tcl flow/report.tcl \
	  $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_1_groute.log flow/groute.tcl

# DETAILED ROUTE
.PHONY: route

route: groute
	$(STAGE) $(FLOW_BUILD)/5_2_route.sha256 $(FLOW_BUILD)/5_2_route.odb \
	  $(FLOW_BUILD)/5_1_groute.sha256 flow/setup.tcl flow/layer_rc.tcl flow/route.tcl flow/decap.tcl flow/extract.tcl flow/report.tcl \
	  $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_2_route.log flow/route.tcl
