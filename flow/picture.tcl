foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The power grid would hide the cells, so its wires are left out of the picture.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
# About 1500 pixels across the die.
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[$die dx] / 1500.0 / [[ord::get_db_block] getDbUnitsPerMicron]}] $::env(FLOW_IMAGE)
