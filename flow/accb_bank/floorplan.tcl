# ============================================================================
# floorplan.tcl : bank SRAM rows, pin channels and edge pins
# ============================================================================

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set sram_master   fakeregfile_128x64
set sram_width    8.36
set sram_height   33.6
set channel_width 10.044
set edge_band     12.096

# Lane of an SRAM from its instance name (g_lane[N].u_sram.u_macro)
proc sram_lanes {} {
  global sram_master
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {g_lane\\?\[(\d+)} [$inst getName] -> lane
    dict set lanes $lane $inst
  }
  if {[dict size $lanes] != 8} {
    error "expected 8 SRAMs, found [dict size $lanes]"
  }
  return $lanes
}

# Lanes 0 to 3 are the south row and 4 to 7 the north row. Column group g
# (lanes 2g and 2g+1) is one facing pair: the even lane is mirrored (MY) so
# that both pin edges face the channel between them.
proc lane_origin {lane} {
  global die_width die_height sram_width sram_height channel_width edge_band
  set row  [expr {$lane / 4}]
  set pair [expr {($lane / 2) % 2}]
  set side [expr {$lane % 2}]
  set usable      [expr {$die_width - 2 * $edge_band}]
  set pair_width  [expr {2 * $sram_width + $channel_width}]
  set pair_center [expr {$edge_band + $usable * (2 * $pair + 1) / 4.0}]
  set pair_west   [expr {round(($pair_center - $pair_width / 2) / 0.054) * 0.054}]
  set x [expr {$pair_west + $side * ($sram_width + $channel_width)}]
  set y [expr {$row == 0 ? 0.0 : $die_height - $sram_height}]
  return [list $x $y]
}

proc lane_channel {lane} {
  global sram_width sram_height channel_width
  set even [expr {$lane - $lane % 2}]
  lassign [lane_origin $even] x y
  return [list [expr {$x + $sram_width}] $y [expr {$x + $sram_width + $channel_width}] [expr {$y + $sram_height}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc place_block_macros {} {
  global macro_halo
  # The SRAMs sit on the die edge, outside the core's first row, which
  # place_macro refuses: they are set by odb.
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  dict for {lane inst} [sram_lanes] {
    $inst setOrient [expr {$lane % 2 == 0 ? "MY" : "R0"}]
    lassign [lane_origin $lane] x y
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $scale) - [$box xMin]}] [expr {round($y * $scale) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-28s %-2s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}]]
  }

  # Each pair channel takes only the registers and ties that drive its two
  # SRAMs' inputs, so that the placer can't fill it with lane logic.
  set lanes [sram_lanes]
  foreach group {0 1 2 3} {
    set even [expr {2 * $group}]
    set name channel_$group
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign [lane_channel $even] x0 y0 x1 y1
    odb::dbBox_create $region \
      [expr {round(($x0 + $macro_halo) * $scale)}] [expr {round($y0 * $scale)}] \
      [expr {round(($x1 - $macro_halo) * $scale)}] [expr {round($y1 * $scale)}]
    set members [odb::dbGroup_create $region $name]
    foreach lane [list $even [expr {$even + 1}]] {
      foreach inst [sram_input_cells [dict get $lanes $lane]] {
        $members addInst $inst
      }
    }
    puts "channel $group: [llength [$members getInsts]] cells"
  }
}

# Cells that drive an SRAM's data, address and enable pins, followed back
# through inverters and buffers to the register.
proc sram_input_cells {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {rclk wclk}} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      if {$driver eq "" || $driver in $found} break
      lappend found $driver
      set master [[$driver getMaster] getName]
      if {![regexp {^(INV|BUF)} $master]} break
      set net "NULL"
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} { set net [$pin getNet] }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Operands enter on the west edge beside the row of their lane, with the
# request fields in the middle band. Drain beats, sequencer controls, clock
# and scan leave on the east edge.
proc place_block_pins {} {
  global die_width die_height sram_height pin_layer_hor
  set south_top [expr {$sram_height}]
  set north_bottom [expr {$die_height - $sram_height}]

  set south {}
  set north {}
  for {set lane 0} {$lane < 8} {incr lane} {
    for {set bit 0} {$bit < 32} {incr bit} {
      if {$lane < 4} {
        lappend south "in_sum\[[expr {32 * $lane + $bit}]\]"
      } else {
        lappend north "in_sum\[[expr {32 * $lane + $bit}]\]"
      }
    }
  }
  place_pins_along $south west $pin_layer_hor 1.0 [expr {$south_top - 1.0}]
  place_pins_along $north west $pin_layer_hor [expr {$north_bottom + 1.0}] [expr {$die_height - 1.0}]

  set request [concat in_valid in_marker [bus_bits in_row 5] [bus_bits in_slot 2] in_ready]
  place_pins_along $request west $pin_layer_hor [expr {$south_top + 1.0}] [expr {$north_bottom - 1.0}]

  set east [concat \
    [port_names scan_in*] [port_names scan_out*] scan_en rst_n \
    fold_req [port_names fold_class*] fold_hold fold_done tile_written \
    drain_start drain_end drain_go [port_names drain_resume*] core_clk \
    drain_valid [port_names drain_group*] [port_names drain_slot*] \
    [port_names drain_data*] [port_names drain_rem*]]
  place_pins_along $east east $pin_layer_hor 1.0 [expr {$die_height - 1.0}]
}

