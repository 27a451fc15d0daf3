# HAND-OFF VIEWS
VIEWS := $(FLOW_BUILD)/views
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_STAGE ?= final
VIEWS_THREADS ?= 4
VIEWS_RUN = env FLOW_BUILD=$(FLOW_BUILD) VIEWS_DB=$(VIEWS_DB) openroad -exit -no_init -threads $(VIEWS_THREADS)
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

VIEW_FILES := $(VIEWS)/bixbyite_wfs.lef $(VIEWS)/bixbyite_wfs.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bixbyite_wfs_$(corner).spef $(VIEWS)/bixbyite_wfs_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/bixbyite_wfs_$(mode).sdc)

.PHONY: views check-views check-views-bad

views: $(VIEWS_STAGE) .WAIT $(VIEW_FILES)

# A view that fails half written is removed, so that make never takes it
# for done.
$(VIEWS)/bixbyite_wfs.lef $(VIEWS)/bixbyite_wfs.v &: $(VIEWS_DB) flow/views.tcl flow/views_abstract.tcl
	mkdir -p $(VIEWS)/logs
	$(VIEWS_RUN) -log $(VIEWS)/logs/abstract.log flow/views_abstract.tcl || \
	  { rm -f $(VIEWS)/bixbyite_wfs.lef $(VIEWS)/bixbyite_wfs.v; exit 1; }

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

# VIEWS CHECK
# check-views-bad passes only when the check fails on a copy of the views
# with faults put in, for every fault.
VIEWS_CHECK = python3 checks/check_views.py --rtl rtl/bixbyite_wfs.sv --top bixbyite_wfs \
  --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --obstructed Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEWS_BAD := $(FLOW_BUILD)/views_bad

check-views: views
	$(VIEWS_CHECK) --views $(VIEWS)

check-views-bad: views
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	ln -s $(abspath $(VIEW_FILES)) $(VIEWS_BAD)/
	rm $(VIEWS_BAD)/bixbyite_wfs.lef $(VIEWS_BAD)/bixbyite_wfs_fast.lib $(VIEWS_BAD)/bixbyite_wfs_slow.spef \
	  $(VIEWS_BAD)/bixbyite_wfs_mbist.sdc
	sed -e '/^  PIN in_tdata\[0\]$$/,/^  END in_tdata\[0\]$$/d' -e '/^  PIN VSS$$/,/^  END VSS$$/d' \
	  -e '/^    LAYER Metal5 ;$$/{n;s/RECT  0 0 /RECT  10.08 0 /}' \
	  $(VIEWS)/bixbyite_wfs.lef > $(VIEWS_BAD)/bixbyite_wfs.lef
	sed -e 's/pin("wr_bvalid")/pin("wr_bvalid_open")/' $(VIEWS)/bixbyite_wfs_fast.lib > $(VIEWS_BAD)/bixbyite_wfs_fast.lib
	touch $(VIEWS_BAD)/bixbyite_wfs_slow.spef
	! $(VIEWS_CHECK) --views $(VIEWS_BAD) > $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs.lef lacks pin in_tdata\[0\]$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs.lef lacks supply pin VSS$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs.lef does not obstruct Metal5 over the whole outline$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs_fast.lib lacks port wr_bvalid$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs_slow.spef is empty$$" $(VIEWS_BAD)/report.txt
	grep -q "^FAIL bixbyite_wfs_mbist.sdc is missing$$" $(VIEWS_BAD)/report.txt
	grep -q "^VIEWS CHECK FAILED" $(VIEWS_BAD)/report.txt
