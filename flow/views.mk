# HAND-OFF VIEWS
VIEWS := $(FLOW_BUILD)/views
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/6_final.gds
VIEWS_TAPS ?= $(FLOW_BUILD)/reports/2_power_taps.txt
VIEWS_STAGE ?= gds
VIEWS_THREADS ?= 4
VIEWS_RUN = env FLOW_BUILD=$(FLOW_BUILD) VIEWS_DB=$(VIEWS_DB) VIEWS_TAPS=$(VIEWS_TAPS) \
  openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_MODES := func scan_shift mbist
VIEWS_CORNERS := slow fast $(if $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib),typical)

# The platform's RC rules are the kit's nominal set, fitted to a reference
# extractor, and the kit has no fitted minimum or maximum. So the slow and
# fast corners scale the nominal extraction by the median spread of the
# kit's open-source maximum and minimum rule sets about their own nominal
# set. Factors: resistance, coupling capacitance, capacitance to ground.
RC_SCALE_slow := 1.17 1.11 1.15
RC_SCALE_fast := 0.83 0.90 0.86
RC_SCALE_typical := 1.0 1.0 1.0

VIEW_FILES := $(VIEWS)/bixbyite_wfs.gds $(VIEWS)/bixbyite_wfs.lef $(VIEWS)/bixbyite_wfs.v $(VIEWS)/bixbyite_wfs_pins.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bixbyite_wfs_$(corner).spef $(VIEWS)/bixbyite_wfs_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/bixbyite_wfs_$(mode).sdc)

.PHONY: views check-views check-views-bad scan-enable-report

# The flow stage comes first, so that the database and the filled GDS are
# current (VIEWS_STAGE= takes them as they are).
views: $(VIEWS_STAGE) .WAIT $(VIEW_FILES)

$(VIEWS)/bixbyite_wfs.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

# A view that fails half written is removed, so that make never takes it
# for done.
ABSTRACT_FILES := $(VIEWS)/bixbyite_wfs.lef $(VIEWS)/bixbyite_wfs.v $(VIEWS)/bixbyite_wfs_pins.txt

$(ABSTRACT_FILES) &: $(VIEWS_DB) $(VIEWS_TAPS) flow/pin_order.txt flow/views.tcl flow/views_abstract.tcl
	mkdir -p $(VIEWS)/logs
	$(VIEWS_RUN) -log $(VIEWS)/logs/abstract.log flow/views_abstract.tcl || { rm -f $(ABSTRACT_FILES); exit 1; }

$(VIEWS)/bixbyite_wfs_%.spef: $(VIEWS_DB) flow/views.mk flow/views.tcl flow/views_spef.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_CORNER=$* VIEWS_RC_SCALE="$(RC_SCALE_$*)" \
	  $(VIEWS_RUN) -log $(VIEWS)/logs/spef_$*.log flow/views_spef.tcl || { rm -f $@; exit 1; }

$(VIEWS)/bixbyite_wfs_%.lib: $(VIEWS)/bixbyite_wfs_%.spef $(VIEWS_DB) $(SDC_FILES) flow/views.tcl flow/views_liberty.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_CORNER=$* $(VIEWS_RUN) -log $(VIEWS)/logs/liberty_$*.log flow/views_liberty.tcl || { rm -f $@; exit 1; }

$(VIEWS)/bixbyite_wfs_%.sdc: $(VIEWS)/bixbyite_wfs_slow.spef $(VIEWS)/bixbyite_wfs_fast.spef $(VIEWS_DB) \
                             $(SDC_FILES) flow/views.tcl flow/views_sdc.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_MODE=$* $(VIEWS_RUN) -log $(VIEWS)/logs/sdc_$*.log flow/views_sdc.tcl || { rm -f $@; exit 1; }

# SCAN ENABLE IN SHIFT
# The insertion delay of scan_en and the settle time that a tester must
# allow, at each corner, for the integration notes.
scan-enable-report: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/scan_enable_$(corner).txt)

$(VIEWS)/scan_enable_%.txt: $(VIEWS)/bixbyite_wfs_%.spef $(VIEWS_DB) $(SDC_FILES) flow/views.tcl flow/views_scan_enable.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_CORNER=$* SCAN_ENABLE_REPORT=$@ $(VIEWS_RUN) -log $(VIEWS)/logs/scan_enable_$*.log flow/views_scan_enable.tcl \
	  || { rm -f $@; exit 1; }

# VIEWS CHECK
# Every view is compared with the database it came from: outline, pins and
# taps from a dump of the database, and a few Liberty arcs at each corner
# against the block's own timing there (the view's SPEF, func.sdc as the
# model reads it). check-views-bad passes only when the check fails on a
# copy of the views with faults put in, for every fault.
VIEWS_REFERENCE := $(FLOW_BUILD)/views_reference
VIEWS_ARCS := in_tready:core_clk out_tvalid:core_clk wr_wvalid:core_clk rd_arvalid:core_clk reg_ack:reg_clk \
  in_tvalid:core_clk wr_wready:core_clk rd_rvalid:core_clk reg_req:reg_clk
