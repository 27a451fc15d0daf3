# usage: openroad -exit -no_init checks/make_bad_grid.tcl (CHECK_DB in, CHECK_BAD_DB out)
# Writes a copy of a database with the VDD strap over the periphery window of
# u_enc_pay0 removed, stacks and all; check_grid.tcl must fail on it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [[$block findInst u_enc_pay0/u_sram] getBBox]
set window_x0 [expr {[$macro xMax] - round(38.8 * $dbu)}]
set window_x1 [$macro xMax]

set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
      continue
    }
    if {[$box xMin] >= $window_x0 && [$box xMax] <= $window_x1} {
      lappend straps [list $swire [$box xMin] [$box xMax]]
    }
  }
}
set doomed {}
foreach strap $straps {
  lassign $strap swire strap_x0 strap_x1
  foreach box [$swire getWires] {
    if {[$box xMin] >= $strap_x0 && [$box xMax] <= $strap_x1} {
      lappend doomed $box
    }
  }
}
foreach box [lsort -unique $doomed] {
  odb::dbSBox_destroy $box
}
set removed [llength [lsort -unique $doomed]]
puts "removed $removed shapes"
if {!$removed} {
  error "no VDD strap found over the periphery window of u_enc_pay0"
}
write_db $::env(CHECK_BAD_DB)
