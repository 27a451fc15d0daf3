# POST-CLEANUP TUNING STAGE
# The ECO stage repairs timing and electrical rules on estimates of the nets
# it touches; its router, the antenna rounds and the cleanup stage then lay
# those nets again, and some repairs do not survive (run R26E: setup
# -0.785 ns after the ECO against +0.057 ns on the repair's own estimate,
# 67 slew and 60 capacitance misses, 2 antenna nets and 5 router
# violations left after the cleanup stage). This stage takes the cleanup
# stage's routed database with its extracted parasitics and makes one more,
# smaller round:
# - tie nets that break an antenna rule get a tie cell of their own beside
#   each load that lies far from the net's tie cell (flow/ties.tcl groups
#   loads by 20 um columns, so one tie net can run the height of a street);
# - slew, capacitance, setup and hold are repaired with margins, the slew
#   and capacitance margins covering the typical corner, which the flow
#   does not load;
# - cells that stood within reach of a new or resized cell may move in
#   legalization, so that a repair buffer finds room beside its pin in a
#   full street instead of at the street's foot;
# - every net of a changed cell and every net of a remaining router
#   violation loses its wire and is laid again from an incremental global
#   route;
# - the detailed router runs up to TUNE_ROUTE_ITERATIONS iterations, and
#   antenna rounds follow as in the antenna stage.
source flow/setup.tcl
read_stage 5_5_cleanup
source flow/report.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/extract.tcl
source flow/eco_guides.tcl

set route_iterations [expr {[info exists ::env(TUNE_ROUTE_ITERATIONS)] ? $::env(TUNE_ROUTE_ITERATIONS) : 30}]
set antenna_rounds [expr {[info exists ::env(TUNE_ANTENNA_ROUNDS)] ? $::env(TUNE_ANTENNA_ROUNDS) : 3}]
set box_passes [expr {[info exists ::env(TUNE_BOX_PASSES)] ? $::env(TUNE_BOX_PASSES) : 2}]
set box_rounds 0
# Old cells within this reach (um) of a new or resized cell may move.
set unlock_um [expr {[info exists ::env(TUNE_UNLOCK_UM)] ? $::env(TUNE_UNLOCK_UM) : 15}]
# A tie net's load farther than this (um, Manhattan) from its tie cell gets
# a tie of its own.
set tie_reach_um 40
# Margins (percent) over the slow corner's limits. On R26E's sign-off the
# typical corner read 0.84 times the slow slew at the SRAM data pins and
# holds a limit 0.79 times the slow one; 15% covers both.
set slew_margin 15
set cap_margin 15
set setup_margin 0.10
set hold_margin 0.05
puts "tune: $route_iterations router iterations, $antenna_rounds antenna rounds, unlock reach $unlock_um um"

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

# Location, orientation, master and signal nets of every cell.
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

