# CELLS OVER THE MACROS
# Repair drops buffers where the wire runs, and a wire to a macro pin runs
# on the macro's edge, where no row lies. The legalizer then takes such a
# cell to the nearest row that its group allows: a cell outside every street
# group may not enter a street, so a buffer meant for a street's pin went
# below the band instead (run R16's ECO probe: 308 cells moved more than
# 50 um, up to 836.7 um). Before legalization, each ungrouped movable cell
# whose centre lies on a macro or its halo is moved to the nearest point
# that has a row: in a street, joining that street's group, or outside the
# streets, whichever is nearer in a straight line.
proc move_off_macros {{halo_um 8.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo_um * $dbu)}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend macros [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
    }
  }
  set streets {}
  foreach region [$block getRegions] {
    if {![string match street_* [$region getName]]} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend streets [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set row_h 0
  array set rows {}
  foreach row [$block getRows] {
    set b [$row getBBox]
    set row_h [expr {[$b yMax] - [$b yMin]}]
    lappend rows([expr {([$b yMin] - [$core yMin]) / $row_h}]) [list [$b xMin] [$b xMax]]
  }
  set step [expr {$dbu / 2}]
  set moved 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set b [$inst getBBox]
    set w [expr {[$b xMax] - [$b xMin]}]
    set h [expr {[$b yMax] - [$b yMin]}]
    set x [expr {([$b xMin] + [$b xMax]) / 2}]
    set y [expr {([$b yMin] + [$b yMax]) / 2}]
    set over 0
    foreach m $macros {
      lassign $m x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set over 1
        break
      }
    }
    if {!$over} {
      continue
    }
    set best ""
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      for {set d $step} {$d < 900 * $dbu} {incr d $step} {
        set px [expr {$x + $dx * $d}]
        set py [expr {$y + $dy * $d}]
        if {$px < [$core xMin] || $px >= [$core xMax] || $py < [$core yMin] || $py >= [$core yMax]} {
          break
        }
        set hit ""
        foreach s $streets {
          lassign $s x0 y0 x1 y1 group
          # a cell at the band's top or foot still counts as beside a street
          if {$px >= $x0 && $px < $x1 && $py >= $y0 - 2 * $row_h && $py < $y1 + 2 * $row_h} {
            set hit [list street $group $y0 $y1]
            break
          }
        }
        if {$hit eq ""} {
          set inside 0
          foreach m $macros {
            lassign $m x0 y0 x1 y1
            if {$px >= $x0 && $px < $x1 && $py >= $y0 && $py < $y1} {
              set inside 1
              break
            }
          }
          if {!$inside} {
            set index [expr {($py - [$core yMin]) / $row_h}]
            if {[info exists rows($index)]} {
              foreach seg $rows($index) {
                if {$px >= [lindex $seg 0] && $px < [lindex $seg 1]} {
                  set hit [list rows "" 0 0]
                  break
                }
              }
            }
          }
        }
        if {$hit ne ""} {
          if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $dx $dy {*}$hit]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best d dx dy kind group y0 y1
    set nx [expr {[$b xMin] + $dx * ($d + $w / 2 + $step)}]
    set ny [expr {[$b yMin] + $dy * ($d + $h / 2 + $step)}]
    if {$kind eq "street"} {
      set ny [expr {min(max($ny, $y0), $y1 - $h)}]
    }
    $inst setLocation $nx $ny
    incr moved
    if {$kind eq "street"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "cells over the macros: $moved moved to the nearest row, $joined of them into a street"
}

# GUIDES OF DETOURED NETS
# The incremental global route lays the nets that the repair unwired on a
# grid that every other net's guides already fill, and it routes a share of
# them far round (R16's ECO probe: 340 of 6,773 nets longer than twice
# their cells' half perimeter plus 500 um, one of 700.6 um laid in
# 8,395 um; -infinite_cap changed nothing). So the guides of the touched
# nets are kept before that route, and a net whose new guides are that long
# gets instead the union of the old guides of every net that its pins were
# on before the repair, with a box on every routing layer over each pin's
# gcell and its neighbours. That is done only where each pin's gcell lies
# within one gcell of an old guide; otherwise the new guides stay.
proc snapshot_guides {names} {
  set block [ord::get_db_block]
  set saved {}
  foreach name $names {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    dict set saved $name $boxes
  }
  return $saved
}

proc net_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    lappend xs [$b xMin]
    lappend ys [$b yMin]
  }
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    lappend xs [$b xMin]
    lappend ys [$b yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Length of a net's guides, each box counted by its long side less one gcell.
proc guide_length {net gcell} {
  set length 0
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    set length [expr {$length + max([$b xMax] - [$b xMin], [$b yMax] - [$b yMin]) - $gcell}]
  }
  return $length
}

# names: the touched nets; old: snapshot_guides before the route;
# before: cell_state before the repair. Returns the number of nets whose
# guides were replaced.
proc restore_detoured_guides {names old before {gcell 7200}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pin_layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend pin_layers [$tech findLayer $name]
  }
  set detoured 0
  set restored 0
  set boxed 0
  set box_kinds [dict create cut 0 lowered 0 whole 0]
  foreach name $names {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set half [net_half_perimeter $net]
    if {[guide_length $net $gcell] <= 2 * $half + 500 * $gcell / 7.2} {
      continue
    }
    incr detoured
    # the nets that its pins were on before the repair
    set parents [list $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $before [$inst getName]]} {
        continue
      }
      set old_nets [lindex [dict get $before [$inst getName]] 4]
      set index 0
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[[$other getMTerm] getName] eq [[$iterm getMTerm] getName]} {
          lappend parents [lindex $old_nets $index]
        }
        incr index
      }
    }
    set union {}
    foreach parent [lsort -unique $parents] {
      if {[dict exists $old $parent]} {
        lappend union {*}[dict get $old $parent]
      }
    }
    if {$union eq ""} {
      continue
    }
    # a pin's own shapes, not its cell's box: on a macro the cell's centre
    # lies hundreds of um from the pin
    set pins {}
    foreach iterm [$net getITerms] {
      set b [$iterm getBBox]
      lappend pins [list [expr {(([$b xMin] + [$b xMax]) / 2) / $gcell * $gcell}] \
                      [expr {(([$b yMin] + [$b yMax]) / 2) / $gcell * $gcell}]]
    }
    foreach bterm [$net getBTerms] {
      set b [$bterm getBBox]
      lappend pins [list [expr {(([$b xMin] + [$b xMax]) / 2) / $gcell * $gcell}] \
                      [expr {(([$b yMin] + [$b yMax]) / 2) / $gcell * $gcell}]]
    }
    set reached 1
    foreach pin $pins {
      lassign $pin cx cy
      set near 0
      foreach box $union {
        lassign $box layer via_layer x0 y0 x1 y1
        if {$x0 <= $cx + 2 * $gcell && $x1 >= $cx - $gcell && $y0 <= $cy + 2 * $gcell && $y1 >= $cy - $gcell} {
          set near 1
          break
        }
      }
      if {!$near} {
        set reached 0
        break
      }
    }
    if {!$reached} {
      dict incr box_kinds [box_guides $net $pins $gcell $pin_layers]
      incr boxed
      continue
    }
    $net clearGuides
    foreach box [lsort -unique $union] {
      lassign $box layer via_layer x0 y0 x1 y1
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net $layer $via_layer $rect 0
    }
    foreach pin $pins {
      lassign $pin cx cy
      set rect [odb::Rect]
      $rect init [expr {$cx - $gcell}] [expr {$cy - $gcell}] [expr {$cx + 2 * $gcell}] [expr {$cy + 2 * $gcell}]
      foreach layer $pin_layers {
        odb::dbGuide_create $net $layer $layer $rect 0
      }
    }
    incr restored
  }
  puts "detoured guides: $detoured nets, old guides restored on $restored, box guides on $boxed"
  puts "box guides: [dict get $box_kinds cut] off the macros, [dict get $box_kinds lowered] taken below the band, [dict get $box_kinds whole] whole boxes over macros"
  return [expr {$restored + $boxed}]
}

