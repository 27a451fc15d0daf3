# POST-ROUTE ECO
.PHONY: eco

# The routed database is extracted in a session of its own (see
# flow/eco_extract.tcl). Router iterations and antenna rounds are stage
# settings and part of the stages' keys.
ECO_ROUTE_ITERATIONS ?= 10
ECO_ANTENNA_ROUNDS ?= 3
ECO_CLEANUP_ITERATIONS ?= 30
TUNE_ROUTE_ITERATIONS ?= 30
TUNE_ANTENNA_ROUNDS ?= 3
TUNE_BOX_PASSES ?= 2
# Old cells within this reach (um) of a new or resized cell may move in the
# first tuning stage's legalization. With 15 um (R26T', stopped) the stage
# moved 981 old cells, laid 5,719 nets again and was still at 53 router
# violations after its first route; with 0.001 um, which frees only cells at
# a new cell's own origin (5 on R30T), it laid 4,388 and ended that route
# with none.
TUNE_UNLOCK_UM ?= 0.001

.PHONY: antenna cleanup tune tune2

eco: route
	$(STAGE) $(FLOW_BUILD)/5_3_eco_extract.sha256 $(FLOW_BUILD)/5_3_eco_before_slow.spef \
	  $(FLOW_BUILD)/5_2_route.sha256 flow/setup.tcl flow/layer_rc.tcl flow/eco_extract.tcl flow/extract.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_3_eco_extract.log flow/eco_extract.tcl
	$(STAGE) $(FLOW_BUILD)/5_3_eco.sha256 $(FLOW_BUILD)/5_3_eco.odb \
	  $(FLOW_BUILD)/5_3_eco_extract.sha256 flow/setup.tcl flow/layer_rc.tcl flow/eco.tcl flow/eco_guides.tcl flow/extract.tcl flow/report.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_3_eco.log flow/eco.tcl

antenna: eco
	$(STAGE) $(FLOW_BUILD)/5_4_antenna.sha256 $(FLOW_BUILD)/5_4_antenna.odb \
	  $(FLOW_BUILD)/5_3_eco.sha256 flow/setup.tcl flow/layer_rc.tcl flow/antenna.tcl flow/extract.tcl flow/report.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_4_antenna.log flow/antenna.tcl

cleanup: antenna
	$(STAGE) $(FLOW_BUILD)/5_5_cleanup.sha256 $(FLOW_BUILD)/5_5_cleanup.odb \
	  $(FLOW_BUILD)/5_4_antenna.sha256 flow/setup.tcl flow/layer_rc.tcl flow/cleanup.tcl flow/extract.tcl flow/report.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  ECO_CLEANUP_ITERATIONS=$(ECO_CLEANUP_ITERATIONS) \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_5_cleanup.log flow/cleanup.tcl

# One more, smaller repair round on the cleanup stage's routed database
# (see flow/tune.tcl).
tune: cleanup
	$(STAGE) $(FLOW_BUILD)/5_6_tune.sha256 $(FLOW_BUILD)/5_6_tune.odb \
	  $(FLOW_BUILD)/5_5_cleanup.sha256 flow/setup.tcl flow/layer_rc.tcl flow/tune.tcl flow/eco_guides.tcl flow/extract.tcl flow/report.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  TUNE_ROUTE_ITERATIONS=$(TUNE_ROUTE_ITERATIONS) TUNE_ANTENNA_ROUNDS=$(TUNE_ANTENNA_ROUNDS) TUNE_BOX_PASSES=$(TUNE_BOX_PASSES) TUNE_UNLOCK_UM=$(TUNE_UNLOCK_UM) \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_6_tune.log flow/tune.tcl

# FINAL STAGE AND GDS
.PHONY: final gds density-check density-check-bad stream-check-bad

GDS_TOP := bixbyite_wfs
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
STREAM_TECH := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map

