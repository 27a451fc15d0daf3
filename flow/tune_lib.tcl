# PROCEDURES OF THE SECOND TUNING ROUND
# The first tuning stage (flow/tune.tcl) holds the same procedures inline;
# they are copied here unchanged for flow/tune2.tcl, so that the first stage's
# script, and with it the key of its database, stays as it ran (R30T).
# Comments on each are in flow/tune.tcl. New cells are named after
# ::tune_prefix, so that they stay apart from the first stage's.
set ::tune_prefix tune2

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
        set tie_name "${::tune_prefix}_tie_$::tune_ties"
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
proc tune_insert_buffer {net loads master x y} {
  set block [ord::get_db_block]
  set name "${::tune_prefix}_buf_$::tune_buffers"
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
      tune_insert_buffer $net [list $iterm] sg13g2_buf_4 $x $y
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
    tune_insert_buffer $net $far sg13g2_buf_16 $dx $dy
    incr at_drivers
  }
  puts "tune: buffers at long nets: $at_pins beside macro pins, $at_drivers beside drivers"
}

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

# ANTENNA NETS BY LAYER HOPPING
# The layers on which a net breaks an antenna rule, from a check_antennas
# report: a dict of net name to the highest such layer.
proc antenna_layers {file} {
  set layers {}
  set net ""
  set layer ""
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set layer ""
    } elseif {[regexp {^\s*Layer: (\S+)} $line -> layer]} {
    } elseif {[string match "*(VIOLATED)*" $line] && $net ne "" && $layer ne ""} {
      set order {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}
      if {![dict exists $layers $net] || [lsearch $order $layer] > [lsearch $order [dict get $layers $net]]} {
        dict set layers $net $layer
      }
    }
  }
  close $report
  return $layers
}

# A net that still breaks an antenna rule after the diode rounds (R30T:
# u_enc_pay0/net54454, a scan-data net whose Metal2 run to a flop's SCD pin
# read 335 against 200 after six rounds, its diodes reached only through
# Metal3) loses its wire and gets the box guides off the macros on the layers
# above the one it breaks, and every layer only over its pins' gcells, so
# that the long run is laid above and each gate sees a short piece below.
# A net that breaks the rule on Metal5 keeps Metal2 to Metal5.
proc hop_nets {layers {gcell 7200}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pin_layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend pin_layers [$tech findLayer $name]
  }
  set routing {Metal2 Metal3 Metal4 Metal5}
  set hopped 0
  dict for {name layer} $layers {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set index [lsearch $routing [string map {Via Metal} $layer]]
    set above [expr {$index >= 0 && $index < 3 ? [lrange $routing [expr {$index + 1}] end] : $routing}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set b [$term getBBox]
      lappend pins [list [expr {(([$b xMin] + [$b xMax]) / 2) / $gcell * $gcell}] \
                      [expr {(([$b yMin] + [$b yMax]) / 2) / $gcell * $gcell}]]
    }
    box_guides $net $pins $gcell $pin_layers
    # keep the box's rectangles only on the layers above
    set keep {}
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      lappend keep [list [[$guide getLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    $net clearGuides
    set pin_boxes {}
    foreach pin $pins {
      lassign $pin cx cy
      lappend pin_boxes [list [expr {$cx - $gcell}] [expr {$cy - $gcell}] [expr {$cx + 2 * $gcell}] [expr {$cy + 2 * $gcell}]]
    }
    foreach box [lsort -unique $keep] {
      lassign $box lname x0 y0 x1 y1
      set is_pin [expr {[list $x0 $y0 $x1 $y1] in $pin_boxes}]
      if {!$is_pin && $lname ni $above} {
        continue
      }
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      set l [$tech findLayer $lname]
      odb::dbGuide_create $net $l $l $rect 0
    }
    incr hopped
    puts "tune2: $name routed above [expr {$index >= 0 && $index < 3 ? $layer : "no layer"}] outside its pins' gcells"
  }
  return $hopped
}