# The router's check: the count (a lower bound where a type reaches the
# report's cap of 10,000) and the nets named by the markers.
proc router_markers {file} {
  drt::check_drc -output_file $file
  set markers {}
  set nets {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      dict incr markers $type
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $report
  set total [tcl::mathop::+ 0 {*}[dict values $markers]]
  foreach count [dict values $markers] {
    if {$count >= 10000} {
      set total "at least $total"
      break
    }
  }
  return [list $total [lsort -unique $nets]]
}

# Nets named in a check_antennas report.
proc antenna_nets {file} {
  set nets {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $report
  return [lsort -unique $nets]
}

# TIE CELLS OF ANTENNA NETS
# Each load of the net farther than the reach from the net's tie cell moves
# to a new tie cell beside it; loads within the reach of a tie already made
# share it. Returns the number of ties added.
proc split_far_ties {names reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set added 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && [$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set tie [$driver getInst]
    set master [$tie getMaster]
    set output [$driver getMTerm]
    lassign [$tie getLocation] tx ty
    set made {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      # a diode of an earlier round goes with the net
      if {[[$load getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $tx) + abs($y - $ty) <= $reach} {
        continue
      }
      set target ""
      foreach entry $made {
        lassign $entry mx my new_net
        if {abs($x - $mx) + abs($y - $my) <= $reach} {
          set target $new_net
          break
        }
      }
      if {$target eq ""} {
        set tie_name "tune_tie_$::tune_ties"
        incr ::tune_ties
        set new_tie [odb::dbInst_create $block $master $tie_name]
        $new_tie setLocation $x $y
        $new_tie setPlacementStatus PLACED
        set target [odb::dbNet_create $block "${tie_name}_net"]
        [$new_tie findITerm [$output getName]] connect $target
        lappend made [list $x $y $target]
        incr added
      }
      $iterm disconnect
      $iterm connect $target
    }
  }
  return $added
}
set ::tune_ties 0

# ANTENNA ROUNDS
# As in the antenna stage: the diode placer cannot place into the street
# regions, so they are lifted for the repair and restored after it.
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

# CHECKS BEFORE
lassign [router_markers $build/reports/5_6_tune_before_drc.rpt] router_before violation_nets
set antennas_before [check_antennas -report_file $build/reports/5_6_tune_before_antennas.txt]
set antenna_before [antenna_nets $build/reports/5_6_tune_before_antennas.txt]
puts "tune: nets in router violations: $violation_nets"
puts "tune: antenna nets: $antenna_before"
set cells_before [cell_state]

# TIMING BEFORE
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_5_cleanup_$corner.spef
}
set before [timing_figures]
dict set before "router violations" $router_before
dict set before "antenna nets" $antennas_before

# REPAIR
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tie cells are split after the resizer's last call, since an edit of
# the database outside the resizer leaves the estimator in a state that the
# resizer refuses (EST-0104), and inside the incremental global route, which
# otherwise never lays the new nets (first try of this stage: the design
# was left with unrouted nets).
set ties_added [split_far_ties $antenna_before $tie_reach_um]
puts "tune: $ties_added tie cells added"

# BUFFERS AT LONG NETS' ENDS
# repair_design judges a wire by its own estimate of the net from the cells'
# places, which puts a macro data pin 1,078 um from its driver across a
# full street well under its slew limit; extracted, the same net reads
# 0.93 ns against 0.60 ns (R26E: u_dec_line0/u_sram/A_DIN[57], 0.43 pF), and
# the repair leaves it. So, on the parasitics read (the extracted ones of
# every net the repair did not touch):
# - each macro input pin whose slow slew exceeds macro_slew_limit (0.52 ns:
#   on R26E's sign-off the typical corner read 0.84 and the fast 0.72 times
#   the slow slew at these pins, against limits of 0.476 and 0.38 ns), and whose
#   driver lies farther than buffer_reach_um, gets a buffer of its own beside
#   it (a cell input's limit is four times a macro pin's, so the long wire
#   now ends at the buffer);
# - each driver over its capacitance limit, or driving a cell input over its
#   slew limit, at either corner, gets a strong buffer beside it that takes
#   every load farther than buffer_reach_um.
# This runs after the resizer's last call (see the tie cells above); the
# buffers add one cell delay to paths that the extracted wire had already
# slowed more.
set macro_slew_limit 0.52
set buffer_reach_um 50
proc pin_of {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  # the report prints instance names without the database's escapes
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}
proc iterm_point {iterm} {
  set b [$iterm getBBox]
  return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# a buffer at point (x, y) on net, taking the loads given
proc insert_buffer {net loads master x y} {
  set block [ord::get_db_block]
  set name "tune_buf_$::tune_buffers"
  incr ::tune_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
}
set ::tune_buffers 0
proc buffer_long_nets {reach_um macro_limit} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set done {}
  set at_pins 0
  set at_drivers 0
  # macro input pins
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [iterm_point $iterm] x y
      lassign [iterm_point $driver] dx dy
      if {abs($x - $dx) + abs($y - $dy) <= $reach} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      sta::redirect_string_begin
      report_slews -scenes slow -digits 3 [get_pins $pin]
      set text [sta::redirect_string_end]
      set worst 0.0
      foreach {all value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        set worst [expr {max($worst, $value)}]
      }
      if {$worst <= $macro_limit} {
        continue
      }
      insert_buffer $net [list $iterm] sg13g2_buf_4 $x $y
      incr at_pins
    }
  }
  # drivers over their capacitance limit, or driving a cell input over its
  # slew limit
  set drivers {}
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -scenes $scene
    set text [sta::redirect_string_end]
    set kind ""
    foreach line [split $text \n] {
      if {[string match "max slew*" $line]} {
        set kind slew
      } elseif {[string match "max capacitance*" $line]} {
        set kind cap
      } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
        set iterm [pin_of $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$kind eq "cap" && [$iterm isOutputSignal]} {
          lappend drivers $iterm
        } elseif {$kind eq "slew" && [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          set driver [net_driver [$iterm getNet]]
          if {$driver ne "NULL"} {
            lappend drivers $driver
          }
        }
      }
    }
  }
  foreach driver [lsort -unique $drivers] {
    set net [$driver getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    lassign [iterm_point $driver] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      lassign [iterm_point $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
      }
    }
    if {$far eq {}} {
      continue
    }
    insert_buffer $net $far sg13g2_buf_16 $dx $dy
    incr at_drivers
  }
  puts "tune: buffers at long nets: $at_pins beside macro pins, $at_drivers beside drivers"
}
buffer_long_nets $buffer_reach_um $macro_slew_limit

