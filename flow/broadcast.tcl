# BROADCAST TREES
# Control nets with many sinks spread over the core (resets, scan enable)
# get a buffer tree built by the sinks' places: the sinks are cut across
# the wider side of their box, between the groups they need, until each
# group holds at most broadcast_fanout sinks, a buffer at each group's
# centre drives the group, and the buffers are grouped the same way, level
# by level, until the net's own driver has at most broadcast_fanout loads.
#
# Cause: gain-based buffering (repair_design -buffer_gain) groups a net's
# sinks by their required times, not by place. On run R19 one buffer of the
# reset tree, u_dec_hlift/gain4594, drove six registers at x = 3,118 to
# 3,203 um and two at x = 1,259 and 1,850 um; the global router laid that
# net in 7,502 um of guides, 1.67 pF, and its slew of 8.77 ns put the
# reset recovery at -6.425 ns on global routes. The same pattern held the
# reset net of R17 (6,477 um routed across a 2,391 um box).
#
# Only control nets are rebuilt: nets whose sinks are, at least 90% of
# them, asynchronous reset or set pins or scan enables (the reset trees and
# the scan enable), and whose sinks span at least broadcast_span um of half
# perimeter. Run R20 rebuilt every spread net with 32 or more sinks (63
# nets, the wide selects and enables of the lifting units among them), and
# setup after the tree fell from -2.555 to -2.747 ns, TNS from -169 to
# -465 ns: those nets' sinks differ in slack, which gain buffering uses.
# Clock nets (any sink on a clock pin) are left alone.
set broadcast_pins {RESET_B SET_B SCE}

set broadcast_fanout 16
set broadcast_min_sinks 32
set broadcast_span 1000.0
set broadcast_master sg13g2_buf_8

proc broadcast_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  # The cut splits the groups that the items need, not the items, in half,
  # so that groups come out close to the limit.
  set sorted [lsort -integer -index $axis $items]
  set count [llength $sorted]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [broadcast_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [broadcast_groups [lrange $sorted $cut end] $limit]]
}

proc broadcast_tree {net master limit} {
  set block [ord::get_db_block]
  set level {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend level [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  foreach item $level {
    [lindex $item 2] disconnect
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set made 0
  while {[llength $level] > $limit} {
    set next {}
    foreach group [broadcast_groups $level $limit] {
      set sx 0
      set sy 0
      foreach item $group {
        incr sx [lindex $item 0]
        incr sy [lindex $item 1]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set name "broadcast[incr ::broadcast_count]"
      set inst [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $inst setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $out
      foreach item $group {
        [lindex $item 2] connect $out
      }
      lappend next [list $cx $cy [$inst findITerm A]]
      incr made
    }
    set level $next
  }
  foreach item $level {
    [lindex $item 2] connect $net
  }
  return $made
}

proc build_broadcast_trees {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::broadcast_master]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sinks 0
    set control 0
    set clock 0
    set x0 ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
      incr sinks
      if {[[$iterm getMTerm] getName] in $::broadcast_pins} {
        incr control
      }
      set box [[$iterm getInst] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMin] [$box yMin]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMin])}]
      set y1 [expr {max($y1, [$box yMin])}]
    }
    if {$clock || $sinks < $::broadcast_min_sinks || $control < 0.9 * $sinks} {
      continue
    }
    if {($x1 - $x0 + $y1 - $y0) / double($dbu) >= $::broadcast_span} {
      lappend chosen $net
    }
  }
  set buffers 0
  foreach net $chosen {
    set made [broadcast_tree $net $master $::broadcast_fanout]
    puts [format "broadcast tree: %-40s %3d buffers" [$net getName] $made]
    incr buffers $made
  }
  puts "broadcast trees: [llength $chosen] nets, $buffers buffers"
}

set broadcast_count 0
