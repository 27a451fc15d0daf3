source flow/views.tcl
set corner $::env(VIEWS_CORNER)

# ONE CORNER A SESSION
# With the slow and fast corners loaded together, the fast model took the
# slow clock-to-output (0.7 to 4.1 ns late on the clock-tree database), so
# each corner is written in a session of its own.
read_corner_libs $corner
read_db $::env(VIEWS_DB)
read_spef $views/${design}_$corner.spef

# FUNC MODE WITHOUT INPUT DRIVERS
# write_timing_model counts the driving cell of an input into every arc from
# it, and the chip counts its own driver again. Through the clock ports that
# added 0.3 to 0.4 ns to every arc at the slow corner, and on data inputs it
# hid a median 36 ps of hold. So set_driving_cell is skipped while the SDC
# is read, and every input sees an ideal edge at its pin.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# TIMING MODEL
set_propagated_clock [all_clocks]
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# SUPPLY PINS
# The model lists the supply ports as plain inputs. They become pg_pin
# groups, as in the kit's SRAM views, so that the chip sees no unconnected
# input.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$model has no nom_voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
      set level $voltage
    }
    GROUND {
      set type primary_ground
      set level 0.0
    }
    default {
      continue
    }
  }
  set pin "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set pg_pin "    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }\n"
  if {[string first $pin $text] < 0} {
    error "$model has no plain pin $name to turn into a pg_pin"
  }
  set text [string map [list $pin $pg_pin] $text]
  append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text
set channel [open $model w]
puts -nonewline $channel $text
close $channel
