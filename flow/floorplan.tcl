source flow/setup.tcl
read_stage 1_synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Frozen at RTL freeze. The utilization that results is reported below.
set site_width 0.48
set row_height 3.78
set die_x1 3530.40
set die_y1 2211.30
set core_x0 [expr {21 * $site_width}]
set core_y0 [expr {2 * $row_height}]
set core_x1 [expr {$die_x1 - $core_x0}]
set core_y1 [expr {$die_y1 - $core_y0}]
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

proc snap_row {y} {
  return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}
proc snap_site {x} {
  return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

# STREET WIDTHS
# Every net between a pair and the logic below leaves through the street's
# mouth on Metal2 or Metal4, because the turned macros block Metal1 to Metal4
# and Metal3 runs across. A street gets at least the width at which its nets
# fill 80% of the mouth's tracks after the global router's adjustments
# (0.65 on Metal2, 0.15 on Metal4, as in the global route stage).
set mouth_tracks_per_um [expr {(1.0 - 0.65) / 0.48 + (1.0 - 0.15) / 0.48}]
set mouth_fill 0.80
proc pair_nets {pair} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set inside 0
    set outside [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      set owner [lindex [split [[$iterm getInst] getName] /] 0]
      if {$owner in $pair} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$inside && $outside} {
      incr count
    }
  }
  return $count
}

# MACRO PLAN
# All pairs are turned so that each macro is 784.48 um tall with its pin edge
# upright. The west macro of a pair is R90 (pins east) and the east one MXR90
# (pins west), so that they face each other across the street and every
# macro keeps its supply strips on the same rows. The band variant puts all
# eight pairs in one band along the north edge; the split variant keeps the
# payload and fetch pairs out of it, standing above the AXI pins with their
# streets open at both ends.
set variant [expr {[info exists ::env(FLOORPLAN_VARIANT)] ? $::env(FLOORPLAN_VARIANT) : "split"}]
set macro_long 784.48
set pair_channel 10.08
# Placement adds buffers, ties and scan links to the nets through a mouth.
# On run R6 the payload pair's south mouth carried 418 nets against the
# netlist's 294, so a low street is sized for half as many again.
set low_growth 1.5
set low_bottom [expr {$core_y0 + 40 * $row_height}]
switch $variant {
  band {
    set band {{u_enc_line0 u_enc_line1} {u_enc_line2 u_enc_line3} {u_dec_line0 u_dec_line1} {u_dec_line2 u_dec_line3}
      {u_enc_prec0 u_enc_prec1} {u_enc_pay0 u_enc_pay1} {u_dec_fetch0 u_dec_fetch1} {u_dec_coef0 u_dec_coef1}}
    set low {}
  }
  split {
    set band {{u_enc_line0 u_enc_line1} {u_enc_line2 u_enc_line3} {u_enc_prec0 u_enc_prec1}
      {u_dec_line0 u_dec_line1} {u_dec_line2 u_dec_line3} {u_dec_coef0 u_dec_coef1}}
    set low {{u_enc_pay0 u_enc_pay1} {u_dec_fetch0 u_dec_fetch1}}
  }
  default {
    error "unknown FLOORPLAN_VARIANT $variant"
  }
}

