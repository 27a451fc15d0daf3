source flow/setup.tcl
read_stage 4_1_spares
source flow/report.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ROUTING RESOURCES
# Metal2 is kept emptiest because crowding it slows detailed routing most.
# Metal3 carries no cell pins and keeps 70% of its tracks. With 50% (runs
# R9 to R16) the global router overflowed by 34,647 on R16 and laid guides
# on Metal3 and Metal4 over the macros, which block both; the detailed
# router then crossed the macros' lower ends with upright Metal5 jogs, and
# its residue (731 Metal5 shorts on R16) lies there. With 70% on R16's
# placement (run R17) the overflow was 17,652 and the guides over the
# macros on a blocked layer fell from 96,725 to 57,939 um.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
# Congestion is allowed through so that the overflow is reported and the
# database kept. Each extra congestion iteration takes close to a minute on
# this block, so they are capped at 15.
# The 10% of nets with the worst slack (on placement estimates) go first
# when congestion is resolved. On R17 the nets of the worst paths got
# guides 2.6 to 3.4 times their half perimeter (u_mbist/_006_, a two-pin
# net, 6,624 um of guides across 1,929 um), and the detailed router
# followed them (6,389 um routed).
estimate_parasitics -placement
global_route -congestion_report_file $build/reports/5_1_groute_congestion.rpt \
  -congestion_iterations 15 -critical_nets_percentage 10 -allow_congestion -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing

# MACRO CLOCK ADVANCE
# The macros' delay cells were chosen on placement estimates; on global
# routes the ones whose clock came late are stepped down
# (flow/macro_advance.tcl), before any wire is laid in detail.
source flow/macro_advance.tcl
retune_macro_delays 1.15 0.55 $build/reports/5_1_groute_macro_clock.txt
report_stage 5_1_groute

# REPAIR
# No repair runs on global routes. On run R9 repair_design ended (477
# buffers) but the incremental route and legalization after it had not ended
# 85 minutes later, and on run R10, with incremental routing started first,
# repair_design itself was still at its first pass after 40 minutes, since
# every buffer it placed sent nets back to the router. Slew, setup and hold
# are repaired on the routed database by the ECO stage instead.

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
