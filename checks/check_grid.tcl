# Every VDD!, VDDARRAY! and VSS! strip of every macro must have at least one
# Via4 stack of its own net, or that strip floats on the macro's own metal.
# Sourced by the grid stage on its block; standalone (openroad -exit -no_init
# checks/check_grid.tcl) it reads CHECK_DB and exits 1 on a fault.
set standalone [expr {[info exists ::env(CHECK_DB)] && [[ord::get_db] getChip] eq "NULL"}]
if {$standalone} {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
array unset missing
proc strip_box {inst mbox} {
  set box [$inst getBBox]
  set h [[$inst getMaster] getHeight]
  set mx0 [$mbox xMin]
  set my0 [$mbox yMin]
  set mx1 [$mbox xMax]
  set my1 [$mbox yMax]
  if {[$inst getOrient] eq "R90"} {
    return [list [expr {[$box xMin] + $h - $my1}] [expr {[$box yMin] + $mx0}] \
      [expr {[$box xMin] + $h - $my0}] [expr {[$box yMin] + $mx1}]]
  }
  if {[$inst getOrient] ne "MXR90"} {
    error "[$inst getName] is [$inst getOrient]; the grid expects R90 or MXR90"
  }
  return [list [expr {[$box xMin] + $my0}] [expr {[$box yMin] + $mx0}] \
    [expr {[$box xMin] + $my1}] [expr {[$box yMin] + $mx1}]]
}
set stacks {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend stacks [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set strips 0
set floating 0
foreach inst $macros {
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin [$mterm getName]
    if {$pin ni {VDD! VDDARRAY! VSS!}} {
      continue
    }
    set net [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
    foreach mpin [$mterm getMPins] {
      foreach mbox [$mpin getGeometry] {
        if {[[$mbox getTechLayer] getName] ne "Metal4"} {
          continue
        }
        incr strips
        lassign [strip_box $inst $mbox] sx0 sy0 sx1 sy1
        set found 0
        foreach stack $stacks {
          lassign $stack stack_net vx0 vy0 vx1 vy1
          if {$stack_net eq $net && $vx0 < $sx1 && $vx1 > $sx0 && $vy0 < $sy1 && $vy1 > $sy0} {
            set found 1
            break
          }
        }
        if {!$found} {
          incr floating
          incr missing([$inst getName],$pin)
        }
      }
    }
  }
}
puts "macro supply strips: $strips, without a stack: $floating"
foreach key [lsort [array names missing]] {
  puts "  without a stack: $key $missing($key)"
}
set grid_faults [expr {$strips ? $floating : 1}]

if {$standalone} {
  if {$grid_faults} {
    puts "GRID CHECK FAILED ($grid_faults)"
    exit 1
  }
  puts "GRID CHECK PASSED"
}