# FROZEN MACRO PLAN
# The split variant's macros stand where the sizing below put them on the
# netlist of run R7, with the encoder line streets 15.36 um narrower each and
# the coefficient street 30.72 um wider, because run R8's placement put 515
# nets through the coefficient mouth against its budget of 509. The pins and
# the straps that carry the supply taps are placed from these positions, so
# a netlist change no longer shifts them, and the floorplan check holds
# every mouth to its budget after placement.
#
# The precinct pair stands between the encoder and decoder line pairs, and
# every pair keeps its street width. With the precinct pair east of the decoder
# line pairs (runs R9 to R14), u_enc_group's precinct write data ran east and
# u_dec_vlift's line write data ran west along the band's lower edge, over
# the macros' bottom ends, where run R14's router left 540 Metal5 shorts over
# u_dec_line3 alone. Counted on R14's placement, nets times the distance from
# each unit's mean x to the pair's street centre fall from 561,000 to
# 402,000 net-um. The pins keep their positions (see PINS).
if {$variant eq "split"} {
  array set frozen_x {
    u_enc_line0  10.08    u_enc_line1  402.72
    u_enc_line2  604.32   u_enc_line3  993.12
    u_enc_prec0  1194.72  u_enc_prec1  1568.64
    u_dec_line0  1697.76  u_dec_line1  2146.08
    u_dec_line2  2347.68  u_dec_line3  2796.00
    u_dec_coef0  2997.12  u_dec_coef1  3401.54
    u_enc_pay0   2600.16  u_enc_pay1   2939.52
    u_dec_fetch0 3068.16  u_dec_fetch1 3401.54
  }
}

