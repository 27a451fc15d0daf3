# SECOND TUNING ROUND
# The first tuning stage (flow/tune.tcl) took R26E's cleanup database from
# 5 router violations, 2 antenna nets, setup -0.296 ns and 74 slew and 60
# capacitance misses to none, one, -0.077 ns and 4 and 4 (R30T), but its
# own repair and routing left a hold miss of -0.042 ns at the fast corner,
# and one scan-data net still broke an antenna rule after six diode rounds.
# This stage makes the same round once more on the first stage's database,
# which now touches only a few nets, and lays each net that still breaks an
# antenna rule above the layer it breaks (see hop_nets in
# flow/tune_lib.tcl), before and after its own diode rounds.
source flow/setup.tcl
read_stage 5_6_tune
source flow/report.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/extract.tcl
source flow/eco_guides.tcl
source flow/tune_lib.tcl

set route_iterations [expr {[info exists ::env(TUNE_ROUTE_ITERATIONS)] ? $::env(TUNE_ROUTE_ITERATIONS) : 30}]
set antenna_rounds [expr {[info exists ::env(TUNE_ANTENNA_ROUNDS)] ? $::env(TUNE_ANTENNA_ROUNDS) : 3}]
set box_passes [expr {[info exists ::env(TUNE_BOX_PASSES)] ? $::env(TUNE_BOX_PASSES) : 2}]
set tie_reach_um 40
set slew_margin 15
set cap_margin 15
set setup_margin 0.10
set hold_margin 0.05
set macro_slew_limit 0.52
set buffer_reach_um 50
set route_args [list -save_guide_updates -verbose 1 -droute_end_iter $route_iterations]

# CHECKS BEFORE
lassign [router_markers $build/reports/5_7_tune2_before_drc.rpt] router_before violation_nets
set antennas_before [check_antennas -report_file $build/reports/5_7_tune2_before_antennas.txt]
set antenna_before [antenna_layers $build/reports/5_7_tune2_before_antennas.txt]
puts "tune2: nets in router violations: $violation_nets"
puts "tune2: antenna nets: $antenna_before"
set cells_before [cell_state]

# TIMING BEFORE
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_6_tune_$corner.spef
}
set before [timing_figures]
dict set before "router violations" $router_before
dict set before "antenna nets" $antennas_before

# REPAIR, as in the first stage
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set ties_added [split_far_ties [dict keys $antenna_before] $tie_reach_um]
puts "tune2: $ties_added tie cells added"
buffer_long_nets $buffer_reach_um $macro_slew_limit

# LEGALIZATION: only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 3] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set repaired_at {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set repaired_at [$inst getName] [$inst getLocation]
  }
}
move_off_macros
legalize
set far 0
set farthest 0.0
dict for {name location} $repaired_at {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$distance > 50} {
    incr far
  }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "tune2: %d cells moved more than 50 um by legalization, %.1f um at most" $far $farthest]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

# INCREMENTAL GLOBAL ROUTE
set cells_after [cell_state]
set touched $violation_nets
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend touched {*}[lindex $state 4]
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend touched {*}[lindex $state 4] {*}[lindex [dict get $cells_before $name] 4]
  }
}
set touched [lsort -unique $touched]
set unwired 0
foreach name $touched {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "tune2: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, wires removed from $unwired nets"
set old_guides [snapshot_guides $touched]
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_7_tune2_congestion.rpt
restore_detoured_guides $touched $old_guides $cells_before
box_nets $violation_nets
hop_nets $antenna_before

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_7_tune2_drc.rpt {*}$route_args
set router_after [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  puts "tune2: nets left unrouted by the first route:"
  design_is_routed -verbose
}
set antennas_after [check_antennas -report_file $build/reports/5_7_tune2_antennas.txt]
set last_antennas $build/reports/5_7_tune2_antennas.txt

# ANTENNA ROUNDS
set rounds 0
unset_dont_use sg13g2_antennanp
for {set round 1} {$round <= $antenna_rounds && $antennas_after > 0} {incr round} {
  incr rounds
  puts "tune2: antenna round $round: $antennas_after nets"
  set streets [open_streets]
  global_route -start_incremental -allow_congestion
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  close_streets $streets
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/reports/5_7_tune2_antenna_drc_$round.rpt {*}$route_args
  set router_after [drt::detailed_route_num_drvs]
  set last_antennas $build/reports/5_7_tune2_antenna_$round.txt
  set antennas_after [check_antennas -report_file $last_antennas]
}

# LAST VIOLATIONS
# Nets in a router violation get box guides off the macros, and nets that
# still break an antenna rule are laid above the layer they break; the router
# runs again, at most TUNE_BOX_PASSES times.
set passes 0
for {set pass 1} {$pass <= $box_passes && ($router_after ne "0" || $antennas_after > 0)} {incr pass} {
  incr passes
  lassign [router_markers $build/reports/5_7_tune2_box_before_$pass.rpt] count names
  set hop [antenna_layers $last_antennas]
  puts "tune2: pass $pass: $count router violations on [llength $names] nets: $names; antenna nets: $hop"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  box_nets $names
  hop_nets $hop
  detailed_route -output_drc $build/reports/5_7_tune2_box_drc_$pass.rpt {*}$route_args
  set router_after [drt::detailed_route_num_drvs]
  set last_antennas $build/reports/5_7_tune2_box_antennas_$pass.txt
  set antennas_after [check_antennas -report_file $last_antennas]
}

global_connect
if {![design_is_routed]} {
  design_is_routed -verbose
  write_db $build/5_7_tune2_unrouted.odb
  error "unrouted nets left after the second tuning stage (database in 5_7_tune2_unrouted.odb)"
}
write_stage 5_7_tune2

# TIMING AFTER
extract_corners 5_7_tune2
report_stage 5_7_tune2
set after [timing_figures]
dict set after "router violations" $router_after
dict set after "antenna nets" $antennas_after

set summary [open $build/reports/5_7_tune2_summary.txt w]
set line [format "%-26s %16s %16s" "" before after]
puts $summary $line
puts $line
dict for {figure value} $before {
  set formatted {}
  foreach number [list $value [dict get $after $figure]] {
    if {[string is double $number] && ![string is integer $number]} {
      set number [format %.3f $number]
    }
    lappend formatted $number
  }
  set line [format "%-26s %16s %16s" $figure {*}$formatted]
  puts $summary $line
  puts $line
}
puts $summary "tie cells added $::tune_ties"
puts $summary "buffers added at long nets $::tune_buffers"
puts $summary "antenna rounds $rounds"
puts $summary "last passes $passes"
close $summary
