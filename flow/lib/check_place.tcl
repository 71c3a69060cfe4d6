# ============================================================================
# check_place.tcl : placed database against constraints and grid
# ============================================================================

source flow/lib/common.tcl
load_stage 3_place

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name in the SDC that matches nothing is an STA warning in this log,
# which make fails on.
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/check_setup.rpt
set channel [open $reports/check_setup.rpt]
set text [read $channel]
close $channel
if {[string trim $text] ne ""} {
  lappend failures "check_setup: see $reports/check_setup.rpt"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "$name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_place: [llength $macros] macros legal, supplies connected, every endpoint constrained"
