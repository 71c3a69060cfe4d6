# ============================================================================
# eco_move_pin.tcl : deliberate test bug, in_ready two tracks north
# ============================================================================

# Usage: ODB=<database> OUT=<bad copy> openroad -exit eco_move_pin.tcl

read_db $::env(ODB)
set bterm [[ord::get_db_block] findBTerm in_ready]

set shapes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
foreach shape $shapes {
  lassign $shape layer x0 y0 x1 y1
  odb::dbBox_create $bpin $layer $x0 [expr {$y0 + 96}] $x1 [expr {$y1 + 96}]
}
$bpin setPlacementStatus PLACED
puts "in_ready moved by 0.096 um"
write_db $::env(OUT)
