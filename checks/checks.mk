# SCAN SHIFT AND FOUR-STATE SIMULATIONS ON THE NETLIST
# NETLIST_DB=build/bixbyite_wfs/6_final.odb NETLIST=build/bixbyite_wfs/6_final.v
# runs them on the final layout. The *-bad targets pass only when the check
# fails on a broken copy of the netlist, for the fault that was put in.
FLOW_BUILD ?= build/bixbyite_wfs
CHECKS_BUILD ?= build/checks
NETLIST ?= $(FLOW_BUILD)/3_place.v
NETLIST_DB ?= $(NETLIST:.v=.odb)
CHAIN_REPORT ?= $(FLOW_BUILD)/reports/3_scan_chains.txt
BAD_CHAIN ?= 7
BAD_PORT ?= out_tvalid

.PHONY: scan-sim scan-sim-bad xprop-sim xprop-sim-bad scan-capture-sim scan-capture-sim-bad bist-sim bist-sim-bad

$(NETLIST): $(NETLIST_DB) checks/scan_shift_sim/write_netlist.tcl
	NETLIST_DB=$< NETLIST=$@ openroad -exit -no_init checks/scan_shift_sim/write_netlist.tcl

scan-sim: $(NETLIST)
	checks/scan_shift_sim/run.sh $(NETLIST) $(CHAIN_REPORT) $(CHECKS_BUILD)/scan_shift

scan-sim-bad: $(NETLIST)
	mkdir -p $(CHECKS_BUILD)
	checks/scan_shift_sim/cut_link.py $(NETLIST) $(CHAIN_REPORT) $(BAD_CHAIN) $(CHECKS_BUILD)/scan_shift_bad.v
	! checks/scan_shift_sim/run.sh $(CHECKS_BUILD)/scan_shift_bad.v $(CHAIN_REPORT) \
	  $(CHECKS_BUILD)/scan_shift_bad > $(CHECKS_BUILD)/scan_shift_bad.txt
	grep -Eq "^chain +$(BAD_CHAIN) length +[0-9]+ bits compared +[0-9]+ mismatches +[1-9]" $(CHECKS_BUILD)/scan_shift_bad.txt
	test $$(grep -Ec "mismatches +[1-9]" $(CHECKS_BUILD)/scan_shift_bad.txt) = 1
	grep -q "^SCAN SHIFT FAIL" $(CHECKS_BUILD)/scan_shift_bad.txt

xprop-sim: $(NETLIST)
	checks/xprop_sim/run.sh $(NETLIST) $(CHECKS_BUILD)/xprop

xprop-sim-bad: $(NETLIST)
	mkdir -p $(CHECKS_BUILD)
	checks/xprop_sim/float_driver.py $(NETLIST) $(BAD_PORT) $(CHECKS_BUILD)/xprop_bad.v
	! checks/xprop_sim/run.sh $(CHECKS_BUILD)/xprop_bad.v $(CHECKS_BUILD)/xprop_bad > $(CHECKS_BUILD)/xprop_bad.txt
	grep -q "^$(BAD_PORT) unknown in" $(CHECKS_BUILD)/xprop_bad.txt
	test $$(grep -c " unknown in [0-9]* of " $(CHECKS_BUILD)/xprop_bad.txt) = 1
	grep -q "^XPROP FAIL" $(CHECKS_BUILD)/xprop_bad.txt

# SCAN CAPTURE AND MEMORY BIST ON THE NETLIST
# Both take the chains and the macros from the netlist itself. The *-bad
# targets break a copy and pass only when the check fails on it for that
# fault: a cut chain link or an inverted D input for the capture test, one
# BIST data input of one macro tied low for BIST. The second BIST case
# expects the wrong macro, so that the check fails on a fail bit that is
# missing as well as on one that is extra.
CAPTURE_PATTERNS ?= 8
CAPTURE_BAD_PATTERNS ?= 4
CAPTURE_JOBS ?= 4
BIST_JOBS ?= 4
BIST_CASES := "clean +fault=none" \
  "stuck_512 +fault=stuck +macro=1 +address=300 +bit=17 +value=1" \
  "stuck_256 +fault=stuck +macro=8 +address=77 +bit=40 +value=0" \
  "coupling_512 +fault=coupling +macro=14 +address=400 +bit=5 +value=1 +aggressor_address=10 +aggressor_bit=5" \
  "coupling_256 +fault=coupling +macro=5 +address=3 +bit=0 +value=0 +aggressor_address=200 +aggressor_bit=63"
