# usage: openroad -exit -no_init checks/make_bad_floorplan.tcl (CHECK_DB in, CHECK_BAD_DB out)
# Writes a copy of a placed database with one macro mirrored about the y axis,
# one street narrowed to 25 um and one pin moved to the north edge;
# check_floorplan.tcl must fail on it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_enc_prec1/*" [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

set west [[$block findInst u_enc_line0/u_sram] getBBox]
set east [$block findInst u_enc_line1/u_sram]
$east setPlacementStatus PLACED
$east setLocation [expr {[$west xMax] + 25 * [$block getDbUnitsPerMicron]}] [[$east getBBox] yMin]
$east setPlacementStatus FIRM

set die [$block getDieArea]
foreach bpin [[$block findBTerm "in_tdata\[0\]"] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
  }
  odb::dbBPin_destroy $bpin
}
set bterm [$block findBTerm "in_tdata\[0\]"]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

write_db $::env(CHECK_BAD_DB)