proc macro_of {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${name}/*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro found under $name"
}
proc macro_width {name} {
  set master [[macro_of $name] getMaster]
  return [expr {[$master getHeight] / double($::dbu)}]
}
proc place_sram {name x y orient} {
  set inst [macro_of $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set ::macro_box($name) [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
  puts [format "macro %-14s %-32s %-5s at %9.3f %9.3f" $name [[$inst getMaster] getName] $orient $x $y]
}

# Band streets share what the macros and channels leave, each given at
# least its mouth budget where the width allows.
set report_streets {}
set macro_sum 0.0
set need_sum 0.0
foreach pair $band {
  lassign $pair west east
  set macro_sum [expr {$macro_sum + [macro_width $west] + [macro_width $east]}]
  set nets($west) [pair_nets $pair]
  set need($west) [expr {$nets($west) / $mouth_fill / $mouth_tracks_per_um}]
  set need_sum [expr {$need_sum + $need($west)}]
}
set street_sum [expr {$core_x1 - $core_x0 - $macro_sum - ([llength $band] - 1) * $pair_channel}]
set spare [expr {$street_sum - $need_sum}]
set band_y [snap_row [expr {$core_y1 - $macro_long}]]
set x $core_x0
set index 0
foreach pair $band {
  lassign $pair west east
  if {$spare >= 0} {
    set street [expr {$need($west) + $spare / [llength $band]}]
  } else {
    set street [expr {$need($west) * $street_sum / $need_sum}]
  }
  incr index
  set west_x [snap_site $x]
  set east_x [snap_site [expr {$west_x + [macro_width $west] + $street}]]
  if {$index == [llength $band]} {
    set east_x [expr {$core_x1 - [macro_width $east]}]
  }
  if {[info exists frozen_x($west)]} {
    set west_x $frozen_x($west)
    set east_x $frozen_x($east)
  }
  place_sram $west $west_x $band_y R90
  place_sram $east $east_x $band_y MXR90
  set street_x0 [expr {$west_x + [macro_width $west]}]
  lappend report_streets [list $west $east $street_x0 $east_x $nets($west)]
  set x [expr {$east_x + [macro_width $east] + $pair_channel}]
}
set band_bottom $band_y

# The low pairs stand side by side against the east edge of the core, with
# the band's channel between them and their bottoms 40 rows above the pins.
# With a strip of logic east of them, run R5 put units on both sides, whose
# nets then crossed the macros on Metal5 alone.
set low_width [expr {([llength $low] - 1) * $pair_channel}]
foreach pair $low {
  lassign $pair west east
  set nets($west) [pair_nets [list $west $east]]
  set low_street_width($west) [expr {$nets($west) * $low_growth / $mouth_fill / $mouth_tracks_per_um}]
  set low_width [expr {$low_width + [macro_width $west] + $low_street_width($west) + [macro_width $east]}]
}
set x [expr {$core_x1 - $low_width}]
foreach pair $low {
  lassign $pair west east
  set west_x [snap_site $x]
  set east_x [snap_site [expr {$west_x + [macro_width $west] + $low_street_width($west)}]]
  if {$pair eq [lindex $low end]} {
    set east_x [expr {$core_x1 - [macro_width $east]}]
  }
  if {[info exists frozen_x($west)]} {
    set west_x $frozen_x($west)
    set east_x $frozen_x($east)
  }
  set y [snap_row $low_bottom]
  place_sram $west $west_x $y R90
  place_sram $east $east_x $y MXR90
  lappend report_streets [list $west $east [expr {$west_x + [macro_width $west]}] $east_x $nets($west)]
  set x [expr {$east_x + [macro_width $east] + $pair_channel}]
}

# KEEP-OUTS
# A hard halo round every macro. The channels between pairs are narrower
# than two halos, so they get no rows.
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
  lassign $macro_box($name) x0 y0 x1 y1
  blockage [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $halo)}] \
    [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $halo)}] 0
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Every pin is on the south edge in the order of the pin order file, each
# group centred below the street or logic that it serves where its
# neighbours leave room. Pins alternate between Metal2 and Metal4 at 2.4 um,
# so each layer has 4.8 um, and the clocks keep a three-slot gap on either
# side.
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

proc street_centre {west} {
  foreach street $::report_streets {
    lassign $street name east x0 x1
    if {$name eq $west} {
      return [expr {($x0 + $x1) / 2.0}]
    }
  }
  error "no street for $west"
}
proc slots_for {names} {
  set slots 0
  foreach name $names {
    incr slots [expr {$name in {core_clk reg_clk} ? 1 + 2 * $::clock_gap : 1}]
  }
  return $slots
}

# Input stream below the first encoder line pair, output stream below the
# decoder line pairs, AXI write and read below the payload and fetch
# streets, register port and core controls packed east of them. The output
# stream's anchor is the number that the decoder line pairs gave it before
# the precinct pair moved between the line pairs, so that no pin moves.
set anchors [list [street_centre u_enc_line0] 1839.51 \
  [street_centre u_enc_pay0] [street_centre u_dec_fetch0] 0.0 0.0]
set starts {}
set previous_end [expr {$core_x0 + 10 * $pitch}]
foreach names $groups anchor $anchors {
  set width [expr {[slots_for $names] * $pitch}]
  set start [expr {max($anchor - $width / 2.0, $previous_end + $group_gap * $pitch)}]
  lappend starts $start
  set previous_end [expr {$start + $width}]
}
set limit [expr {$core_x1 - 10 * $pitch}]
for {set index [expr {[llength $groups] - 1}]} {$index >= 0} {incr index -1} {
  set width [expr {[slots_for [lindex $groups $index]] * $pitch}]
  set start [expr {min([lindex $starts $index], $limit - $width)}]
  lset starts $index $start
  set limit [expr {$start - $group_gap * $pitch}]
}
if {[lindex $starts 0] < $core_x0} {
  error "pins do not fit on the south edge"
}

set slot 0
foreach names $groups start $starts {
  set x [expr {round($start / 0.01) * 0.01}]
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
}

# REPORT
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set report [open $build/reports/2_floorplan.txt w]
puts $report [format "variant         %s" $variant]
puts $report [format "die_um          %.2f x %.2f" $die_x1 $die_y1]
puts $report [format "core_um         %.2f x %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "cell_area_um2   %.0f" $cell_area]
puts $report [format "macro_area_um2  %.0f" $macro_area]
puts $report [format "utilization     %.3f (synthesized cells and macros over the core)" \
  [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "band_bottom_um  %.2f" $band_bottom]
puts $report "street          west_macro     east_macro     x0_um     x1_um  width_um  nets  budget"
foreach street $report_streets {
  lassign $street west east x0 x1 count
  set budget [expr {int($mouth_fill * ($x1 - $x0) * $mouth_tracks_per_um)}]
  puts $report [format "street          %-14s %-14s %8.2f %8.2f %8.2f %5d %6d" $west $east $x0 $x1 [expr {$x1 - $x0}] $count $budget]
}
close $report

source flow/report.tcl
report_stage 2_floorplan
write_stage 2_floorplan