# BOX GUIDES
# A detoured net whose pins no old guide reaches (a buffer that legalization
# put away from the nets it splits) kept its detoured guides until R21E:
# there, u_dec_line3/net17599, from hold buffer hold17609 below the band to
# an SRAM data pin 334 um away in the street, was given guides over
# 1,735 x 1,440 um and routed in 6,252 um (1.18 pF), which set the stage's
# worst slack; 242 of the 288 detoured nets were left so. Such a net now
# gets one box over its pins, widened by five gcells so that a pin on a
# macro's edge is reached from the street beside it, on Metal2 to Metal5,
# and its pins' gcells on every layer. The detailed router finds its own
# path inside the box.
#
# The box leaves out every gcell that lies wholly on a macro. Run R23E's
# sign-off found 16 Metal5 shorts over u_dec_line3 and u_dec_line1, each
# with a box-guided net (u_dec_line3/net17266, u_dec_line1/net12719) that
# crossed the macro on Metal5, where the SRAM grid leaves few tracks and the
# macro's own read-data nets already run; probe R22B, the same ECO without
# box guides, ended with 2 router violations instead of R22E's 90. Metal1
# to Metal4 are blocked there anyway. When the pins are not joined inside
# the box without the macros (two pins on either side of a macro), the box
# is taken down below the band; if they are still not joined, the whole box
# stays, and the net is counted.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  return $boxes
}

