source flow/views.tcl
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# LEF ABSTRACT
# Metal1 to TopMetal1 are obstructed over the whole outline, so the chip
# crosses the block on TopMetal2 alone and reaches the pins from the
# outline's edge. The abstract by itself stops at the block's outermost
# shapes and left strips of 7 to 10 um inside the outline open on every
# layer, where the fill added to the GDS can lie and where a chip route was
# seen to cross the block on Metal5.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set die [$block getDieArea]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef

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
