source flow/setup.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LOGIC CELLS
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] \
        || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GROUP SITES
# The core is cut into 180 um bins, and every bin that holds logic gets one
# group at the logic cell nearest the centroid of the bin's cells. Taking a
# cell's own position keeps the group out of macros and blockages, so the
# legalizer moves it only a few microns. The bin size sets the spare count
# with nine gates a group.
set bin [expr {180 * $dbu}]
array set members {}
foreach point $logic {
  lappend members([expr {[lindex $point 0] / $bin}],[expr {[lindex $point 1] / $bin}]) $point
}
set sites {}
foreach key [lsort -dictionary [array names members]] {
  set x 0
  set y 0
  foreach point $members($key) {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $members($key)]}]
  set y [expr {$y / [llength $members($key)]}]
  set best ""
  set best_distance 0
  foreach point $members($key) {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lappend sites $best
}

# A bin's group can lie up to a diagonal away from a cell in its corner.
# Each cell that no site reaches within 130 um gets a site of its own. The
# other 20 um of the 150 um are left for legalization and for the cells
# that the clock tree and repair add later.
set reach [expr {130 * $dbu}]
array set site_bins {}
proc add_site_bin {point} {
  lappend ::site_bins([expr {[lindex $point 0] / $::bin}],[expr {[lindex $point 1] / $::bin}]) $point
}
foreach site $sites {
  add_site_bin $site
}
set added 0
foreach point $logic {
  set column [expr {[lindex $point 0] / $bin}]
  set row [expr {[lindex $point 1] / $bin}]
  set covered 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![info exists site_bins([expr {$column + $dx}],[expr {$row + $dy}])]} {
        continue
      }
      foreach site $site_bins([expr {$column + $dx}],[expr {$row + $dy}]) {
        if {hypot([lindex $site 0] - [lindex $point 0], [lindex $site 1] - [lindex $point 1]) <= $reach} {
          set covered 1
          break
        }
      }
    }
  }
  if {!$covered} {
    lappend sites $point
    add_site_bin $point
    incr added
  }
}
puts "spare group sites: [llength $sites], $added of them added for coverage"

# SPARE GATES
# The flop is left free of dont_touch, since a dont_touch flop stops the
# clock tree builder (ODB-0370). It is not a scan flop, so the chains stay
# as stitched.
set recipe {
  nand2 sg13g2_nand2_1
  nand3 sg13g2_nand3_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_1
  buf sg13g2_buf_1
  and2 sg13g2_and2_1
  a21oi sg13g2_a21oi_1
  mux2 sg13g2_mux2_1
  flop sg13g2_dfrbpq_1
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout 8
set spare_count 0
set tie_count 0
set untouchable {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A group is laid out round its site in lines of about 20 um, one row
# apart, and the legalizer then finds each cell a free site close by.
set line_start 0
proc place_in_group {inst} {
  global x y line_start dbu row_height
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  if {$x - $line_start > 20 * $dbu} {
    set x $line_start
    set y [expr {$y + $row_height}]
  }
}

set group 0
foreach site $sites {
  set prefix [format "spare_%03d" $group]
  set line_start [expr {[lindex $site 0] - 10 * $dbu}]
  set x $line_start
  set y [expr {[lindex $site 1] - $row_height}]
  set inputs {}
  foreach {kind cell} $recipe {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    place_in_group $inst
    if {$kind ne "flop"} {
      lappend untouchable $inst
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
    incr spare_count
  }

  # GROUP TIES
  # Every input is tied low, so the flop stays in reset. One tie serves up
  # to eight inputs, the kit's default fanout limit, since a group's cells
  # lie within a few microns of each other.
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set name ${prefix}_tie[expr {$first / $tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    place_in_group $tie
    lappend untouchable $tie
    incr tie_count
  }
  incr group
}
puts "spare gates: $spare_count in $group groups, for [llength $logic] logic cells\
  ([format %.2f [expr {100.0 * $spare_count / [llength $logic]}]]%), tie cells: $tie_count"

# DONT TOUCH AND LEGALIZATION
# global_connect skips dont_touch cells, so the supplies are joined first.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
legalize
check_placement
write_stage 4_1_spares

# TIMING
estimate_parasitics -placement
source flow/report.tcl
report_stage 4_1_spares
