source flow/setup.tcl
read_stage 6_final
set block [ord::get_db_block]

# NET NAMES
# A net that carries the name of an instance stops Verilog readers (a cell
# and a signal of one name). Run R1's spare ties were built that way, so
# such nets get a suffix. Nothing in the layout changes.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets"
write_stage 6_1_names