# The same round once more on the first tuning stage's database, with nets
# that still break an antenna rule laid above the layer they break (see
# flow/tune2.tcl).
tune2: tune
	$(STAGE) $(FLOW_BUILD)/5_7_tune2.sha256 $(FLOW_BUILD)/5_7_tune2.odb \
	  $(FLOW_BUILD)/5_6_tune.sha256 flow/setup.tcl flow/layer_rc.tcl flow/tune2.tcl flow/tune_lib.tcl flow/eco_guides.tcl flow/extract.tcl flow/report.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  TUNE_ROUTE_ITERATIONS=$(TUNE_ROUTE_ITERATIONS) TUNE_ANTENNA_ROUNDS=$(TUNE_ANTENNA_ROUNDS) TUNE_BOX_PASSES=$(TUNE_BOX_PASSES) \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_7_tune2.log flow/tune2.tcl

# Rule-based repairs of the misses that the tuning rounds leave, and nets
# named for routing again (see flow/mend.tcl).
.PHONY: mend

mend: tune2
	$(STAGE) $(FLOW_BUILD)/5_8_mend.sha256 $(FLOW_BUILD)/5_8_mend.odb \
	  $(FLOW_BUILD)/5_7_tune2.sha256 flow/setup.tcl flow/layer_rc.tcl flow/mend.tcl flow/tune_lib.tcl flow/eco_guides.tcl flow/extract.tcl flow/report.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  TUNE_ROUTE_ITERATIONS=$(TUNE_ROUTE_ITERATIONS) TUNE_ANTENNA_ROUNDS=$(TUNE_ANTENNA_ROUNDS) TUNE_BOX_PASSES=$(TUNE_BOX_PASSES) \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/5_8_mend.log flow/mend.tcl

final: mend
	$(STAGE) $(FLOW_BUILD)/6_final.sha256 $(FLOW_BUILD)/6_final.v \
	  $(FLOW_BUILD)/5_8_mend.sha256 flow/setup.tcl flow/layer_rc.tcl flow/final.tcl $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" ROUTED_STAGE=5_8_mend \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/6_final.log flow/final.tcl

# stream(DEF, LEF files, GDS files, output)
stream = klayout -zz -r flow/stream.py -rd def_file=$(1) -rd top=$(GDS_TOP) -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
  -rd lefs="$(2)" -rd gds_files="$(3)" -rd out=$(4)

gds: final
	$(STAGE) $(FLOW_BUILD)/6_stream.sha256 $(FLOW_BUILD)/6_final_streamed.gds \
	  $(FLOW_BUILD)/6_final.sha256 flow/stream.py $(STREAM_TECH) $(STREAM_LEFS) $(STREAM_GDS) -- \
	  $(call stream,$(FLOW_BUILD)/6_final.def,$(STREAM_LEFS),$(STREAM_GDS),$(FLOW_BUILD)/6_final_streamed.gds)
	$(STAGE) $(FLOW_BUILD)/6_fill.sha256 $(FLOW_BUILD)/6_final.gds \
	  $(FLOW_BUILD)/6_stream.sha256 flow/fill.py -- \
	  klayout -zz -r flow/fill.py -rd gds=$(FLOW_BUILD)/6_final_streamed.gds -rd top=$(GDS_TOP) \
	  -rd out=$(FLOW_BUILD)/6_final.gds

# STREAM CHECK
# Passes only when the stream fails, once without the technology LEF (its
# vias are lost) and once without the SRAM layouts (cells left empty).
stream-check-bad: final
	rm -f $(FLOW_BUILD)/bad_stream.gds
	! $(call stream,$(FLOW_BUILD)/6_final.def,$(filter-out %_tech.lef,$(STREAM_LEFS)),$(STREAM_GDS),$(FLOW_BUILD)/bad_stream.gds) \
	  > $(FLOW_BUILD)/reports/bad_stream_vias.txt 2>&1
	grep -q "^stream: ERROR via .* in the DEF, 0 in the GDS" $(FLOW_BUILD)/reports/bad_stream_vias.txt
	! $(call stream,$(FLOW_BUILD)/6_final.def,$(STREAM_LEFS),$(filter %stdcell.gds,$(STREAM_GDS)),$(FLOW_BUILD)/bad_stream.gds) \
	  > $(FLOW_BUILD)/reports/bad_stream_cells.txt 2>&1
	grep -q "^stream: ERROR cell RM_IHPSG13_1P_512x64_c2_bm_bist has no layout" $(FLOW_BUILD)/reports/bad_stream_cells.txt
	test ! -e $(FLOW_BUILD)/bad_stream.gds

