# LAST REPAIRS ON THE ROUTED DATABASE
# Sign-off of run R31, on the second tuning stage's database, left four kinds
# of miss that the tuning rounds do not mend. This stage mends each by a rule,
# finds its objects by query, and routes again only the nets it touched.
#
# 1. Setup: one path missed by 0.019 ns at the slow corner, through two
#    sg13g2_buf_1 cells that drive 187 and 221 fF with 1.18 and 1.39 ns
#    slews. Setup repair runs with cell sizing alone, so no new net is made.
# 2. Macro input slew: 22 pins of three macros (A_BIST_DIN[14] to [20] of
#    u_dec_fetch1, u_enc_line3 and u_dec_line0, and A_DIN[42] of u_enc_line3)
#    were over the macro's 0.5952 ns at the slow corner. Each was driven from
#    the street's mouth by a net that the router took round the macros, with
#    325 to 437 fF of wire. Every macro input pin over its slew limit now gets
#    a buffer beside the macro edge, one for the pins of one net on one edge,
#    which drives only those pins.
# 3. Port buffers: nine scan_out ports took their chain's last flop output
#    net, which also feeds logic. Each scan_out port whose net reaches more
#    than one cell pin gets a buffer beside its pin, as the place stage gives
#    each scan_in port.
# 4. Extraction: the extractor found no path from the driver to five of the
#    loads of spare_032_tie0_net, a tie net whose tie cell stood 22 um
#    north of its loads. Its wire joined two branches to the trunk by a via
#    and a segment end in the middle of trunk segments, which the extractor
#    does not join. With only the wire removed, the router laid it the same
#    way again. The driver of each net named in reroute_nets now moves to
#    its loads' centroid (the legalizer takes it to the nearest free site)
#    and the net is laid again; on the stage's database that gave a tree
#    that reaches all eight loads.
source flow/setup.tcl
read_stage 5_7_tune2
source flow/report.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/extract.tcl
source flow/eco_guides.tcl
source flow/tune_lib.tcl
set ::tune_prefix mend

set reroute_nets {spare_032_tie0_net}
set route_iterations [expr {[info exists ::env(TUNE_ROUTE_ITERATIONS)] ? $::env(TUNE_ROUTE_ITERATIONS) : 30}]
set antenna_rounds [expr {[info exists ::env(TUNE_ANTENNA_ROUNDS)] ? $::env(TUNE_ANTENNA_ROUNDS) : 3}]
set box_passes [expr {[info exists ::env(TUNE_BOX_PASSES)] ? $::env(TUNE_BOX_PASSES) : 2}]
set setup_margin 0.03
set macro_buffer sg13g2_buf_4
set port_buffer sg13g2_buf_2
# distance from a macro edge or a port pin to the buffer's origin (um); the
# legalizer takes it to the nearest free site outside the macro's halo
set edge_offset_um 12.0
set route_args [list -save_guide_updates -verbose 1 -droute_end_iter $route_iterations]

set cells_before [cell_state]

# TIMING BEFORE
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_7_tune2_$corner.spef
}
set before [timing_figures]

global_route -start_incremental -allow_congestion

# 1. SETUP BY SIZING
repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_buffer_removal
set resized 0
dict for {name state} [cell_state] {
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 3] ne [lindex $state 3]} {
    incr resized
  }
}
puts "mend: $resized cells resized by setup repair"

# 2. BUFFERS BESIDE MACRO INPUT PINS
# The pins over their limit at the slow corner, grouped by net, macro and
# the macro edge they stand on.
proc macro_edge {inst iterm} {
  set m [$inst getBBox]
  set p [$iterm getBBox]
  set cx [expr {([$p xMin] + [$p xMax]) / 2}]
  set cy [expr {([$p yMin] + [$p yMax]) / 2}]
  set gaps [list west [expr {$cx - [$m xMin]}] east [expr {[$m xMax] - $cx}] \
                 south [expr {$cy - [$m yMin]}] north [expr {[$m yMax] - $cy}]]
  set edge west
  set least [dict get $gaps west]
  dict for {side gap} $gaps {
    if {$gap < $least} {
      set edge $side
      set least $gap
    }
  }
  return $edge
}
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set text [sta::redirect_string_end]
set groups {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set iterm [pin_of $name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key [list [[$iterm getNet] getName] [$inst getName] [macro_edge $inst $iterm]]
  if {![dict exists $groups $key] || $iterm ni [dict get $groups $key]} {
    dict lappend groups $key $iterm
  }
}
set offset [expr {round($edge_offset_um * $dbu)}]
set macro_buffers 0
dict for {key iterms} $groups {
  lassign $key net_name inst_name edge
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    incr sx $x
    incr sy $y
  }
  set x [expr {$sx / [llength $iterms]}]
  set y [expr {$sy / [llength $iterms]}]
  switch $edge {
    west { set x [expr {$x - $offset}] }
    east { set x [expr {$x + $offset}] }
    south { set y [expr {$y - $offset}] }
    north { set y [expr {$y + $offset}] }
  }
  tune_insert_buffer [$block findNet $net_name] $iterms $macro_buffer $x $y
  incr macro_buffers
  puts "mend: buffer beside $inst_name ($edge edge) for [llength $iterms] pins of $net_name"
}
puts "mend: $macro_buffers buffers beside macro input pins"

