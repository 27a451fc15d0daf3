source flow/setup.tcl
read_stage 2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each Metal5 strap lies in the middle of a row, clear of both rails (VDD
# above a VDD rail, VSS one row higher), and every rail reaches TopMetal1
# through a via stack where it crosses a strap of its net. A strap laid half
# over a rail got one two-cut via at the middle of the overlap, and the grid
# generator then left out that rail's stacks, so every other rail was fed
# from a single point up to 1,755 um away. The Metal1-to-Metal5 connection
# finds no overlap now, and it is kept because the grid generator's channel
# repair needs it (PDN-0179). TopMetal1 is the top of the block and carries
# the taps. The rail stacks are cut to four columns, because with a stack on
# every rail the columns under the straps decide how many Metal2 and Metal4
# tracks are lost.
#
# Metal5 straps come every six rows for each net. Run R3's grid, with one
# every four rows, dropped 0.68% against the budget of 1.6%, and Metal5 is
# the only layer over the macros and the main horizontal layer for long
# wires, so the straps give tracks back at half of the budget's margin.
set row_height 3.78
set metal5_width 2.2
set metal5_pitch [expr {6 * $row_height}]
set metal5_spacing [expr {$row_height - $metal5_width}]
set metal5_offset [expr {1.5 * $row_height}]
set top_width 15.0
set top_pitch 100.8
set top_spacing 5.0

# TOPMETAL1 STRAPS
# The turned macros carry their supply strips across, on Metal4. VDD! reaches
# only 38.8 um in from the pin edge (the periphery window), VDDARRAY! covers
# the array behind it, and VSS! runs the whole width. Each macro therefore
# needs a VDD strap over each window and a VSS strap anywhere over it, and
# the regular pairs fill the rest of the core wherever they clear those
# straps. Every strap runs the full core height, so the band, the low pairs
# and the logic area share one grid.
set macro_top_width 12.0
set periphery 38.8
set array_start 45.5
set clearance 5.0
set window_overlap 6.0
set straps {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# A window is served by a strap of the net that covers at least 6 um of it,
# since the strips run across the whole window, or else gets one of its own
# at the free position nearest its centre. Band
# macros come first, so that the straps of the low pairs, which also run
# the full height, move aside for theirs.
proc strap_clear {left width} {
  foreach strap $::straps {
    lassign $strap net x w
    if {$x < $left + $width + $::clearance && $x + $w > $left - $::clearance} {
      return 0
    }
  }
  return 1
}
proc serve_window {name net x0 x1} {
  foreach strap $::straps {
    lassign $strap strap_net x w
    if {$strap_net eq $net && min($x + $w, $x1) - max($x, $x0) >= $::window_overlap} {
      return
    }
  }
  set width $::macro_top_width
  set centre [expr {($x0 + $x1 - $width) / 2.0}]
  for {set step 0} {$step * 0.48 <= ($x1 - $x0) / 2.0} {incr step} {
    foreach left [list [expr {$centre - $step * 0.48}] [expr {$centre + $step * 0.48}]] {
      if {$left >= $x0 && $left + $width <= $x1 && [strap_clear $left $width]} {
        lappend ::straps [list $net $left $width]
        return
      }
    }
  }
  error "no room for a $net strap over the window of $name between $x0 and $x1"
}
set ordered {}
foreach inst $macros {
  lappend ordered [list $inst [expr {-[[$inst getBBox] yMin]}] [[$inst getBBox] xMin]]
}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  switch [$inst getOrient] {
    R90 {
      set periphery_x0 [expr {$x1 - $periphery}]
      set periphery_x1 $x1
      set array_x0 $x0
      set array_x1 [expr {$x1 - $array_start}]
    }
    MXR90 {
      set periphery_x0 $x0
      set periphery_x1 [expr {$x0 + $periphery}]
      set array_x0 [expr {$x0 + $array_start}]
      set array_x1 $x1
    }
    default {
      error "[$inst getName] is [$inst getOrient]; the grid expects turned macros"
    }
  }
  serve_window [$inst getName] VDD $periphery_x0 $periphery_x1
  serve_window [$inst getName] VDD $array_x0 $array_x1
  serve_window [$inst getName] VSS $array_x0 $array_x1
}

# A regular pair at the centre of every street, whose rails would otherwise
# be left without a strap where the macro straps push the regular ones out.
foreach west $macros {
  if {[$west getOrient] ne "R90"} {
    continue
  }
  set street_x0 [expr {[[$west getBBox] xMax] / double($dbu)}]
  set street_x1 ""
  foreach east $macros {
    set x [expr {[[$east getBBox] xMin] / double($dbu)}]
    if {[$east getOrient] eq "MXR90" && [[$east getBBox] yMin] == [[$west getBBox] yMin]
        && $x > $street_x0 && ($street_x1 eq "" || $x < $street_x1)} {
      set street_x1 $x
    }
  }
  set left [expr {($street_x0 + $street_x1) / 2.0 - $top_width - $top_spacing / 2.0}]
  if {[strap_clear $left [expr {2 * $top_width + $top_spacing}]]} {
    lappend straps [list VDD $left $top_width] [list VSS [expr {$left + $top_width + $top_spacing}] $top_width]
  }
}

# Regular pairs fill the rest.
for {set x [expr {$core_x0 + 20.0}]} {$x + 2 * $top_width + $top_spacing < $core_x1 - 20.0} {set x [expr {$x + $top_pitch}]} {
  set x1 [expr {$x + 2 * $top_width + $top_spacing}]
  if {[strap_clear $x [expr {$x1 - $x}]]} {
    lappend straps [list VDD $x $top_width] [list VSS [expr {$x + $top_width + $top_spacing}] $top_width]
  }
}
set straps [lsort -real -index 1 $straps]
set report [open $build/reports/2_power_straps.txt w]
puts $report "net left_um width_um"
foreach strap $straps {
  puts $report [format "%s %.2f %.2f" {*}$strap]
}
close $report

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $metal5_pitch -offset $metal5_offset -nets {VDD VSS}
set core_width [expr {$core_x1 - $core_x0}]
foreach strap $straps {
  lassign $strap net left width
  # The grid generator takes the offset to a strap's centre.
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $core_width \
    -offset [expr {$left + $width / 2.0 - $core_x0}] -nets $net
}
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 2
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Every crossing of a macro's supply strip with a TopMetal1 strap of its net
# gets a stack (Via4, a Metal5 pad, TopVia1). Filled to the strip's height,
# each stack's Metal5 pad was 2.81 um tall, and the pads closed 1,102 of the
# 1,868 Metal5 tracks across u_enc_pay0 (59%, on run R13's grid), the only
# layer over a macro, where run R10's router left its shorts. One row of
# cuts a stack keeps the pads to the TopVia1 row and its enclosure.
define_pdn_grid -name sram -macro -cells $sram_macros -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 1

pdngen

# STACK CHECK
source checks/check_grid.tcl
if {$grid_faults} {
  write_db $build/2_power_rejected.odb
  error "the SRAM grid leaves $grid_faults macro supply strips without a stack"
}

# TAPS
# Five feed points a rail on TopMetal1, each on the nearest strap of its net:
# one at the centre of the core, a west pair at a quarter of its width and
# an east pair at 0.82 of it, both pairs at a quarter and three quarters of
# its height. The decoder's half draws more: with the east pair at three
# quarters (run R31), the strip east of it, fed only sideways through the
# Metal5 straps, dropped 17 to 19.7 mV on VSS in the peak window against 10
# to 12 mV west of the west pair. With the east pair at 0.82 the drop
# east and between the centre and the east pair is balanced (16.6 and
# 15.5 mV). The chip's TopMetal2 straps run east to west, one over each tap
# row, so every VSS tap stands 50 um above its VDD tap.
set report [open $build/reports/2_power_taps.txt w]
puts $report "net layer x_um y_um"
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set centres [lsort -real -unique $centres]
  foreach {fx fy} {0.25 0.25 0.82 0.25 0.5 0.5 0.25 0.75 0.82 0.75} {
    set want [expr {$core_x0 + $fx * ($core_x1 - $core_x0)}]
    set best [lindex $centres 0]
    foreach x $centres {
      if {abs($x - $want) < abs($best - $want)} {
        set best $x
      }
    }
    set y [expr {$core_y0 + $fy * ($core_y1 - $core_y0) + ($net eq "VSS" ? 50.0 : 0.0)}]
    puts $report [format "%s TopMetal1 %.2f %.2f" $net $best $y]
  }
}
close $report

write_stage 2_power