# DENSITY CHECK
# The kit's density deck, run in place, fails on every marker but TM2.c, the
# global TopMetal2 minimum. The block draws nothing above TopMetal1 and the
# chip's TopMetal2 straps run over it, so only the chip can meet that minimum.
# The marker is printed on every run and not counted.
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DENSITY_CHIP_LEVEL := TM2.c

export DENSITY_MARKERS
define DENSITY_MARKERS
import collections, sys, xml.etree.ElementTree as tree
report, log, chip_level = sys.argv[1], sys.argv[2], sys.argv[3].split()
text = open(log).read()
if "Density Report" not in text:
    sys.exit(f"no density report in {log}")
for line in text.splitlines():
    if "Density %" in line:
        print(line.split(" : ", 1)[1])
items = tree.parse(report).getroot().find("items")
markers = collections.Counter(item.findtext("category").strip("'") for item in (items if items is not None else []))
for rule, count in sorted(markers.items()):
    print(f"{rule} {count}" + ("  (chip level, not counted)" if rule in chip_level else ""))
failed = sorted(set(markers) - set(chip_level))
print("DENSITY CHECK FAILED" if failed else "DENSITY CHECK PASSED")
sys.exit(1 if failed else 0)
endef

# density_rules(GDS, report name)
# The deck takes its paths from its own folder, so they are given absolute.
density_rules = rm -f $(abspath $(FLOW_BUILD))/reports/$(2).lyrdb && \
  klayout -b -r $(KIT_RULES)/density.drc -rd input=$(abspath $(1)) -rd topcell=$(GDS_TOP) -rd threads=4 \
    -rd report=$(abspath $(FLOW_BUILD))/reports/$(2).lyrdb -rd log=$(abspath $(FLOW_BUILD))/logs/$(2).log > /dev/null && \
  python3 -c "$$DENSITY_MARKERS" $(abspath $(FLOW_BUILD))/reports/$(2).lyrdb $(abspath $(FLOW_BUILD))/logs/$(2).log "$(DENSITY_CHIP_LEVEL)"

density-check: gds
	$(call density_rules,$(FLOW_BUILD)/6_final.gds,6_density)

# Passes only when the check fails on the streamed GDS before fill.
# The broken input is the GDS before fill: it must fail on the active fill
# and on the global Metal2 minimum (R31M: 16.78% against 35%). TopMetal1
# without fill is above its minimum since the macro straps (R31M: 33.60%).
density-check-bad: gds
	! { $(call density_rules,$(FLOW_BUILD)/6_final_streamed.gds,bad_density); } > $(FLOW_BUILD)/reports/bad_density.txt
	grep -q "^AFil.g 1" $(FLOW_BUILD)/reports/bad_density.txt
	grep -q "^M2.j 1" $(FLOW_BUILD)/reports/bad_density.txt
	grep -q "^DENSITY CHECK FAILED" $(FLOW_BUILD)/reports/bad_density.txt

# NET NAME ECO
# Sign-off reads this database with -D stage=6_1_names; its GDS is the final
# stage's, since only net names change.
.PHONY: eco-names

eco-names: final
	$(STAGE) $(FLOW_BUILD)/6_1_names.sha256 $(FLOW_BUILD)/6_1_names.odb \
	  $(FLOW_BUILD)/6_final.sha256 flow/setup.tcl flow/layer_rc.tcl flow/eco_names.tcl -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/6_1_names.log flow/eco_names.tcl

# ROUTED LAYOUT PICTURE
# The streamed GDS before fill, in the kit's layer colours, for the README.
.PHONY: picture-routed
picture-routed: gds
	klayout -zz -r flow/picture_gds.py -rd gds=$(FLOW_BUILD)/6_final_streamed.gds \
	  -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=doc/layout_routed.png -rd width=800