# 3. SCAN OUTPUT PORT BUFFERS
set die [$block getDieArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> index
  set b [$bterm getBBox]
  set x [expr {([$b xMin] + [$b xMax]) / 2}]
  set y [expr {([$b yMin] + [$b yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                 south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge west
  dict for {side gap} $gaps {
    if {$gap < [dict get $gaps $edge]} {
      set edge $side
    }
  }
  switch $edge {
    west { set x [expr {$x + $offset}] }
    east { set x [expr {$x - $offset}] }
    south { set y [expr {$y + $offset}] }
    north { set y [expr {$y - $offset}] }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block scan_out_buffered_$index]
  $out setSigType SIGNAL
  [$buffer findITerm A] connect $net
  $bterm disconnect
  $bterm connect $out
  [$buffer findITerm X] connect $out
  incr port_buffers
  puts "mend: buffer at [$bterm getName] ($edge edge), which took [$net getName]"
}
puts "mend: $port_buffers scan_out port buffers"

# 4. NAMED NETS: each driver moves to its loads' centroid
foreach name $reroute_nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$net eq "NULL" || $driver eq "NULL"} {
    error "mend: net $name or its driver is missing"
  }
  set sx 0
  set sy 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_point $iterm] x y
      incr sx $x
      incr sy $y
      incr loads
    }
  }
  set inst [$driver getInst]
  $inst setLocation [expr {$sx / $loads}] [expr {$sy / $loads}]
  puts "mend: [$inst getName] moved to the centroid of the $loads loads of $name"
}

# LEGALIZATION: only new, resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  set was [dict get $cells_before $name]
  if {[lindex $was 3] eq [[$inst getMaster] getName] && [lrange $was 0 1] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
move_off_macros
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

# INCREMENTAL GLOBAL ROUTE
# A new, moved or resized cell gives all its nets; a cell that only had
# pins moved to a buffer's net (a macro) gives the nets that changed.
set cells_after [cell_state]
set touched $reroute_nets
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend touched {*}[lindex $state 4]
    continue
  }
  set old [dict get $cells_before $name]
  if {[lrange $old 0 3] ne [lrange $state 0 3]} {
    lappend touched {*}[lindex $state 4] {*}[lindex $old 4]
  } else {
    foreach was [lindex $old 4] now [lindex $state 4] {
      if {$was ne $now} {
        lappend touched $was $now
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]] && [string match scan_out_buffered_* [[$bterm getNet] getName]]} {
    lappend touched [[$bterm getNet] getName]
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
puts "mend: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, wires removed from $unwired nets: $touched"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_8_mend_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_8_mend_drc.rpt {*}$route_args
set router_after [drt::detailed_route_num_drvs]
set antennas_after [check_antennas -report_file $build/reports/5_8_mend_antennas.txt]
set last_antennas $build/reports/5_8_mend_antennas.txt

# ANTENNA ROUNDS, as in the tuning stages
set rounds 0
unset_dont_use sg13g2_antennanp
for {set round 1} {$round <= $antenna_rounds && $antennas_after > 0} {incr round} {
  incr rounds
  puts "mend: antenna round $round: $antennas_after nets"
  set streets [open_streets]
  global_route -start_incremental -allow_congestion
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  close_streets $streets
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/reports/5_8_mend_antenna_drc_$round.rpt {*}$route_args
  set router_after [drt::detailed_route_num_drvs]
  set last_antennas $build/reports/5_8_mend_antenna_$round.txt
  set antennas_after [check_antennas -report_file $last_antennas]
}

# LAST VIOLATIONS, as in the second tuning stage
set passes 0
for {set pass 1} {$pass <= $box_passes && ($router_after ne "0" || $antennas_after > 0)} {incr pass} {
  incr passes
  lassign [router_markers $build/reports/5_8_mend_box_before_$pass.rpt] count names
  set hop [antenna_layers $last_antennas]
  puts "mend: pass $pass: $count router violations on [llength $names] nets: $names; antenna nets: $hop"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  box_nets $names
  hop_nets $hop
  detailed_route -output_drc $build/reports/5_8_mend_box_drc_$pass.rpt {*}$route_args
  set router_after [drt::detailed_route_num_drvs]
  set last_antennas $build/reports/5_8_mend_box_antennas_$pass.txt
  set antennas_after [check_antennas -report_file $last_antennas]
}

global_connect
if {![design_is_routed]} {
  design_is_routed -verbose
  write_db $build/5_8_mend_unrouted.odb
  error "unrouted nets left after the mend stage (database in 5_8_mend_unrouted.odb)"
}
write_stage 5_8_mend

# TIMING AFTER
extract_corners 5_8_mend
report_stage 5_8_mend
set after [timing_figures]

set summary [open $build/reports/5_8_mend_summary.txt w]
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
puts $summary "router violations after $router_after"
puts $summary "antenna nets after $antennas_after"
puts $summary "cells resized $resized"
puts $summary "buffers beside macro pins $macro_buffers"
puts $summary "scan_out port buffers $port_buffers"
puts $summary "nets laid again by name, their drivers moved to their loads: $reroute_nets"
puts $summary "antenna rounds $rounds"
puts $summary "last passes $passes"
close $summary
