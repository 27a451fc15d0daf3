source flow/setup.tcl
read_stage 1_synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
# ABC's buffers go before sizing the outline; placement repair adds what it needs.
remove_buffers

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop]} {
    set twin [[ord::get_db] findMaster sg13g2_s$flop]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}

# OUTLINE
# Utilization counts cells and macros over the core. The placed cell area is
# the synthesized area plus the scan flops' growth plus an allowance for
# placement repair and ties, which added 15% on this netlist.
set utilization 0.52
set aspect 1.6
set repair_allowance 0.15
set placed_estimate [expr {($cell_area + $scan_growth) * (1.0 + $repair_allowance)}]
set core_area [expr {($placed_estimate + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

set site_width 0.48
set row_height 3.78
set line_width 784.48                   ;# both macros
set line_height 191.34                  ;# 512x64
set buffer_height 118.78                ;# 256x64
set column_gap 60.0
set back_gap 60.0
set line_street [expr {75 * $row_height}]
set buffer_street [expr {52 * $row_height}]
set spine_min 300.0
set band_min 150.0

# The macro layout sets a floor on the outline. A netlist far below the
# planned size (a partial RTL) gets an outline grown to fit, at the same aspect.
set width_min [expr {2 * $line_width + $column_gap + $spine_min + $line_width}]
set west_height [expr {4 * $line_height + 2 * $line_street + $back_gap + $band_min}]
set east_height [expr {8 * $buffer_height + 4 * $buffer_street + 3 * $back_gap + $band_min}]
set height_min [expr {max($west_height, $east_height)}]
set scale [expr {max(1.0, $width_min / $core_width, $height_min / $core_height)}]
if {$scale > 1.0} {
  puts "WARNING: outline grown by [format %.3f $scale] to fit the macro plan"
}
set core_width [expr {ceil($core_width * $scale / $site_width) * $site_width}]
set core_height [expr {ceil($core_height * $scale / $row_height) * $row_height}]

set margin_x [expr {21 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# TRACKS
# Metal1 to Metal5 on the cells' own grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACROS
# Each pair shares a street: the R0 macro above it faces down, the MX macro
# below it faces up. Pin edges sit on row boundaries so that every street is
# a whole number of rows.
proc snap_row {y} {
  return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}
proc snap_site {x} {
  return [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
}
proc place_sram {name x y orient} {
  set inst ""
  foreach candidate [$::block getInsts] {
    if {[[$candidate getMaster] isBlock] && [string match "${name}/*" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    error "no macro found under $name"
  }
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set ::macro_box($name) [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
    [expr {[$box getDX] / double($::dbu)}] [expr {[$box getDY] / double($::dbu)}]]
  puts [format "macro %-14s %-32s %-3s at %9.3f %9.3f" $name [[$inst getMaster] getName] $orient \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# West tier: decoder pairs at the north edge, encoder pairs below them.
set column_a $core_x0
set column_b [expr {$core_x0 + ceil(($line_width + $column_gap) / $site_width) * $site_width}]
set west_x1 [expr {$column_b + $line_width}]

set dec_pin [snap_row [expr {$core_y1 - $line_height}]]
set dec_lower [expr {$dec_pin - $line_street - $line_height}]
set enc_pin [snap_row [expr {$dec_lower - $back_gap - $line_height}]]
set enc_lower [expr {$enc_pin - $line_street - $line_height}]

place_sram u_dec_line0 $column_a $dec_pin R0
place_sram u_dec_line1 $column_b $dec_pin R0
place_sram u_dec_line2 $column_a $dec_lower MX
place_sram u_dec_line3 $column_b $dec_lower MX
place_sram u_enc_line0 $column_a $enc_pin R0
place_sram u_enc_line1 $column_b $enc_pin R0
place_sram u_enc_line2 $column_a $enc_lower MX
place_sram u_enc_line3 $column_b $enc_lower MX

# East column, top to bottom: coefficient, precinct, fetch, payload.
set east_x [snap_site [expr {$core_x1 - $line_width}]]
set top $core_y1
set east_pairs {{u_dec_coef0 u_dec_coef1} {u_enc_prec0 u_enc_prec1} {u_dec_fetch0 u_dec_fetch1} {u_enc_pay0 u_enc_pay1}}
foreach pair $east_pairs {
  set pin [snap_row [expr {$top - $buffer_height}]]
  set lower [expr {$pin - $buffer_street - $buffer_height}]
  place_sram [lindex $pair 0] $east_x $pin R0
  place_sram [lindex $pair 1] $east_x $lower MX
  set top [expr {$lower - $back_gap}]
}
set east_band_top [expr {$top + $back_gap}]
set west_band_top $enc_lower

# KEEP-OUTS
# A hard halo round every macro, and soft blockages over the channels between
# macros and their mouths, so that the placer leaves them to the router.
set halo 8.0
proc blockage {x0 y0 x1 y1 soft} {
  set b [odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  if {$soft} {
    $b setSoft
  }
  return $b
}
foreach name [array names macro_box] {
  lassign $macro_box($name) x y w h
  blockage [expr {max($core_x0, $x - $halo)}] [expr {max($core_y0, $y - $halo)}] \
    [expr {min($core_x1, $x + $w + $halo)}] [expr {min($core_y1, $y + $h + $halo)}] 0
}
cut_rows -halo_width_x $halo -halo_width_y $halo

set mouth 20.0
set column_a_x1 [expr {$column_a + $line_width}]
foreach name {u_dec_line0 u_dec_line2 u_enc_line0 u_enc_line2} {
  lassign $macro_box($name) x y w h
  blockage [expr {$column_a_x1 + $halo}] $y [expr {$column_b - $halo}] [expr {$y + $h}] 1
}
blockage $core_x0 [expr {$dec_lower - $back_gap + $halo}] [expr {$west_x1 + $mouth}] [expr {$dec_lower - $halo}] 1
foreach upper {u_dec_coef1 u_enc_prec1 u_dec_fetch1} {
  lassign $macro_box($upper) x y w h
  blockage [expr {$east_x - $mouth}] [expr {$y - $back_gap + $halo}] $core_x1 [expr {$y - $halo}] 1
}

# PINS
# Every pin is on the south edge in the order of the pin order file. Pins
# alternate between Metal2 and Metal4 at 2.4 um, so each layer has 4.8 um.
# The streams start at the west end, the AXI ports below the spine, and the
# clocks keep a three-slot gap on either side.
set pitch 2.4
set group_gap 4
set clock_gap 3
set groups {}
set names {}
set stream [open flow/pin_order.txt]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[string index $line 0] eq "#"} {
    if {[llength $names]} {
      lappend groups $names
    }
    set names {}
    continue
  }
  lappend names $line
}
close $stream
lappend groups $names

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set ordered [concat {*}$groups]
if {[lsort $ordered] ne [lsort $ports]} {
  error "pin order file and the netlist's ports differ"
}

proc slots_for {names} {
  set slots 0
  foreach name $names {
    incr slots [expr {$name in {core_clk reg_clk} ? 1 + 2 * $::clock_gap : 1}]
  }
  return $slots
}
set late_slots 0
foreach names [lrange $groups 2 end] {
  incr late_slots [expr {[slots_for $names] + $group_gap}]
}
set spine_x0 [expr {$west_x1 + $halo}]
set late_start [expr {min($spine_x0, $core_x1 - $late_slots * $pitch)}]

set slot 0
set x [expr {$core_x0 + 10 * $pitch}]
set index 0
foreach names $groups {
  if {$index == 2} {
    set x [expr {max($x, $late_start)}]
  }
  foreach name $names {
    set clock [expr {$name in {core_clk reg_clk}}]
    if {$clock} {
      set x [expr {$x + $clock_gap * $pitch}]
    }
    set layer [expr {$clock || $slot % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list [format %.2f $x] 0] \
      -pin_size {0.26 1.0} -force_to_die_boundary
    if {$clock} {
      set x [expr {$x + $clock_gap * $pitch}]
    }
    set x [expr {$x + $pitch}]
    incr slot
  }
  set x [expr {$x + $group_gap * $pitch}]
  incr index
}
if {$x > $core_x1} {
  error "pins run past the core's east edge at [format %.1f $x] um"
}

# REPORT
set report [open $build/reports/2_floorplan.txt w]
puts $report [format "die_um          %.2f x %.2f" $die_x1 $die_y1]
puts $report [format "core_um         %.2f x %.2f" $core_width $core_height]
puts $report [format "cell_area_um2   %.0f" $cell_area]
puts $report [format "flops           %d" $flop_count]
puts $report [format "scan_growth_um2 %.0f" $scan_growth]
puts $report [format "macro_area_um2  %.0f" $macro_area]
puts $report [format "outline_scale   %.3f" $scale]
puts $report [format "planned_util    %.3f" [expr {($placed_estimate + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "west_band_um    %.1f" [expr {$west_band_top - $core_y0}]]
puts $report [format "east_band_um    %.1f" [expr {$east_band_top - $core_y0}]]
close $report

source flow/report.tcl
report_stage 2_floorplan
write_stage 2_floorplan