# Gcells of the box [x0, x1) x [y0, y1) that lie wholly on a macro, as a
# dict of "i,j" keys.
proc box_blocked {x0 y0 x1 y1 gcell macros} {
  set blocked {}
  foreach m $macros {
    lassign $m mx0 my0 mx1 my1
    set i0 [expr {max(0, int(ceil(($mx0 - $x0) / double($gcell))))}]
    set i1 [expr {min(($x1 - $x0) / $gcell, ($mx1 - $x0) / $gcell)}]
    set j0 [expr {max(0, int(ceil(($my0 - $y0) / double($gcell))))}]
    set j1 [expr {min(($y1 - $y0) / $gcell, ($my1 - $y0) / $gcell)}]
    for {set i $i0} {$i < $i1} {incr i} {
      for {set j $j0} {$j < $j1} {incr j} {
        dict set blocked "$i,$j" 1
      }
    }
  }
  return $blocked
}

# Whether every pin's gcell is joined to the first one through gcells of
# the box that are not blocked; a pin's own gcell and its neighbours count
# as open, as its guides there are on every layer.
proc box_joined {x0 y0 x1 y1 gcell blocked pins} {
  set nx [expr {($x1 - $x0) / $gcell}]
  set ny [expr {($y1 - $y0) / $gcell}]
  set open {}
  set targets {}
  foreach pin $pins {
    lassign $pin cx cy
    set pi [expr {($cx - $x0) / $gcell}]
    set pj [expr {($cy - $y0) / $gcell}]
    lappend targets "$pi,$pj"
    for {set i [expr {$pi - 1}]} {$i <= $pi + 1} {incr i} {
      for {set j [expr {$pj - 1}]} {$j <= $pj + 1} {incr j} {
        dict set open "$i,$j" 1
      }
    }
  }
  set start [lindex $targets 0]
  set seen [dict create $start 1]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    lassign [split $cell ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set a [expr {$i + $di}]
      set b [expr {$j + $dj}]
      if {$a < 0 || $b < 0 || $a >= $nx || $b >= $ny || [dict exists $seen "$a,$b"]} {
        continue
      }
      if {[dict exists $blocked "$a,$b"] && ![dict exists $open "$a,$b"]} {
        continue
      }
      dict set seen "$a,$b" 1
      lappend queue "$a,$b"
    }
  }
  foreach target $targets {
    if {![dict exists $seen $target]} {
      return 0
    }
  }
  return 1
}

