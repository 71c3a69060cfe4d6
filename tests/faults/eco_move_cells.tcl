# ============================================================================
# eco_move_cells.tcl : deliberate test bug, 201 cells one site east
# ============================================================================

# Usage: ODB=<database> OUT=<bad copy> openroad -exit eco_move_cells.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  if {[incr moved] == 201} break
}
puts "$moved cells moved"
write_db $::env(OUT)
