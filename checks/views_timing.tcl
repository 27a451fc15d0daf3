# usage: VIEWS_DB=... VIEWS_CORNER=... VIEWS_ARCS="port:clock ..." TIMING=... openroad -exit -no_init checks/views_timing.tcl
source flow/views.tcl
set corner $::env(VIEWS_CORNER)
read_corner_libs $corner
read_db $::env(VIEWS_DB)

# CONSTRAINTS AS THE TIMING MODEL READS THEM
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# Each arc is taken from the clock port's ideal edge: inputs arrive at 0,
# outputs drive a known load, and neither uncertainty nor derate is added.
# The model leaves out the SDC's 5% derates (its arcs came out 4 to 5%
# below the derated timing at every corner), so that the chip derates the
# block once, as one of its own cells.
# The load is the first point of every table that the model writes, so no
# interpolation comes between the two.
set load 0.001
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
set arcs {}
foreach item $::env(VIEWS_ARCS) {
  lassign [split $item :] name clock
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    set_load $load $port
  }
  lappend arcs [list $name $clock [get_property $port direction]]
}
read_spef $views/${design}_$corner.spef
set_propagated_clock [all_clocks]

# The timer's own unit is the second.
proc ns {value} {
  return [format %.5f [expr {$value * 1e9}]]
}

set out [open $::env(TIMING) w]
foreach arc $arcs {
  lassign $arc name clock direction
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    if {$direction eq "output"} {
      set ends [find_timing_paths -${edge}_to $port -path_delay max]
      if {![llength $ends]} {
        error "no $edge path to $name"
      }
      puts $out "output $name $clock $edge $load [ns [[lindex $ends 0] data_arrival_time]]"
    } else {
      # A path end lasts only until the next search, so each is read at once.
      set setup [find_timing_paths -${edge}_from $port -path_delay max]
      if {![llength $setup]} {
        error "no $edge setup path from $name"
      }
      puts $out "setup $name $clock $edge [format %.5f [expr {$period - [ns [[lindex $setup 0] slack]]}]]"
      set hold [find_timing_paths -${edge}_from $port -path_delay min]
      if {![llength $hold]} {
        error "no $edge hold path from $name"
      }
      puts $out "hold $name $clock $edge [format %.5f [expr {-[ns [[lindex $hold 0] slack]]}]]"
    }
  }
}
close $out