BIST_BAD_WRAPPER := u_dec_coef1
BIST_BAD_INDEX := 11
CAPTURE := checks/scan_capture_sim

scan-capture-sim: $(NETLIST)
	$(CAPTURE)/run.sh $(NETLIST) $(CHECKS_BUILD)/scan_capture $(CAPTURE_PATTERNS) $(CAPTURE_JOBS)

scan-capture-sim-bad: $(NETLIST)
	mkdir -p $(CHECKS_BUILD)
	python3 $(CAPTURE)/trace_chains.py $(NETLIST) $(CHECKS_BUILD)/capture_chains.txt > /dev/null
	python3 $(CAPTURE)/break_netlist.py $(NETLIST) $(CHECKS_BUILD)/capture_chains.txt link $(BAD_CHAIN) \
	  $(CHECKS_BUILD)/capture_link_bad.v
	! $(CAPTURE)/run.sh $(CHECKS_BUILD)/capture_link_bad.v $(CHECKS_BUILD)/capture_link_bad \
	  $(CAPTURE_BAD_PATTERNS) $(CAPTURE_JOBS) $(NETLIST) > $(CHECKS_BUILD)/capture_link_bad.txt
	grep -Eq "^chain +$(BAD_CHAIN) length +[0-9]+ bits compared +[0-9]+ masked +[0-9]+ mismatches +[1-9]" \
	  $(CHECKS_BUILD)/capture_link_bad.txt
	grep -q "^SCAN CAPTURE FAIL" $(CHECKS_BUILD)/capture_link_bad.txt
	python3 $(CAPTURE)/break_netlist.py $(NETLIST) $(CHECKS_BUILD)/capture_chains.txt capture $(BAD_CHAIN) \
	  $(CHECKS_BUILD)/capture_bit_bad.v > $(CHECKS_BUILD)/capture_bit_bad_flop.txt
	! $(CAPTURE)/run.sh $(CHECKS_BUILD)/capture_bit_bad.v $(CHECKS_BUILD)/capture_bit_bad \
	  $(CAPTURE_BAD_PATTERNS) $(CAPTURE_JOBS) $(NETLIST) > $(CHECKS_BUILD)/capture_bit_bad.txt
	grep -q "^MISMATCH pattern [0-9]* chain $(BAD_CHAIN) $$(sed -E 's/.*(position [0-9]+) flop.*/\1/' \
	  $(CHECKS_BUILD)/capture_bit_bad_flop.txt): " $(CHECKS_BUILD)/capture_bit_bad.txt
	grep -q "^SCAN CAPTURE FAIL" $(CHECKS_BUILD)/capture_bit_bad.txt

bist-sim: $(NETLIST)
	checks/bist_sim/run.sh $(NETLIST) $(CHECKS_BUILD)/bist $(BIST_JOBS) $(BIST_CASES)

bist-sim-bad: $(NETLIST)
	mkdir -p $(CHECKS_BUILD)
	python3 checks/bist_sim/break_macro.py $(NETLIST) $(BIST_BAD_WRAPPER) A_BIST_DIN 17 0 $(CHECKS_BUILD)/bist_bad.v
	! checks/bist_sim/run.sh $(CHECKS_BUILD)/bist_bad.v $(CHECKS_BUILD)/bist_bad 1 "clean +fault=none" \
	  > $(CHECKS_BUILD)/bist_bad.txt
	grep -q "FAIL BIST_FAIL bit $(BIST_BAD_INDEX) is 1, expected 0" $(CHECKS_BUILD)/bist_bad.txt
	test $$(grep -c "FAIL BIST_FAIL bit" $(CHECKS_BUILD)/bist_bad.txt) = 1
	! checks/bist_sim/run.sh $(NETLIST) $(CHECKS_BUILD)/bist_wrong 1 \
	  "wrong_macro +fault=stuck +macro=1 +address=300 +bit=17 +value=1 +expect=0004" > $(CHECKS_BUILD)/bist_wrong.txt
	grep -q "FAIL BIST_FAIL bit 1 is 1, expected 0" $(CHECKS_BUILD)/bist_wrong.txt
	grep -q "FAIL BIST_FAIL bit 2 is 0, expected 1" $(CHECKS_BUILD)/bist_wrong.txt
	grep -q "^BIST SIM FAIL 1 of 1 cases" $(CHECKS_BUILD)/bist_wrong.txt
