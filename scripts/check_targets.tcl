# ============================================================================
# check_targets.tcl : placed level against floorplan and scan targets
# ============================================================================

# Usage: DESIGN=<level> ODB=<placed database> openroad -exit check_targets.tcl

set design $::env(DESIGN)
set odb    $::env(ODB)
source flow/$design/setup.tcl
source scripts/keepout.tcl
source scripts/utilization.tcl
read_db $odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc um {value} {
  global unit
  return [expr {$value / $unit}]
}

proc fail {text} {
  global failures
  lappend failures $text
}

# ----------------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------------

# Utilization in percent, the route layer, the most flops a chain may hold,
# and the edge of each port group.
set targets {
  accb_bank  {utilization 52 layer M6 chain_limit 395 chains BANK_SCAN_CHAINS
              edges {in_* W drain_* E}}
  accb_drain {utilization 58 layer M6 chain_limit 400 chains DRAIN_SCAN_CHAINS
              edges {bank_* W drain_go W drain_resume W out_* E exp_wr_* N}}
  accb_top   {utilization {} layer M7 chain_limit 400 chains TOP_SCAN_CHAINS
              edges {arr_* W res_* E exp_* N ring_* S core_clk S ring_clk S
                     core_rst_n S ring_rst_n S scan_* S test_mode S}}
}
if {![dict exists $targets $design]} {
  puts "FAIL no targets for $design"
  exit 1
}
set target [dict get $targets $design]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$top_route_layer ne [dict get $target layer]} {
  fail "top routing layer is $top_route_layer, not [dict get $target layer]"
}
if {$supply_pin_layer ne [dict get $target layer]} {
  fail "supply pins are on $supply_pin_layer, not [dict get $target layer]"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFFHQ* $name] || [string match DFFLQ* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set utilization [utilization_of $block]
set wanted [dict get $target utilization]
if {$wanted ne "" && abs($utilization - $wanted) > 1.0} {
  fail [format "utilization %.1f%% is more than one point from %d%%" $utilization $wanted]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are stitched later, so the scan plan is judged here: every flop but
# the reset synchronizers is a scan flop, and the level's chains can hold them.
set channel [open rtl/accb_pkg.sv]
set package [read $channel]
close $channel
set parameter [dict get $target chains]
if {![regexp "$parameter\\s*=\\s*(\\d+)" $package -> chains]} {
  fail "$parameter not found in accb_pkg"
  set chains 0
}
set capacity [expr {$chains * [dict get $target chain_limit]}]
if {$scan_flops > $capacity} {
  fail "$scan_flops scan flops exceed $chains chains of [dict get $target chain_limit]"
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops are not scan flops, first [lindex $plain_flops 0]"
}
set scan_inputs 0
foreach term [$block getBTerms] {
  if {[string match scan_in* [$term getName]]} {
    incr scan_inputs
  }
}
if {$design ne "accb_top" && $scan_inputs != $chains} {
  fail "$scan_inputs scan inputs for $chains chains"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc edge_of {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] \
    S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
  set best ""
  set nearest 1e18
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

set checked_pins 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  foreach {pattern side} [dict get $target edges] {
    if {![string match $pattern $name]} continue
    set box [$term getBBox]
    if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
      fail "$name is not placed"
    } elseif {[edge_of $box] ne $side} {
      fail "$name is on the [edge_of $box] edge, not $side"
    }
    incr checked_pins
    break
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$design eq "accb_bank"} {
  if {[llength $macros] != 8} {
    fail "[llength $macros] SRAMs instead of 8"
  }

  # Each SRAM sits within one row of the north edge (its origin is snapped
  # to the M4 tracks), and its M4 pin edge
  # faces the pin edge of its partner across a channel of about 14 um.
  foreach inst $macros {
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      fail "[$inst getName] has orientation $orient"
    }
    if {[$die yMax] - [$box yMax] < 0 || [um [expr {[$die yMax] - [$box yMax]}]] > 0.27} {
      fail "[$inst getName] is not within one row of the north edge"
    }
    set pins_west [expr {$orient in {R0 MX}}]
    set partner ""
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} continue
      set other_west [expr {[$other getOrient] in {R0 MX}}]
      if {$pins_west && !$other_west} {
        set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
      } elseif {!$pins_west && $other_west} {
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      } else {
        continue
      }
      if {$gap >= 12.0 && $gap <= 16.0} {
        set partner [$other getName]
      }
    }
    if {$partner eq ""} {
      fail "[$inst getName] has no facing partner 12 to 16 um across its pin edge"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-out and channels of the top
# ----------------------------------------------------------------------------

if {$design eq "accb_top"} {
  set aspect [expr {double([$die dy]) / [$die dx]}]
  if {$aspect < 1.5 || $aspect > 1.7} {
    fail [format "outline height over width is %.2f, not about 1.6" $aspect]
  }

  # The keep-out is the placement blockage in the north-east corner. It must
  # hold 10% of the outline, and every layer from M1 to M7 must be blocked
  # over it.
  set keepout [find_keepout $block]
  if {$keepout eq ""} {
    fail "no placement blockage in the north-east corner"
  } else {
    set share [expr {100.0 * [$keepout getDX] * [$keepout getDY] / ([$die dx] * double([$die dy]))}]
    if {$share < 9.5 || $share > 11.0} {
      fail [format "keep-out holds %.1f%% of the outline" $share]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {![keepout_blocked $block $keepout $layer]} {
        fail "routing on $layer is not blocked over the keep-out"
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
          [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        fail "[$inst getName] lies in the keep-out"
      }
    }
  }

  # Plain channels between partitions
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    set nearest ""
    foreach other $macros {
      if {$other eq [lindex $macros $first]} continue
      set other_box [$other getBBox]
      set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$overlap_x > 0 && [$other_box yMin] >= [$box yMax]} {
        set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
      } elseif {$overlap_y > 0 && [$other_box xMin] >= [$box xMax]} {
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      } else {
        continue
      }
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest ne "" && $nearest > 12.0} {
      fail [format "channel of %.2f um beside [[lindex $macros $first] getName]" $nearest]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "check_targets %s: utilization %.1f%%, %d scan flops in %d chains, %d pins checked, %d macros" \
  $design $utilization $scan_flops $chains $checked_pins [llength $macros]]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS"
