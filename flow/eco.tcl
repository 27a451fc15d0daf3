source flow/setup.tcl
read_stage 5_2_route
source flow/report.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

source flow/extract.tcl
source flow/eco_guides.tcl

# ROUTER SETTINGS
# The stage's own number unless make passes another: at most ten router
# iterations, so that a layout whose routing has not converged still ends
# with a database whose violations can be read. Antennas are repaired by the
# next stage (flow/antenna.tcl).
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 10}]
puts "eco: $route_iterations router iterations"

# FIGURES
proc timing_figures {} {
  set figures {}
  foreach scene {slow fast} {
    dict set figures "$scene setup WNS (ns)" [sta::worst_slack -scene $scene -max]
    dict set figures "$scene setup TNS (ns)" [sta::total_negative_slack -scene $scene -max]
    dict set figures "$scene hold WNS (ns)" [sta::worst_slack -scene $scene -min]
    dict set figures "$scene hold TNS (ns)" [sta::total_negative_slack -scene $scene -min]
  }
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  return $figures
}

# Location, master and signal nets of every cell, to find the nets that a
# repair touched.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
                                      [[$inst getMaster] getName] $nets]
  }
  return $state
}

# TIMING BEFORE
# Nets that the repair changes are estimated from placement, and every other
# net keeps its extracted parasitics. Without an estimate the resizer falls
# back to wire-load models, leaves changed nets on their old parasitics and
# cannot rebuffer (RSZ-0075).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco_before_$corner.spef
}
report_stage 5_3_eco_before
set before [timing_figures]

# The router's report keeps at most 10,000 markers of each type, so a type
# that reaches it gives a lower bound only.
drt::check_drc -output_file $build/reports/5_3_eco_before_drc.rpt
set markers {}
set report [open $build/reports/5_3_eco_before_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    dict incr markers $type
  }
}
close $report
set router_before [tcl::mathop::+ 0 {*}[dict values $markers]]
foreach count [dict values $markers] {
  if {$count >= 10000} {
    set router_before "at least $router_before"
    break
  }
}
dict set before "router violations" $router_before
dict set before "antenna nets" [check_antennas -report_file $build/reports/5_3_eco_before_antennas.txt]

# REPAIR
# Test controls are left free, as in the tree and global route stages, so
# that shift paths get hold repair too. Setup repair removes no buffers,
# because removing one merges two nets and the incremental global router,
# which holds no global routes for nets that are already routed in detail,
# stops on the merge (GRT-0703).
set cells_before [cell_state]
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Cells that were placed before the repair and kept their master are locked,
# so that only new and resized cells move and the routing of the rest stays.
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
puts "eco: [llength $locked] cells locked for legalization"
set repaired_at {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set repaired_at [$inst getName] [$inst getLocation]
  }
}
move_off_macros
legalize
# How far legalization took the repaired cells from where the repair put
# them; a buffer far from its pin undoes its repair.
set far 0
set farthest 0.0
dict for {name location} $repaired_at {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 50} {
    incr far
  }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco: %d repaired cells moved more than 50 um by legalization, %.1f um at most" $far $farthest]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

# INCREMENTAL GLOBAL ROUTE
# Every net of a cell that is new, removed, moved, resized or connected
# anew loses its wire, so that the router lays it again from its new guide.
# Congestion is let through in both incremental calls, because the global
# router otherwise rips up the wires of every net in a congested tile and
# routes them again, which had not ended after 46 minutes on run R1.
set cells_after [cell_state]
set touched {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend touched {*}[lindex $state 4]
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend touched {*}[lindex $state 4] {*}[lindex [dict get $cells_before $name] 4]
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend touched {*}[lindex $state 4]
  }
}
set unwired 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, wires removed from $unwired nets"
set old_guides [snapshot_guides [lsort -unique $touched]]
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_3_eco_congestion.rpt
restore_detoured_guides [lsort -unique $touched] $old_guides $cells_before

# DETAILED ROUTE
set route_args [list -save_guide_updates -verbose 1 -droute_end_iter $route_iterations]
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt {*}$route_args

set router_after [drt::detailed_route_num_drvs]
set antennas_after [check_antennas -report_file $build/reports/5_3_eco_antennas.txt]
global_connect

if {![design_is_routed]} {
  error "unrouted nets left after the ECO"
}
write_stage 5_3_eco

# TIMING AFTER
extract_corners 5_3_eco
report_stage 5_3_eco
set after [timing_figures]
dict set after "router violations" $router_after
dict set after "antenna nets" $antennas_after

set summary [open $build/reports/5_3_eco_summary.txt w]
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
close $summary
