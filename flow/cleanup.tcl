# ROUTER CLEANUP STAGE
# The ECO and antenna stages stop the detailed router after ten iterations
# (ECO_ROUTE_ITERATIONS), so that a layout that does not converge still ends
# with a database whose violations can be read. The router's later
# iterations, which rip up more and weigh fixed shapes higher, are never
# reached there. This stage takes the antenna stage's database and, when
# the router's own check finds violations, routes again for the stage's
# number of iterations (ECO_CLEANUP_ITERATIONS). A routed database without
# violations is written unchanged.
source flow/setup.tcl
read_stage 5_4_antenna
source flow/report.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/extract.tcl

set cleanup_iterations [expr {[info exists ::env(ECO_CLEANUP_ITERATIONS)] ? $::env(ECO_CLEANUP_ITERATIONS) : 30}]

# The router's report keeps at most 10,000 markers of each type, so a type
# that reaches it gives a lower bound only; that is written as such.
proc router_markers {file} {
  drt::check_drc -output_file $file
  set markers {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      dict incr markers $type
    }
  }
  close $report
  set total [tcl::mathop::+ 0 {*}[dict values $markers]]
  foreach count [dict values $markers] {
    if {$count >= 10000} {
      return "at least $total"
    }
  }
  return $total
}

set before [router_markers $build/reports/5_5_cleanup_before_drc.rpt]
set antennas_before [check_antennas -report_file $build/reports/5_5_cleanup_before_antennas.txt]
puts "cleanup: $before router violations, $antennas_before antenna nets before"
if {$before ne "0"} {
  detailed_route -output_drc $build/reports/5_5_cleanup_drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter $cleanup_iterations
  set after [drt::detailed_route_num_drvs]
} else {
  set after "0 (not routed again)"
}
set antennas_after [check_antennas -report_file $build/reports/5_5_cleanup_antennas.txt]
global_connect
if {![design_is_routed]} {
  error "unrouted nets left after the cleanup"
}
write_stage 5_5_cleanup

extract_corners 5_5_cleanup
report_stage 5_5_cleanup
set summary [open $build/reports/5_5_cleanup_summary.txt w]
puts $summary "router iterations $cleanup_iterations"
puts $summary "router violations before $before after $after"
puts $summary "antenna nets before $antennas_before after $antennas_after"
close $summary
puts "cleanup: router violations $before before, $after after; antenna nets $antennas_before before, $antennas_after after"
