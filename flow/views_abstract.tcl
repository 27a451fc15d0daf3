source flow/views.tcl
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect {box} {
  return "[um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]]"
}

# SIGNAL PINS
# Positions and layers as placed, in the order of the pin order file.
set order {}
set stream [open flow/pin_order.txt]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend order $line
  }
}
close $stream

set pins {}
foreach name $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$name of the pin order file is not a port of the database"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    error "$name has no pin shape"
  }
  lappend pins [list $name [$bterm getIoType] $shapes]
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$signal_count != [llength $pins]} {
  error "the database has $signal_count signal ports, the pin order file [llength $pins]"
}

# SUPPLY TAPS
# Each tap of the grid report must lie on a TopMetal1 strap of its net. The
# supply pin is the strap across its width, as long as it is wide, centred
# on the tap.
set tap_file $::env(VIEWS_TAPS)
set taps {}
set stream [open $tap_file]
gets $stream header
while {[gets $stream line] >= 0} {
  if {[llength $line] != 4} {
    error "unparsed line in $tap_file: $line"
  }
  lassign $line net layer x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set strap {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer &&
          $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set strap $box
      }
    }
  }
  if {$strap eq ""} {
    error "tap $net at $x $y is on no $layer shape of $net in [$block getName]"
  }
  set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
  lappend taps [list $net $layer [$strap xMin] [expr {$py - $half}] [$strap xMax] [expr {$py + $half}]]
}
close $stream
foreach net {VDD VSS} {
  if {[llength [lsearch -all -index 0 $taps $net]] == 0} {
    error "$tap_file has no tap of $net"
  }
}

# OBSTRUCTED LAYERS
# Every routing layer from Metal1 up to the highest one that the grid
# reaches is obstructed over the whole outline, but for a gap of one
# spacing around every pin, which leaves each edge pin open to the south.
# The chip then reaches the block on TopMetal2 alone.
set top_level 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
}

proc free_rects {x0 y0 x1 y1 holes} {
  set cuts [list $x0 $x1]
  foreach hole $holes {
    lappend cuts [expr {max($x0, min($x1, [lindex $hole 0]))}] [expr {max($x0, min($x1, [lindex $hole 2]))}]
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  set open {}
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set left [lindex $cuts $i]
    set right [lindex $cuts [expr {$i + 1}]]
    set spans {}
    foreach hole $holes {
      if {[lindex $hole 0] < $right && [lindex $hole 2] > $left} {
        lappend spans [list [lindex $hole 1] [lindex $hole 3]]
      }
    }
    set free {}
    set y $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$bottom > $y} {
        lappend free [list $y $bottom]
      }
      set y [expr {max($y, $top)}]
    }
    if {$y < $y1} {
      lappend free [list $y $y1]
    }
    # a run of slabs with the same free spans becomes one rectangle
    set still {}
    foreach item $open {
      lassign $item start span
      if {$span in $free} {
        lappend still $item
      } else {
        lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    set open $still
    foreach span $free {
      if {[lsearch -exact -index 1 $open $span] < 0} {
        lappend open [list $left $span]
      }
    }
  }
  foreach item $open {
    lassign $item start span
    lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rects
}

set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set name [$layer getName]
  set gap [$layer getSpacing]
  set holes {}
  foreach pin $pins {
    foreach shape [lindex $pin 2] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $name} {
        lappend holes [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
      }
    }
  }
  foreach tap $taps {
    lassign $tap net tap_layer x0 y0 x1 y1
    if {$tap_layer eq $name} {
      lappend holes [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
    }
  }
  lappend obstructions $name [free_rects [$die xMin] [$die yMin] [$die xMax] [$die yMax] $holes]
}

# LEF ABSTRACT
set lef [open $views/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [expr {[$die xMax] - [$die xMin]}]] BY [um [expr {[$die yMax] - [$die yMin]}]] ;"
foreach pin $pins {
  lassign $pin name direction shapes
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT"
  foreach shape $shapes {
    puts $lef "      LAYER [lindex $shape 0] ;\n        RECT [rect [lrange $shape 1 4]] ;"
  }
  puts $lef "    END\n  END $name"
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  foreach tap [lsearch -all -inline -index 0 $taps $net] {
    puts $lef "      LAYER [lindex $tap 1] ;\n        RECT [rect [lrange $tap 2 5]] ;"
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach {name rects} $obstructions {
  puts $lef "    LAYER $name ;"
  foreach box $rects {
    puts $lef "      RECT [rect $box] ;"
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
puts "LEF: [llength $pins] signal pins, [llength $taps] supply taps, obstructions on [dict keys $obstructions]"

# PIN ORDER
# West to east along the south edge, with the centre of each pin shape.
set pin_file [open $views/${design}_pins.txt w]
puts $pin_file "pin direction layer x_um y_um"
foreach pin [lsort -real -index 3 [lmap pin $pins {
  lassign $pin name direction shapes
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  list $name [string tolower $direction] $layer [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]
}]] {
  puts $pin_file [join $pin " "]
}
close $pin_file

# NETLIST
# Fill and decap cells have no signal pin and are left out. Antenna diodes
# stay, because they load their nets and the SPEF names their pins.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $views/$design.v
