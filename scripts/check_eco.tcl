# ============================================================================
# check_eco.tcl : ECO bank against its base database
# ============================================================================

# Usage: BASE=<base database> ECO=<ECO database> openroad -exit check_eco.tcl

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

set base [open_block $::env(BASE)]
set eco  [open_block $::env(ECO)]
set unit [expr {double([$base getDbUnitsPerMicron])}]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
}

set cell_limit  200
set chain_limit 395

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Fillers come and go with any change in a row, so they are not counted.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$master isBlock]]
  }
  return $places
}

set before [cell_places $base]
set after  [cell_places $eco]
set added   {}
set moved   {}
set resized {}
set removed {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $before $name]
  if {[lrange $old 1 3] ne [lrange $state 1 3]} {
    lappend moved $name
  } elseif {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} { lappend removed $name }
}
puts [format "cells: %d added, %d moved, %d resized, %d removed" \
  [llength $added] [llength $moved] [llength $resized] [llength $removed]]
puts "removed: [join $removed {, }]"
set changed [expr {[llength $added] + [llength $moved]}]
if {$changed > $cell_limit} {
  fail "cells added or moved: $changed, over the limit of $cell_limit"
}

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

dict for {name state} $before {
  if {![lindex $state 4]} continue
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    fail "macro $name moved, changed or removed"
  }
}
dict for {name state} $after {
  if {[lindex $state 4] && ![dict exists $before $name]} {
    fail "macro $name added"
  }
}

proc pin_shapes {block} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}

set pins_before [pin_shapes $base]
set pins_after  [pin_shapes $eco]
set pin_changes 0
foreach name [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
  if {![dict exists $pins_before $name] || ![dict exists $pins_after $name] ||
      [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    fail "pin $name added, removed or moved"
    incr pin_changes
  }
}
foreach side {xMin yMin xMax yMax} {
  if {[[$base getDieArea] $side] != [[$eco getDieArea] $side]} {
    fail "outline changed at $side"
  }
}
puts "pins: [dict size $pins_after], $pin_changes changed"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each clock net from the clock ports through buffers, inverters and clock
# gates, with its driver and its sinks. The ECO may only add its own new
# flops as sinks of existing nets.
proc clock_nets {block} {
  set nets [dict create]
  set queue {}
  foreach name {core_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} { lappend queue [$bterm getNet] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    set driver "port"
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver "[$inst getName]/$pin"
        continue
      }
      lappend sinks "[$inst getName]/$pin"
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && $pin in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    dict set nets [$net getName] [list $driver [lsort $sinks]]
  }
  return $nets
}

set clocks_before [clock_nets $base]
set clocks_after  [clock_nets $eco]
set new_sinks 0
foreach name [lsort -unique [concat [dict keys $clocks_before] [dict keys $clocks_after]]] {
  if {![dict exists $clocks_before $name] || ![dict exists $clocks_after $name]} {
    fail "clock net $name added or removed"
    continue
  }
  lassign [dict get $clocks_before $name] driver_before sinks_before
  lassign [dict get $clocks_after $name] driver_after sinks_after
  if {$driver_before ne $driver_after} {
    fail "clock net $name: driver $driver_before became $driver_after"
  }
  foreach sink $sinks_before {
    if {$sink ni $sinks_after} { fail "clock net $name lost sink $sink" }
  }
  foreach sink $sinks_after {
    if {$sink in $sinks_before} continue
    set cell [string range $sink 0 [expr {[string last / $sink] - 1}]]
    if {$cell in $added && [string match SDF* [lindex [dict get $after $cell] 0]]} {
      incr new_sinks
    } else {
      fail "clock net $name gained sink $sink, which is not a new flop"
    }
  }
}
puts "clock tree: [dict size $clocks_after] nets, $new_sinks new flops as sinks"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain runs from scan_in[i] through SI and the inverting QN, with
# buffers and delay cells between flops, to scan_out[i].
proc next_si {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return ""
}

set chained [dict create]
set longest 0
set chains 0
foreach bterm [$eco getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set flop [next_si [$bterm getNet]]
  set length 0
  while {$flop ne ""} {
    if {[dict exists $chained [$flop getName]]} {
      fail "flop [$flop getName] is in two chains or a loop"
      break
    }
    dict set chained [$flop getName] [$bterm getName]
    incr length
    set flop [next_si [[$flop findITerm QN] getNet]]
  }
  if {!$length} continue
  incr chains
  set longest [expr {max($longest, $length)}]
  if {$length > $chain_limit} {
    fail "chain of [$bterm getName]: $length flops, over the limit of $chain_limit"
  }
}
foreach inst [$eco getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $chained [$inst getName]]} {
    fail "scan flop [$inst getName] is in no chain"
  }
}
foreach name $added {
  if {[string match SDF* [lindex [dict get $after $name] 0]] && [dict exists $chained $name]} {
    puts "new flop $name: chain of [dict get $chained $name]"
  }
}
puts "scan: $chains chains, longest $longest flops, [dict size $chained] flops chained"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS"
