# ============================================================================
# utilization.tcl : cell and macro area over a block's core
# ============================================================================

# Standard cells with taps and row ends, plus macros, over the core area, in
# percent. Fill and decap cells (CORE SPACER) are left out.
proc utilization_of {block} {
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] / $scale * [$master getHeight] / $scale}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] / $scale * [$core dy] / $scale)}]
}
