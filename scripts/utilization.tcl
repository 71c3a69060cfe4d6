# ============================================================================
# utilization.tcl : cell and macro area over a block's core
# ============================================================================

# LEF area of a master in um2, at the block's database units
proc master_area {master scale} {
  return [expr {[$master getWidth] / $scale * [$master getHeight] / $scale}]
}

# Standard-cell area with taps and row ends, macro area and core area in
# um2. Fill and decap cells (CORE SPACER) are left out.
proc areas_of {block} {
  set scale  [expr {double([$block getDbUnitsPerMicron])}]
  set cells  0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master $scale]}]
    } else {
      set cells [expr {$cells + [master_area $master $scale]}]
    }
  }
  set core [$block getCoreArea]
  return [dict create cells $cells macros $macros \
    core [expr {[$core dx] / $scale * [$core dy] / $scale}]]
}

# Utilization target: standard cells plus macros over the core, in percent
proc utilization_of {block} {
  set areas [areas_of $block]
  dict with areas {
    return [expr {100.0 * ($cells + $macros) / $core}]
  }
}

# Density: standard cells over the core area that macros leave free, in
# percent
proc density_of {block} {
  set areas [areas_of $block]
  dict with areas {
    return [expr {100.0 * $cells / ($core - $macros)}]
  }
}
