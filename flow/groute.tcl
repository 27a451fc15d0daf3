source flow/setup.tcl
read_stage 4_1_spares
source flow/report.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ROUTING RESOURCES
# Metal2 is kept emptiest because crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
# Congestion is allowed through so that the overflow is reported and the
# database kept. Each extra congestion iteration takes close to a minute on
# this block, so they are capped at 15.
global_route -congestion_report_file $build/reports/5_1_groute_congestion.rpt \
  -congestion_iterations 15 -allow_congestion -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage 5_1_groute

# REPAIR ON GLOBAL ROUTES
# Setup read 6.7 ns worse on global routes than after the clock tree on run
# R6, on long wires that placement parasitics had not shown (the BIST read
# reductions, dec_hlift's control fanout), so slew, setup and hold are
# repaired again on the routes. Each step is legalized and only the nets it
# moved are routed again. Test controls are left free, as in the tree stage.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_1_groute_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_passes 20
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_1_groute_congestion_repair.rpt
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage 5_1_groute_repaired

# ANTENNAS
# Antennas are repaired after detailed routing. A repair round here rerouted
# 6,122 nets on the congested grid and had not ended after 30 minutes.
check_placement
global_connect
check_antennas -report_file $build/reports/5_1_groute_antennas.txt
write_stage 5_1_groute

# TIMING BY MODE
estimate_parasitics -global_routing
set report [open $build/reports/5_1_groute_modes.txt w]
foreach mode {func scan_shift mbist} {
  read_sdc constraints/$mode.sdc
  foreach scene {slow fast} {
    puts $report [format "%-10s %-4s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $mode $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  }
}
close $report
