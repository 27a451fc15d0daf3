source flow/views.tcl
set corner $::env(VIEWS_CORNER)
read_corner_libs $corner
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
read_spef $views/${design}_$corner.spef
set_propagated_clock [all_clocks]

# SCAN ENABLE PATHS IN SHIFT
# Setup is the constraints' bound of one shift period from the port, and hold
# is against each endpoint's own chain clock. The insertion delay is the
# arrival at the pin less the port's input delay. The settle time is the
# shift period less the budget and the worst setup slack: the tester must
# change scan_en at least that long before the next chain clock edge.
proc ns {value} {
  return [expr {$value * 1e9}]
}

set period [get_property [get_clocks core_clk] period]
set budget $::core_scan_budget
set out [open $::env(SCAN_ENABLE_REPORT) w]
foreach side {max min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    error "no $side path from scan_en at $corner"
  }
  set longest 0.0
  set shortest 1e9
  set worst 1e9
  set worst_pin ""
  foreach end $ends {
    set start [ns [[[$end path] start_path] arrival]]
    set insertion [expr {[ns [$end data_arrival_time]] - $start}]
    set longest [expr {max($longest, $insertion)}]
    set shortest [expr {min($shortest, $insertion)}]
    set slack [ns [$end slack]]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name [[$end vertex] pin]]
    }
  }
  puts $out [format "%-7s %-3s endpoints %6d insertion %7.3f to %7.3f ns worst slack %7.3f ns at %s" \
    $corner $side [llength $ends] $shortest $longest $worst $worst_pin]
  if {$side eq "max"} {
    puts $out [format "%-7s settle time %7.3f ns (period %.1f ns, budget %.1f ns)" $corner \
      [expr {$period - $budget - $worst}] $period $budget]
  }
}
close $out
