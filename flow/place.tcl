source flow/setup.tcl
read_stage 2_power
set block [ord::get_db_block]

# STREETS
# A street holds only the cells of its own two wrappers. Units that use two
# pairs otherwise settle in a street and wire straight over a macro, where
# Metal2 to Metal4 are blocked, and run R1 overflowed there. The street runs
# the macros' full height between their halos.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {8 * $dbu}]
set streets {}
foreach pair {{u_enc_line0 u_enc_line1} {u_enc_line2 u_enc_line3} {u_dec_line0 u_dec_line1} {u_dec_line2 u_dec_line3}
    {u_enc_prec0 u_enc_prec1} {u_enc_pay0 u_enc_pay1} {u_dec_fetch0 u_dec_fetch1} {u_dec_coef0 u_dec_coef1}} {
  lassign $pair west east
  set west_box [[$block findInst $west/u_sram] getBBox]
  set east_box [[$block findInst $east/u_sram] getBBox]
  set box [list [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
    [expr {[$east_box xMin] - $halo}] [$west_box yMax]]
  set members {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([string match $west/* [$inst getName]] \
          || [string match $east/* [$inst getName]])} {
      lappend members $inst
    }
  }
  lappend streets [list $west $box $members $pair]
}

# WRAPPER SEEDS
# Each wrapper cell starts beside the macro pin that it serves, 10 um into
# the street, and is held there while the rest is placed. Left free, the
# placer pulled most of them out of the streets toward the logic they feed,
# and the legalizer could not bring them back. A cell with no macro pin of
# its own (the BIST read reductions, the guard) then starts at the mean of
# its seeded neighbours, in three sweeps.
proc seed_position {inst pair} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set macro [$other getInst]
      if {[[$macro getMaster] isBlock] && [lindex [split [$macro getName] /] 0] in $pair} {
        return [list $macro [$other getBBox]]
      }
    }
  }
  return ""
}
proc neighbour_mean {inst} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[info exists ::seeded($neighbour)]} {
        set xs [expr {$xs + [lindex [$neighbour getLocation] 0]}]
        set ys [expr {$ys + [lindex [$neighbour getLocation] 1]}]
        incr count
      }
    }
  }
  return [expr {$count ? [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]] : ""}]
}
array set seeded {}
set unseeded {}
foreach street $streets {
  lassign $street name box members pair
  foreach inst $members {
    set seed [seed_position $inst $pair]
    if {$seed eq ""} {
      lappend unseeded [list $inst $pair]
      continue
    }
    lassign $seed macro pin
    set width [[$inst getMaster] getWidth]
    if {[$macro getOrient] eq "R90"} {
      set x [expr {[[$macro getBBox] xMax] + 10 * $dbu}]
    } else {
      set x [expr {[[$macro getBBox] xMin] - 10 * $dbu - $width}]
    }
    $inst setLocation $x [$pin yMin]
    set seeded($inst) 1
  }
}
for {set sweep 0} {$sweep < 3} {incr sweep} {
  set left {}
  foreach entry $unseeded {
    lassign $entry inst pair
    set mean [neighbour_mean $inst]
    if {$mean eq ""} {
      lappend left $entry
    } else {
      $inst setLocation {*}$mean
      set seeded($inst) 1
    }
  }
  set unseeded $left
}
foreach entry $unseeded {
  lassign $entry inst pair
  set macro [$block findInst [lindex $pair 0]/u_sram]
  set pin [[$macro findITerm A_CLK] getBBox]
  $inst setLocation [expr {[$pin xMax] + 10 * $dbu}] [$pin yMin]
}
# The seeds stack: a macro's pins lie within about 50 um of its pin edge,
# so each street's 500 to 600 seeds stood in one 50 um bin, 14,900 um2 of
# held cells on 2,500 um2. The global placer read that excess as overflow
# it could never remove, stalled near 0.10 overflow while its penalty grew,
# and reverted to a snapshot or failed (runs R10 to R13). Each street's
# seeds are therefore packed into legal rows before the placer runs: in
# order of their seed's height, each cell takes the nearest row with room
# on its macro's side of the street, filled outward from the macro.
set row_h [expr {round(3.78 * $dbu)}]
set site_w [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]
array set row_orient {}
foreach row [$block getRows] {
  set row_orient([expr {round(double([lindex [$row getOrigin] 1] - [$core yMin]) / $row_h)}]) [$row getOrient]
}
foreach street $streets {
  lassign $street name box members
  lassign $box x0 y0 x1 y1
  set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_w)) * $site_w}]
  set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $site_w)) * $site_w}]
  set xm [expr {[$core xMin] + (($x0 + $x1) / 2 - [$core xMin]) / $site_w * $site_w}]
  set r_lo [expr {int(ceil(double($y0 - [$core yMin]) / $row_h))}]
  set r_hi [expr {int(floor(double($y1 - [$core yMin]) / $row_h)) - 1}]
  array unset fill
  set order {}
  foreach inst $members {
    lappend order [list $inst {*}[$inst getLocation]]
  }
  set placed 0
  foreach entry [lsort -integer -index 2 $order] {
    lassign $entry inst sx sy
    set width [[$inst getMaster] getWidth]
    set side [expr {$sx < $xm ? "w" : "e"}]
    set room [expr {$side eq "w" ? $xm - $x0 : $x1 - $xm}]
    set r0 [expr {round(double($sy - [$core yMin]) / $row_h)}]
    set r0 [expr {min(max($r0, $r_lo), $r_hi)}]
    set done 0
    for {set d 0} {$d <= $r_hi - $r_lo && !$done} {incr d} {
      foreach r [list [expr {$r0 - $d}] [expr {$r0 + $d}]] {
        if {$r < $r_lo || $r > $r_hi} {
          continue
        }
        set used [expr {[info exists fill($r,$side)] ? $fill($r,$side) : 0}]
        if {$used + $width <= $room} {
          set fill($r,$side) [expr {$used + $width}]
          set y [expr {[$core yMin] + $r * $row_h}]
          set x [expr {$side eq "w" ? $x0 + $used : $x1 - $used - $width}]
          $inst setLocation $x $y
          $inst setOrient $row_orient($r)
          set done 1
          incr placed
          break
        }
      }
    }
    if {!$done} {
      error "street $name: no row with room for [$inst getName]"
    }
  }
  puts "street $name: [llength $members] seeds packed into legal rows"
}
foreach street $streets {
  foreach inst [lindex $street 2] {
    $inst setPlacementStatus FIRM
  }
}
puts "wrapper cells seeded: [array size seeded] by their pins and neighbours, [llength $unseeded] at the clock pin"

# GLOBAL PLACEMENT
# Timing driven. On the netlist and floorplan of R21, run R26 placed with
# -timing_driven (the placer runs repair_design twice on its way, keeps its
# buffers, and weights the nets of the worst paths): setup on placement
# parasitics was +0.186 ns against R21's -1.581 ns after this stage, -0.004
# against -1.731 ns after the tree, and on global routes -4.767 ns (TNS -109)
# against R23's -4.624 ns (TNS -617), with overflow 2,121 against 8,699.
# The mode was left out up to R25 because it had failed here with scan flops
# present; with OpenROAD 26Q2 it ran without error. The placer diverges
# (GPL-0304) with the streets as regions, so the streets are blocked while
# it runs and become exclusive regions only afterwards, for the legalizer.
# The target density is 0.50: at 0.60, run R5 packed the logic against the
# band and the low pairs and left the south-west empty.
set blockages {}
foreach street $streets {
  lassign $street name box members
  lappend blockages [odb::dbBlockage_create $block {*}$box]
}

global_placement -density 0.50 -timing_driven
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
# Region boxes are cut in to whole sites and rows, which the legalizer needs.
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
foreach street $streets {
  lassign $street name box members
  lassign $box x0 y0 x1 y1
  set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site)) * $site}]
  set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $site)) * $site}]
  set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row)) * $row}]
  set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin]) / $row)) * $row}]
  set region [odb::dbRegion_create $block street_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region street_$name]
  foreach inst $members {
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
  puts "region street_$name: [llength $members] cells"
}

source flow/ties.tcl
write_stage 3_1_global_place
estimate_parasitics -placement
source flow/report.tcl
report_stage 3_1_global_place

# REPAIR
# Test controls are left free here, so that port buffering and repair also
# see the shift paths; the report below puts the func mode back.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
buffer_ports
# Reset and scan enable nets spread over the core get trees built by place
# first (flow/broadcast.tcl). After the timing-driven placement, which has
# buffered the wide nets already, only the core reset was left to rebuild on
# R26 (one net, 1,259 buffers); R20's wider rule gave the same placement.
source flow/broadcast.tcl
build_broadcast_trees
# Gain-based buffering builds the other wide nets (enables, selects) as
# trees of sized buffers; without it they came out as chains of the smallest
# buffer, which cost the reset recovery 4 ns and the worst logic path more.
repair_design -buffer_gain 4.0
write_stage 3_2_repair

# SCAN CHAINS
source flow/stitch.tcl

# SCAN INPUT BUFFERS
# The port buffering above ran before the chains were stitched, so the
# scan_in ports still drive the first flop of each chain straight. Each gets
# a buffer beside its pin.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  regexp {\[([0-9]+)\]} [$bterm getName] -> index
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 5.0}]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}
estimate_parasitics -placement
repair_design
write_stage 3_3_scan

# DETAILED PLACEMENT AND SETUP REPAIR
# Setup repair in func mode mends the worst paths that the buffer trees
# left, then the placement is legalized again. The 50 ps margin and the
# longer pass limit took the wide write-data select from -0.44 to -0.29 ns.
legalize
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 40 -setup_margin 0.05
legalize
# A second pass sees the first one's buffers where the legalizer put them.
# On run R15 the first pass ended at -0.890 ns, legalization moved its
# buffers (among them a chain of 62 single-load buffers in u_dec_hlift) and
# left -1.769 ns; the same repair again on the legal placement reached
# -0.894 ns (a replay on R15's scan database).
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 40 -setup_margin 0.05
legalize
optimize_mirroring
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_stage 3_place

# TIMING
estimate_parasitics -placement
report_stage 3_place
