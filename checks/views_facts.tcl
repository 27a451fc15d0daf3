# usage: VIEWS_DB=... FACTS=... openroad -exit -no_init checks/views_facts.tcl
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FACTS) w]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# OUTLINE AND PINS
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts $out "supply [$bterm getName] [$bterm getSigType]"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName]\
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}

# SUPPLY STRAPS ON THE TOP LAYER
set top_level 0
set top_layer ""
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
      }
    }
  }
}
puts $out "top_layer $top_layer"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "layer [$layer getName] [$layer getRoutingLevel]"
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
        puts $out "strap $net $top_layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
}

# INSTANCES AND NETS
# Fill and decap cells have no signal pin and stay out of the netlist view.
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr instances
  }
}
puts $out "instances $instances"
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr nets
  }
}
puts $out "nets $nets"

# CONSTANT OUTPUTS
# An output driven by a tie cell has no timing arc.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      puts $out "constant [$bterm getName]"
    }
  }
}
close $out
