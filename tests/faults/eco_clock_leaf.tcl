# ============================================================================
# eco_clock_leaf.tcl : deliberate test bug, one flop on another clock leaf
# ============================================================================

# Usage: ODB=<database> OUT=<bad copy> openroad -exit eco_clock_leaf.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {[llength $leaves] && [$clock getName] ne [[lindex $leaves 0 1] getName]} {
    [[lindex $leaves 0 0] findITerm CLK] connect $clock
    puts "[[lindex $leaves 0 0] getName] moved to [$clock getName]"
    break
  }
  lappend leaves [list $inst $clock]
}
write_db $::env(OUT)