# The open gcells of the box as rectangles: runs along each gcell row,
# rows with the same runs merged.
proc box_rects {x0 y0 x1 y1 gcell blocked} {
  set nx [expr {($x1 - $x0) / $gcell}]
  set ny [expr {($y1 - $y0) / $gcell}]
  set rects {}
  set previous ""
  set first 0
  for {set j 0} {$j <= $ny} {incr j} {
    set runs {}
    if {$j < $ny} {
      set start -1
      for {set i 0} {$i <= $nx} {incr i} {
        set free [expr {$i < $nx && ![dict exists $blocked "$i,$j"]}]
        if {$free && $start < 0} {
          set start $i
        } elseif {!$free && $start >= 0} {
          lappend runs [list $start $i]
          set start -1
        }
      }
    }
    if {$j == $ny || $runs ne $previous} {
      foreach run $previous {
        lassign $run a b
        lappend rects [list [expr {$x0 + $a * $gcell}] [expr {$y0 + $first * $gcell}] \
                         [expr {min($x1, $x0 + $b * $gcell)}] [expr {min($y1, $y0 + $j * $gcell)}]]
      }
      set previous $runs
      set first $j
    }
  }
  return $rects
}

proc box_guides {net pins gcell pin_layers {margin 5}} {
  set tech [ord::get_db_tech]
  set core [[ord::get_db_block] getCoreArea]
  set macros [macro_boxes]
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 0]
    lappend ys [lindex $pin 1]
  }
  set cx0 [expr {[$core xMin] / $gcell * $gcell}]
  set cy0 [expr {[$core yMin] / $gcell * $gcell}]
  set x0 [expr {max($cx0, [tcl::mathfunc::min {*}$xs] - $margin * $gcell)}]
  set y0 [expr {max($cy0, [tcl::mathfunc::min {*}$ys] - $margin * $gcell)}]
  set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + ($margin + 1) * $gcell)}]
  set y1 [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + ($margin + 1) * $gcell)}]
  set x1 [expr {$x0 + ($x1 - $x0) / $gcell * $gcell}]
  set y1 [expr {$y0 + ($y1 - $y0) / $gcell * $gcell}]
  set blocked [box_blocked $x0 $y0 $x1 $y1 $gcell $macros]
  set kind cut
  if {![box_joined $x0 $y0 $x1 $y1 $gcell $blocked $pins]} {
    # below the band: under the lowest macro foot in the box's columns
    set foot $y0
    foreach m $macros {
      lassign $m mx0 my0 mx1 my1
      if {$mx1 > $x0 && $mx0 < $x1 && $my1 > $y0 && $my0 < $y1} {
        set foot [expr {min($foot, $my0)}]
      }
    }
    set y0 [expr {max($cy0, ($foot / $gcell - $margin) * $gcell)}]
    set y0 [expr {$y1 - ($y1 - $y0) / $gcell * $gcell}]
    set blocked [box_blocked $x0 $y0 $x1 $y1 $gcell $macros]
    set kind lowered
    if {![box_joined $x0 $y0 $x1 $y1 $gcell $blocked $pins]} {
      set blocked {}
      set kind whole
    }
  }
  $net clearGuides
  set rects [box_rects $x0 $y0 $x1 $y1 $gcell $blocked]
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    foreach r $rects {
      set rect [odb::Rect]
      $rect init {*}$r
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
  foreach pin $pins {
    lassign $pin cx cy
    set rect [odb::Rect]
    $rect init [expr {$cx - $gcell}] [expr {$cy - $gcell}] [expr {$cx + 2 * $gcell}] [expr {$cy + 2 * $gcell}]
    foreach layer $pin_layers {
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
  return $kind
}
