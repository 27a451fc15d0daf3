# usage: openroad -exit -no_init checks/check_floorplan.tcl (CHECK_DB names the database,
# CHECK_CHAINS=1 asks for stitched chains)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/bixbyite_wfs/3_place.odb"}]
set want_chains [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 1}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$die dx]) / [$die dy]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set summary [format "utilization %.3f, die %.1f x %.1f um, aspect %.2f" $utilization [um [$die dx]] [um [$die dy]] $aspect]
if {abs($utilization - 0.52) > 0.04} {
  fail "$summary: utilization outside 0.48 to 0.56"
} elseif {abs($aspect - 1.6) > 0.1} {
  fail "$summary: aspect outside 1.5 to 1.7"
} else {
  pass $summary
}

# MACROS
set expected {u_enc_line0 u_enc_line1 u_enc_line2 u_enc_line3 u_enc_prec0 u_enc_prec1 u_enc_pay0 u_enc_pay1
  u_dec_fetch0 u_dec_fetch1 u_dec_coef0 u_dec_coef1 u_dec_line0 u_dec_line1 u_dec_line2 u_dec_line3}
set found {}
set macro_faults 0
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
foreach inst $macros {
  set name [$inst getName]
  set owner [lindex [split $name /] 0]
  lappend found $owner
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R90 MXR90}} {
    fail "$name is oriented [$inst getOrient], not R90 or MXR90"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
    incr macro_faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
    incr macro_faults
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] &&
        [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
      incr macro_faults
    }
  }
}
if {[lsort $found] ne [lsort $expected]} {
  fail "macros found under [lsort $found], expected [lsort $expected]"
} elseif {!$macro_faults} {
  pass "16 macros, each R90 or MXR90, fixed, on the manufacturing grid, inside the core, none overlapping"
}

# KEEP-OUTS
# No standard cell within the halo of a macro.
set halo [expr {round(8.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo + 1 && [$box xMin] < [$keep xMax] + $halo - 1 &&
        [$box yMax] > [$keep yMin] - $halo + 1 && [$box yMin] < [$keep yMax] + $halo - 1} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside an 8 um macro halo"
} else {
  pass "no cell inside a macro halo"
}

# STREET MOUTHS
# Each pair faces its street, the west macro R90 and the east one MXR90, and
# the nets that leave a street through a mouth may fill at most 80% of the
# mouth's Metal2 and Metal4 tracks after the global router's adjustments,
# which are read from the global route stage. A net leaves through the
# mouth nearer its outside pins.
set adjust(Metal2) ""
set adjust(Metal4) ""
set stream [open flow/groute.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_global_routing_layer_adjustment (\S+) ([0-9.]+)} $line -> layers value]} {
    foreach layer {Metal2 Metal4} {
      if {[regexp {^Metal(\d)(?:-Metal(\d))?$} $layers -> low high]} {
        set high [expr {$high eq "" ? $low : $high}]
        set level [string index $layer end]
        if {$level >= $low && $level <= $high} {
          set adjust($layer) $value
        }
      }
    }
  }
}
close $stream
if {$adjust(Metal2) eq "" || $adjust(Metal4) eq ""} {
  fail "no Metal2 or Metal4 layer adjustment found in flow/groute.tcl"
  set adjust(Metal2) 1.0
  set adjust(Metal4) 1.0
}
set pitch [expr {round(0.48 * $dbu)}]
set tracks_per_dbu [expr {(2.0 - $adjust(Metal2) - $adjust(Metal4)) / $pitch}]

set streets {}
foreach west $macros {
  if {[$west getOrient] ne "R90"} {
    continue
  }
  set west_box [$west getBBox]
  set east ""
  foreach candidate $macros {
    set box [$candidate getBBox]
    if {[$candidate getOrient] eq "MXR90" && [$box yMin] == [$west_box yMin] && [$box xMin] >= [$west_box xMax]
        && ($east eq "" || [$box xMin] < [[$east getBBox] xMin])} {
      set east $candidate
    }
  }
  if {$east eq ""} {
    fail "[$west getName] faces no MXR90 macro across a street"
    continue
  }
  set owner [lindex [split [$west getName] /] 0]
  set partner [string range $owner 0 end-1][expr {[string index $owner end] + 1}]
  if {[lindex [split [$east getName] /] 0] ne $partner} {
    fail "$owner faces [$east getName] across its street, not $partner"
  }
  lappend streets [list $west $east [$west_box xMax] [$west_box yMin] [[$east getBBox] xMin] [$west_box yMax]]

}
if {[llength $streets] != 8} {
  fail "[llength $streets] streets found, expected 8"
}