VIEWS_CHECK = python3 checks/check_views.py --rtl rtl/bixbyite_wfs.sv --top bixbyite_wfs \
  --facts $(VIEWS_REFERENCE)/facts.txt --timing $(VIEWS_REFERENCE) --taps $(VIEWS_TAPS) \
  --pin-order flow/pin_order.txt --constraints constraints \
  --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --untimed test_mode scan_en
VIEWS_BAD := $(FLOW_BUILD)/views_bad

$(VIEWS_REFERENCE)/facts.txt: $(VIEWS_DB) checks/views_facts.tcl
	mkdir -p $(VIEWS_REFERENCE)
	VIEWS_DB=$(VIEWS_DB) FACTS=$@ openroad -exit -no_init checks/views_facts.tcl > $(VIEWS_REFERENCE)/facts.log 2>&1 || \
	  { tail -5 $(VIEWS_REFERENCE)/facts.log; rm -f $@; exit 1; }

$(VIEWS_REFERENCE)/timing_%.txt: $(VIEWS)/bixbyite_wfs_%.spef $(VIEWS_DB) $(SDC_FILES) checks/views_timing.tcl
	mkdir -p $(VIEWS_REFERENCE)
	VIEWS_CORNER=$* VIEWS_ARCS="$(VIEWS_ARCS)" TIMING=$@ $(VIEWS_RUN) checks/views_timing.tcl \
	  > $(VIEWS_REFERENCE)/timing_$*.log 2>&1 || { tail -5 $(VIEWS_REFERENCE)/timing_$*.log; rm -f $@; exit 1; }

VIEWS_FACTS := $(VIEWS_REFERENCE)/facts.txt $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REFERENCE)/timing_$(corner).txt)

check-views: views .WAIT $(VIEWS_FACTS)
	$(VIEWS_CHECK) --views $(VIEWS)

# Faults: a pin missing, a pin moved, a supply pin missing, Metal5 left open
# in a strip, two pins swapped in the pin order file, a port renamed and one
# clock-to-output arc near zero at small loads in the fast Liberty, an empty SPEF, a
# missing SDC and a GDS without fill.
check-views-bad: views .WAIT $(VIEWS_FACTS)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	ln -s $(abspath $(VIEW_FILES)) $(VIEWS_BAD)/
	rm $(VIEWS_BAD)/bixbyite_wfs.lef $(VIEWS_BAD)/bixbyite_wfs_fast.lib $(VIEWS_BAD)/bixbyite_wfs_slow.spef \
	  $(VIEWS_BAD)/bixbyite_wfs_mbist.sdc $(VIEWS_BAD)/bixbyite_wfs_pins.txt $(VIEWS_BAD)/bixbyite_wfs.gds
	sed -e '/^  PIN in_tdata\[0\]$$/,/^  END in_tdata\[0\]$$/d' -e '/^  PIN VSS$$/,/^  END VSS$$/d' \
	  -e '/^  PIN out_tvalid$$/,/^  END out_tvalid$$/s/RECT \([0-9.]*\) /RECT 1\1 /' \
	  -e '/^    LAYER Metal5 ;$$/{n;s/RECT 0.000 0.000 /RECT 10.080 0.000 /}' \
	  $(VIEWS)/bixbyite_wfs.lef > $(VIEWS_BAD)/bixbyite_wfs.lef
	sed -e 's/^in_tdata\[1\] /in_tdata[X] /; s/^in_tdata\[2\] /in_tdata[1] /; s/^in_tdata\[X\] /in_tdata[2] /' \
	  $(VIEWS)/bixbyite_wfs_pins.txt > $(VIEWS_BAD)/bixbyite_wfs_pins.txt
	sed -e 's/pin("wr_bvalid")/pin("wr_bvalid_open")/' \
	  -e '/pin("out_tvalid")/,/cell_fall/s/values("[0-9.]*,/values("0.00100,/' \
	  $(VIEWS)/bixbyite_wfs_fast.lib > $(VIEWS_BAD)/bixbyite_wfs_fast.lib
	touch $(VIEWS_BAD)/bixbyite_wfs_slow.spef
	python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  [layout.clear_layer(index) for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]; \
	  layout.write(sys.argv[2])" $(VIEWS)/bixbyite_wfs.gds $(VIEWS_BAD)/bixbyite_wfs.gds
	! $(VIEWS_CHECK) --views $(VIEWS_BAD) > $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs.lef lacks pin in_tdata\[0\]$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs.lef pin out_tvalid is at " $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs.lef lacks supply pin VSS$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs.lef does not obstruct Metal5 over the whole outline" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs_pins.txt departs from the pin order file at line 3 " $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs_fast.lib lacks port wr_bvalid$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs_fast.lib out_tvalid rising_edge rise is " $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs_slow.spef is empty$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs_mbist.sdc is missing$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs.gds has no fill on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1$$" $(VIEWS_BAD)/report.txt
	grep -q "^VIEWS CHECK FAILED" $(VIEWS_BAD)/report.txt