# LEGALIZATION
# New and resized cells move; an old cell keeps its place unless it lies
# within the reach of one of them and drives no clock net.
set reach [expr {round($unlock_um * $dbu)}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [lindex [dict get $cells_before $name] 3] ne [[$inst getMaster] getName]} {
    lassign [$inst getLocation] x y
    lappend changed [list $x $y]
  }
}
proc near_changed {x y} {
  upvar 1 buckets buckets reach reach
  set bx [expr {$x / $reach}]
  set by [expr {$y / $reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![info exists buckets($key)]} {
        continue
      }
      foreach point $buckets($key) {
        lassign $point px py
        if {abs($px - $x) <= $reach && abs($py - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}
array set buckets {}
foreach point $changed {
  lassign $point x y
  lappend buckets([expr {$x / $reach}],[expr {$y / $reach}]) $point
}
set locked {}
set unlocked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 3] ne [[$inst getMaster] getName]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  lassign [$inst getLocation] x y
  if {!$clock && $reach > 0 && [near_changed $x $y]} {
    incr unlocked
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "tune: [llength $changed] new or resized cells, $unlocked old cells free to move, [llength $locked] locked"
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
set moved_old 0
dict for {name location} $repaired_at {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$distance > 50} {
    incr far
  }
  if {$distance > 0 && [dict exists $cells_before $name]} {
    incr moved_old
  }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "tune: %d cells moved more than 50 um by legalization, %.1f um at most; %d old cells moved" $far $farthest $moved_old]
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
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend touched {*}[lindex $state 4]
  }
}
set touched [lsort -unique $touched]
set unwired 0
foreach name $touched {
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
puts "tune: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, wires removed from $unwired nets"
set old_guides [snapshot_guides $touched]
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_6_tune_congestion.rpt
restore_detoured_guides $touched $old_guides $cells_before

# GUIDES OF THE NETS IN ROUTER VIOLATIONS
# The router's last violations before this stage were Metal5 shorts over a
# macro's foot (R26E: five, at u_dec_line3, between three of its data-pin
# nets and two BIST address nets and a tie net that cross it). Laid again
# from a fresh global route, the same nets met at the same place (first try
# of this stage on R26E: four shorts after 30 iterations). So each such net
# gets the ECO's box over its pins less the gcells wholly on a macro (see
# flow/eco_guides.tcl), which keeps it off the macros' Metal5.
proc box_nets {names {gcell 7200}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pin_layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend pin_layers [$tech findLayer $name]
  }
  set kinds [dict create cut 0 lowered 0 whole 0]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set b [$term getBBox]
      lappend pins [list [expr {(([$b xMin] + [$b xMax]) / 2) / $gcell * $gcell}] \
                      [expr {(([$b yMin] + [$b yMax]) / 2) / $gcell * $gcell}]]
    }
    dict incr kinds [box_guides $net $pins $gcell $pin_layers]
  }
  puts "tune: box guides on the nets of router violations: [dict get $kinds cut] off the macros, [dict get $kinds lowered] taken below the band, [dict get $kinds whole] whole boxes over macros"
}
box_nets $violation_nets

# DETAILED ROUTE
set route_args [list -save_guide_updates -verbose 1 -droute_end_iter $route_iterations]
detailed_route -output_drc $build/reports/5_6_tune_drc.rpt {*}$route_args
set router_after [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  puts "tune: nets left unrouted by the first route:"
  design_is_routed -verbose
}
set antennas_after [check_antennas -report_file $build/reports/5_6_tune_antennas.txt]

# ANTENNA ROUNDS
# As in the antenna stage: one diode repair and one route a round.
set rounds 0
unset_dont_use sg13g2_antennanp
for {set round 1} {$round <= $antenna_rounds && $antennas_after > 0} {incr round} {
  incr rounds
  puts "tune: antenna round $round: $antennas_after nets"
  set streets [open_streets]
  global_route -start_incremental -allow_congestion
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  close_streets $streets
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/reports/5_6_tune_antenna_drc_$round.rpt {*}$route_args
  set router_after [drt::detailed_route_num_drvs]
  set antennas_after [check_antennas -report_file $build/reports/5_6_tune_antenna_$round.txt]
}
# LAST VIOLATIONS
# Nets still in a router violation after the antenna rounds lose their wire
# and get box guides off the macros, and the router runs again; at most
# TUNE_BOX_PASSES times.
for {set pass 1} {$pass <= $box_passes && $router_after ne "0"} {incr pass} {
  lassign [router_markers $build/reports/5_6_tune_box_before_$pass.rpt] count names
  if {$count eq "0"} {
    set router_after 0
    break
  }
  puts "tune: box pass $pass: $count router violations on [llength $names] nets: $names"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  box_nets $names
  detailed_route -output_drc $build/reports/5_6_tune_box_drc_$pass.rpt {*}$route_args
  set router_after [drt::detailed_route_num_drvs]
  set antennas_after [check_antennas -report_file $build/reports/5_6_tune_box_antennas_$pass.txt]
  incr box_rounds
}

global_connect
if {![design_is_routed]} {
  design_is_routed -verbose
  write_db $build/5_6_tune_unrouted.odb
  error "unrouted nets left after the tuning stage (database in 5_6_tune_unrouted.odb)"
}
write_stage 5_6_tune

# TIMING AFTER
extract_corners 5_6_tune
report_stage 5_6_tune
set after [timing_figures]
dict set after "router violations" $router_after
dict set after "antenna nets" $antennas_after

set summary [open $build/reports/5_6_tune_summary.txt w]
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
puts $summary "antenna rounds $rounds"
puts $summary "box passes $box_rounds"
close $summary
