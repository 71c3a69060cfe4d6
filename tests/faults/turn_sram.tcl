# ============================================================================
# turn_sram.tcl : deliberate test bug, one bank SRAM turned away from its pair
# ============================================================================

# Usage: ODB=<placed bank> OUT=<bad copy> openroad -exit turn_sram.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0" && $macro eq ""} {
    set macro $inst
  }
}
if {$macro eq ""} {
  puts "FAIL no SRAM in R0 found"
  exit 1
}
$macro setPlacementStatus PLACED
$macro setOrient MY
write_db $::env(OUT)
