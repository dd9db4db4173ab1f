# Bad case for the top abstract: an M7 shape of the block's own inside a bus stripe must stop it.
# Reads the routed top, adds a VDD strap piece in the first stripe, and writes the abstract to LEF.
source flow/common.tcl
source flow/lichen/setup.tcl
source flow/lichen/abstract.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set stripe {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $fabric_layer} {
    set stripe $box
    break
  }
}
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set x [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $fabric_layer] [expr {$x - 100}] 10000 [expr {$x + 100}] 12000 STRIPE
write_top_abstract $::env(LEF)
