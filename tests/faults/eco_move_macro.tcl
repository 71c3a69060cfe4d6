# ============================================================================
# eco_move_macro.tcl : deliberate test bug, one SRAM a site west
# ============================================================================

# Usage: ODB=<database> OUT=<bad copy> openroad -exit eco_move_macro.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - 54}] $y
  puts "[$inst getName] moved"
  break
}
write_db $::env(OUT)