# Macro pins sit on the macro's own edge, so the street takes them in.
set reach [expr {round(1.0 * $dbu)}]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed, so the street mouths cannot be counted"
}
set mouth_faults 0
foreach street $streets {
  lassign $street west east x0 y0 x1 y1
  set mouth(north,$west) 0
  set mouth(south,$west) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [$inst getBBox]
    }
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
  foreach street $streets {
    lassign $street west east x0 y0 x1 y1
    set inside 0
    set north 0
    set south 0
    set middle [expr {($y0 + $y1) / 2}]
    foreach point $points {
      lassign $point x y
      if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 && $y <= $y1} {
        incr inside
      } elseif {$y >= $middle} {
        incr north
      } else {
        incr south
      }
    }
    if {$inside && $north} {
      incr mouth(north,$west)
    }
    if {$inside && $south} {
      incr mouth(south,$west)
    }
  }
}
foreach street $streets {
  lassign $street west east x0 y0 x1 y1
  set budget [expr {int(0.8 * ($x1 - $x0) * $tracks_per_dbu)}]
  set name [lindex [split [$west getName] /] 0]
  foreach side {south north} {
    set count $mouth($side,$west)
    if {$side eq "north" && $count == 0} {
      continue
    }
    set line [format "%s mouth of the %s street (%.1f um): %d nets, budget %d" $side $name [um [expr {$x1 - $x0}]] $count $budget]
    if {$count > $budget} {
      fail $line
      incr mouth_faults
    } else {
      puts "     $line"
    }
  }
}
if {!$mouth_faults && [llength $streets] == 8} {
  pass "8 streets, each mouth within 80% of its adjusted Metal2 and Metal4 tracks"
}

# PINS
set order {}
set stream [open flow/pin_order.txt]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend order $line
  }
}
close $stream
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
if {[lsort $order] ne [lsort $ports]} {
  fail "pin order file and the database's ports differ"
}
set last_x -1
set pin_faults 0
foreach name $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] pin shapes"
    incr pin_faults
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] != [$die yMin]} {
    fail "$name is not on the south edge"
    incr pin_faults
  }
  if {$layer ni {Metal2 Metal4}} {
    fail "$name is on $layer"
    incr pin_faults
  }
  if {$x - $last_x < round(2.4 * $dbu) && $last_x >= 0} {
    fail "$name is [format %.2f [um [expr {$x - $last_x}]]] um from the pin before it in the order"
    incr pin_faults
  }
  set last_x $x
}
if {!$pin_faults} {
  pass "[llength $order] pins on the south edge in the pin order file's order, Metal2 and Metal4, 2.4 um or more apart"
}

# ROUTING LAYERS
set top_signal [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set top_supply ""
set supply_faults 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr supply_faults
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > 5} {
  fail "signal routing reaches $top_signal"
} elseif {$supply_faults} {
  fail "$supply_faults supply shapes above TopMetal1"
} else {
  pass "signals route up to $top_signal, supply no higher than TopMetal1"
}

# SCAN CHAINS
# Each scan_out is traced back through the scan inputs to its scan_in.
if {$want_chains} {
  set chain_faults 0
  set lengths {}
  for {set index 0} {$index < 16} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set first_stage_end 0
    set reached ""
    while {$net ne "NULL" && $length < 100000} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set reached [$bterm getName]
          }
        }
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      if {![string match sg13g2_sdf* $master]} {
        break
      }
      if {$length == 0 && [string match "*first_stage*" [$driver getName]]} {
        set first_stage_end 1
      }
      incr length
      set net [[$driver findITerm SCD] getNet]
    }
    lappend lengths $length
    if {$reached ne "scan_in\[$index\]"} {
      fail "scan_out\[$index\] does not trace back to scan_in\[$index\] (reached '$reached' after $length flops)"
      incr chain_faults
    } elseif {$first_stage_end} {
      fail "chain $index ends on a synchronizer's first stage"
      incr chain_faults
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set stitched [tcl::mathop::+ {*}$lengths]
  if {$stitched != $scan_flops} {
    fail "chains hold $stitched of $scan_flops scan flops"
  } elseif {!$chain_faults} {
    pass "16 chains from scan_in to scan_out, lengths $lengths"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
