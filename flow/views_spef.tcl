source flow/views.tcl
set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# ROUTED WIRES
# A placed database has no signal wires, and extraction would then write a
# SPEF without wire parasitics, so every connected signal net must have
# its wire.
set connected 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr connected
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] == $connected} {
  error "[$block getName] has no routed signal wires ($connected connected nets): extract from the routed database"
}
if {[llength $unrouted]} {
  error "[llength $unrouted] of $connected connected signal nets have no wire, for example [lrange $unrouted 0 9]"
}
puts "routed signal nets: $connected"

# EXTRACTION AT THE CORNER
# The database is not written afterwards, because extraction drops the
# router's patches.
if {[llength $::env(VIEWS_RC_SCALE)] != 3} {
  error "VIEWS_RC_SCALE needs resistance, coupling and ground factors for $corner"
}
lassign $::env(VIEWS_RC_SCALE) resistance coupling ground
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
write_spef $views/${design}_$corner.spef
