# ============================================================================
# weak_edge_driver.tcl : deliberate test bug, weak driver into a partition
# ============================================================================

# Usage: ODB=<top database> OUT=<bad netlist> openroad -exit weak_edge_driver.tcl
# The partition pin that the weak driver reaches farthest is written to
# OUT with .pin in place of its extension.

read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set weak  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

proc iterm_xy {iterm} {
  global scale
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / $scale}] [expr {$y / $scale}]]
}

# The top's buffer whose wire reaches farthest to a partition input pin
set best ""
set reach 0.0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [iterm_xy $output] x y
  foreach load [[$output getNet] getITerms] {
    if {![[[$load getInst] getMaster] isBlock] || ![$load isInputSignal]} continue
    lassign [iterm_xy $load] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance > $reach} {
      set reach $distance
      set best  [list $inst "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
}
if {$best eq ""} {
  puts "FAIL no top buffer drives a partition pin"
  exit 1
}

lassign $best inst pin
set master [[$inst getMaster] getName]
if {![$inst swapMaster $weak]} {
  puts "FAIL [$inst getName] could not take [$weak getName]"
  exit 1
}
puts [format "%s (%s) now HB1xp67, its wire reaches %s at %.1f um" [$inst getName] $master $pin $reach]

set file [open [file rootname $::env(OUT)].pin w]
puts $file $pin
close $file

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT)
