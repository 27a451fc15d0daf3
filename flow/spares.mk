# SPARE GATES
.PHONY: spares check-spares check-spares-bad decap-trial check-decap check-decap-bad

spares: cts
	$(STAGE) $(FLOW_BUILD)/4_1_spares.sha256 $(FLOW_BUILD)/4_1_spares.odb \
	  $(FLOW_BUILD)/4_cts.sha256 flow/setup.tcl flow/layer_rc.tcl flow/spares.tcl flow/report.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/4_1_spares.log flow/spares.tcl

# SPARE AND DECAP CHECKS
# The *-bad targets pass only when the check fails on a broken copy, for
# every fault that was put in.
SPARES_DB ?= $(FLOW_BUILD)/4_1_spares.odb
DECAP_DB ?= $(FLOW_BUILD)/3_5_decap_trial.odb
CHECK_OPENROAD := openroad -exit -no_init -threads 4

check-spares:
	CHECK_DB=$(SPARES_DB) $(CHECK_OPENROAD) checks/check_spares.tcl

check-spares-bad:
	CHECK_DB=$(SPARES_DB) CHECK_BAD_DB=$(FLOW_BUILD)/bad_spares.odb \
	  $(CHECK_OPENROAD) checks/make_bad_spares.tcl
	! CHECK_DB=$(FLOW_BUILD)/bad_spares.odb $(CHECK_OPENROAD) checks/check_spares.tcl \
	  > $(FLOW_BUILD)/reports/bad_spares.txt
	grep -q "^FAIL spare count" $(FLOW_BUILD)/reports/bad_spares.txt
	grep -q "^FAIL spare_010_nand2/A is not tied" $(FLOW_BUILD)/reports/bad_spares.txt
	grep -q "^FAIL group 020 holds a21oi and2 buf inv mux2" $(FLOW_BUILD)/reports/bad_spares.txt
	grep -q "^FAIL .* logic cells have no spare group within 150 um" $(FLOW_BUILD)/reports/bad_spares.txt
	grep -q "^SPARES CHECK FAILED" $(FLOW_BUILD)/reports/bad_spares.txt

# Decap goes in just before detailed routing. Until the routing stage sources
# flow/decap.tcl, a trial copy of the spares database stands in for it.
decap-trial: spares
	printf '%s\n' "source flow/setup.tcl" "read_stage 4_1_spares" "source flow/decap.tcl" \
	  "check_placement" "write_stage 3_5_decap_trial" | \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/3_5_decap_trial.log /dev/stdin

check-decap:
	CHECK_DB=$(DECAP_DB) $(CHECK_OPENROAD) checks/check_decap.tcl

check-decap-bad:
	CHECK_DB=$(DECAP_DB) CHECK_BAD_DB=$(FLOW_BUILD)/bad_decap.odb \
	  $(CHECK_OPENROAD) checks/make_bad_decap.tcl
	! CHECK_DB=$(FLOW_BUILD)/bad_decap.odb $(CHECK_OPENROAD) checks/check_decap.tcl \
	  > $(FLOW_BUILD)/reports/bad_decap.txt
	grep -q "^FAIL decap area" $(FLOW_BUILD)/reports/bad_decap.txt
	grep -q "^DECAP CHECK FAILED" $(FLOW_BUILD)/reports/bad_decap.txt
