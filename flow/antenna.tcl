# ANTENNA STAGE
# Repairs antennas on the routed, repaired database of the ECO stage, in a
# stage of its own so that a failed round restarts here and not at the
# ECO's repairs. Rerouted long nets can break the rules again, so diode
# repair and detailed routing alternate for the stage's number of rounds.
source flow/setup.tcl
read_stage 5_3_eco
source flow/report.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
source flow/extract.tcl

set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 10}]
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
puts "antenna: $antenna_rounds rounds, $route_iterations router iterations each"
set route_args [list -save_guide_updates -verbose 1 -droute_end_iter $route_iterations]

# STREET REGIONS
# The diode placer legalizes its diodes before they can join a street's
# group, and the exclusive street regions then keep out every diode for a
# gate inside a street: on R10's ECO database 248 of 486 diodes found no
# site (DPL-0036). The street regions are taken away while diodes are
# placed and put back afterwards, with the diodes inside a street joining
# its group.
proc open_streets {} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    if {![string match street_* [$region getName]]} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set members {}
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
      $group removeInst $inst
    }
    lappend saved [list [$region getName] [$region getRegionType] $boxes [$group getName] $members]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $saved
}
proc close_streets {saved} {
  set block [ord::get_db_block]
  foreach entry $saved {
    lassign $entry name type boxes group_name members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $group_name]
    foreach member $members {
      $group addInst [$block findInst $member]
    }
  }
  join_street_groups
}

# ROUNDS
# The diodes' nets are routed globally inside an incremental session that
# lets congestion through. Without it the global router marks the guides
# it saves for them as congested while the block overflows, and the
# detailed router refuses them (DRT-0352, R10's ECO database).
set before [check_antennas -report_file $build/reports/5_4_antenna_before.txt]
set after $before
set rounds 0
unset_dont_use sg13g2_antennanp
for {set round 1} {$round <= $antenna_rounds && $after > 0} {incr round} {
  incr rounds
  puts "antenna round $round: $after nets"
  set streets [open_streets]
  global_route -start_incremental -allow_congestion
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  close_streets $streets
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/reports/5_4_antenna_drc_$round.rpt {*}$route_args
  set after [check_antennas -report_file $build/reports/5_4_antenna_$round.txt]
}
set router_after [expr {$rounds ? [drt::detailed_route_num_drvs] : "no round routed"}]
global_connect
if {![design_is_routed]} {
  error "unrouted nets left after the antenna rounds"
}
write_stage 5_4_antenna

# TIMING
extract_corners 5_4_antenna
report_stage 5_4_antenna
set summary [open $build/reports/5_4_antenna_summary.txt w]
puts $summary "antenna nets before $before after $after"
puts $summary "router violations after $router_after"
close $summary
puts "antenna nets: $before before, $after after; router violations after: $router_after"
