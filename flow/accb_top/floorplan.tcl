# ============================================================================
# floorplan.tcl : top partitions, keep-out, pins and upper grid
# ============================================================================

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set strip_width      10.044
set bank_channel      4.05

# Partition origins keep the partitions' pins on the top's tracks: 2.16 um
# in y (0.27 um rows, 0.048 um M4 pitch) and, for the drain's M5 pins,
# 0.432 um in x (0.054 um sites, 0.048 um M5 pitch). Banks 100.71 um apart
# left three bank clock pins without access in the first route, so the bank
# channel is 4.05 um, which makes the bank pitch 99.36 um.
set block_grid_x      0.432
set block_grid_y      2.16
set vertical_channel 10.044
set drain_gap         5.4
set keepout_share     0.10

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# The banks stand on the west from south to north, the vertical channel runs
# east of them, and the east column holds the keep-out in the north-east
# corner, the drain below it and the top's own logic at the south.
proc east_column {} {
  global strip_width vertical_channel
  lassign [block_size accb_bank] bank_width
  return [expr {$strip_width + $bank_width + $vertical_channel}]
}

proc keepout_box {} {
  global die_width die_height keepout_share
  set west   [east_column]
  set height [expr {$keepout_share * $die_width * $die_height / ($die_width - $west)}]
  return [list $west [expr {$die_height - $height}] $die_width $die_height]
}

proc bank_origin {bank} {
  global strip_width bank_channel
  lassign [block_size accb_bank] width height
  return [list $strip_width [expr {$bank * ($height + $bank_channel)}]]
}

# The drain is set on the block grid, just east of the vertical channel so
# that its channel to the banks stays under 12 um, and at least drain_gap
# below the keep-out.
proc drain_origin {} {
  global drain_gap
  lassign [block_size accb_drain] width height
  lassign [keepout_box] x0 y0
  set x [expr {ceil([east_column] / $::block_grid_x) * $::block_grid_x}]
  set y [expr {floor(($y0 - $drain_gap - $height) / $::block_grid_y) * $::block_grid_y}]
  return [list $x $y]
}

# West edge of a partition's route strip, in DBU from its origin: the end
# of its M5 obstruction, or its width if it has no strip.
proc strip_west {master} {
  set west [$master getWidth]
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getName] ne "M5" || [$obs xMax] >= [$master getWidth]} continue
    set west [expr {min($west, [$obs xMax])}]
  }
  return $west
}

proc set_origin {inst x y} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus FIRM
  puts [format "%-8s %8.3f %8.3f" [$inst getName] $x $y]
}

# ----------------------------------------------------------------------------
# Partitions and keep-out
# ----------------------------------------------------------------------------

# Removes the part of every row inside a box (DBU), as under a placement
# blockage, so that tapcell puts nothing there.
proc cut_rows {west south east north} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $south || [$row_box yMax] > $north} continue
    if {[$row_box xMax] <= $west || [$row_box xMin] >= $east} continue
    set site   [$row getSite]
    set pitch  [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name   [$row getName]
    set orient [$row getOrient]
    set end    [$row_box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($west - $origin_x) / $pitch}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $sites $pitch
    }
    set start [expr {$origin_x + (($east - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($end - $start) / $pitch}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_e $site $start $origin_y $orient HORIZONTAL $sites $pitch
    }
  }
}

proc place_block_macros {} {
  global die_width die_height
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]

  # The partitions reach the die edge, outside the core's first row, so
  # they are set by odb rather than by place_macro.
  for {set bank 0} {$bank < 4} {incr bank} {
    set_origin [$block findInst u_bank$bank] {*}[bank_origin $bank]
  }
  set_origin [$block findInst u_drain] {*}[drain_origin]

  lassign [drain_origin] x y
  lassign [block_size accb_drain] width height
  lassign [keepout_box] x0 y0 x1 y1
  lassign [block_size accb_bank] bank_width bank_height
  if {[lindex [bank_origin 3] 1] + $bank_height > $die_height + 1e-6} {
    error "bank stack is taller than the die"
  }
  if {$x < [east_column] - 1e-6 || $y < 0} {
    error "drain doesn't fit in the east column"
  }

  # The monitor's corner takes no cells and no wires on M1 to M7.
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
  odb::dbBlockage_create $block {*}$box
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
  }
  # The last M3 track west of the corner (0.027 um from its edge) takes no
  # wire. A via from M2 to M3 on it reaches 0.013 um from the corner's M2
  # obstruction, and the router left such vias in its final route and in
  # every ECO route: net1610 (r21 sign-off run) and bank_slot[7] (r22),
  # the latter moved one track along the edge by a temporary obstruction.
  # An M3 obstruction of minimum width along the west edge closes that
  # track alone.
  set m3 [[ord::get_db_tech] findLayer M3]
  odb::dbObstruction_create $block $m3 [expr {[lindex $box 0] - [$m3 getWidth]}] [lindex $box 1] [lindex $box 0] [lindex $box 3]
  # The channels between banks take no cells west of the banks' route
  # strips. Cells there were joined by repair buffers across a bank, where
  # the top has no routing layer (r18: three such nets over bank 1); the
  # staging strip and the route strips carry those wires instead.
  set bank_master [[$block findInst u_bank0] getMaster]
  set west [expr {round($::strip_width * $scale)}]
  set east [expr {[lindex [[$block findInst u_bank0] getLocation] 0] + [strip_west $bank_master]}]
  for {set bank 0} {$bank < 3} {incr bank} {
    set south [expr {[lindex [[$block findInst u_bank$bank] getLocation] 1] + [$bank_master getHeight]}]
    set north [lindex [[$block findInst u_bank[expr {$bank + 1}]] getLocation] 1]
    odb::dbBlockage_create $block $west $south $east $north
    # Their rows are cut there too, so that tapcell leaves that part empty.
    cut_rows $west $south $east $north
  }

  # The vertical channel takes no cells for 20 um beside the drain's north
  # end and for 20 um above the keep-out's south edge. The drain buses of
  # banks 2 and 3 pass there, and the top's logic that the global placer
  # put there (about 420 cells) took the vertical tracks that they need
  # (r18). The rows between the drain and the keep-out stay, since their
  # rails reach the grid only through the channel.
  set pinch [expr {round(20.0 * $scale)}]
  set channel_west [expr {round(([east_column] - $::vertical_channel) * $scale)}]
  set channel_east [expr {round($x * $scale)}]
  set drain_north  [expr {round(($y + $height) * $scale)}]
  set keepout_south [expr {round($y0 * $scale)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach {south north} [list [expr {$drain_north - $pinch}] $drain_north $keepout_south [expr {$keepout_south + $pinch}]] {
    # Whole rows, so that no row runs partly under the blockage
    set south [expr {($south / $row_height) * $row_height}]
    set north [expr {(($north + $row_height - 1) / $row_height) * $row_height}]
    odb::dbBlockage_create $block $channel_west $south $channel_east $north
    cut_rows $channel_west $south $channel_east $north
  }

  # Rows are cut back to the keep-out's west edge, since tapcell would
  # otherwise fill them with taps and row ends.
  lassign $box box_x0 box_y0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $box_y0 || [$row_box xMax] <= $box_x0} continue
    set site  [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {($box_x0 - $origin_x) / $pitch}]
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $pitch
    }
  }

  puts [format "keep-out %.3f x %.3f um, %.1f%% of the die" [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [expr {100.0 * ($x1 - $x0) * ($y1 - $y0) / ($die_width * $die_height)}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A top pin that feeds a partition pin is set at the height of that pin, so
# that the wire between them runs straight across the staging strip.
proc pin_height {inst pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  return [um $y]
}

proc place_block_pins {} {
  global die_width die_height pin_layer_hor pin_layer_ver strip_width vertical_channel
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set depth 0.240
  set width [um [[[ord::get_db_tech] findLayer $pin_layer_hor] getWidth]]

  # Array sums, each beside its bank's operand pin
  for {set bank 0} {$bank < 4} {incr bank} {
    for {set bit 0} {$bit < 256} {incr bit} {
      set y [pin_height u_bank$bank "in_sum\[$bit\]"]
      place_pin -pin_name "arr_sum\[[expr {256 * $bank + $bit}]\]" -layer $pin_layer_hor \
        -location [list 0.0 $y] -pin_size [list $depth $width] -force_to_die_boundary -placed_status
    }
  }

  # Row fields and ready in the channel between banks 1 and 2
  lassign [bank_origin 2] x y
  set names [concat arr_valid [port_names arr_row*] [port_names arr_class*] arr_last arr_ready]
  place_pins_along $names west $pin_layer_hor [expr {$y - 5.0}] $y

  # Results, each beside the drain's output pin
  set heights {}
  foreach name [port_names res_data*] {
    regexp {\[(\d+)\]} $name -> bit
    set y [pin_height u_drain "out_data\[$bit\]"]
    place_pin -pin_name $name -layer $pin_layer_hor -location [list $die_width $y] \
      -pin_size [list $depth $width] -force_to_die_boundary -placed_status
    lappend heights $y
  }
  set y [pin_height u_drain out_valid]
  place_pins_along {res_valid} east $pin_layer_hor [expr {$y - 1.0}] [expr {$y - 0.2}]

  # res_ready selects the next state of all 128 result registers, which
  # stand in a column 170 um tall in the strip beside the drain. From a pin
  # at the column's foot it crossed the column through three buffers and
  # missed setup by 5.1 ps at SS (r19). From a pin in the gap nearest the
  # column's middle, its first gate still stood at the foot, beside the
  # res_valid register that it is combined with, and the 83 um of wire
  # down to it found no room among the column's wires: global routing sent
  # it round the drain, two wire buffers took 139 ps, and the result
  # registers missed setup by up to 55 ps on the route's extraction (r22).
  # The pin therefore enters in the gap between result pins nearest the
  # res_valid pin, where the logic that it feeds stands.
  set heights [lsort -real [concat $heights [list [expr {$y - 1.0}] [expr {$y - 0.2}]]]]
  set target  [expr {$y - 0.6}]
  set gap     {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    if {$high - $low < 1.0} continue
    set centre [expr {($low + $high) / 2.0}]
    if {$gap eq "" || abs($centre - $target) < abs([lindex $gap 2] - $target)} {
      set gap [list $low $high $centre]
    }
  }
  lassign $gap low high
  place_pins_along {res_ready} east $pin_layer_hor [expr {$low + 0.3}] [expr {$high - 0.3}]

  # Exponents above the vertical channel, west of the keep-out
  set west [expr {[east_column] - $vertical_channel}]
  set names [concat exp_valid [port_names exp_index*] [port_names exp_value*] exp_ready]
  place_pins_along $names north $pin_layer_ver [expr {$west + 0.5}] [expr {[east_column] - 0.5}]

  # Clocks, resets, ring and scan on the south edge east of the banks
  set names [concat core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode \
    [port_names ring_in*] [port_names ring_out*] [port_names scan_in*] [port_names scan_out*]]
  place_pins_along $names south $pin_layer_ver [expr {$west + 0.5}] [expr {$die_width - 0.5}]
}

# Cells fixed by hand, placed by the power grid stage once the rows have
# their end caps. Fixed before tapcell, a result register in the row at the
# drain's north end kept that row whole under the drain, and its end cap
# overlapped the drain (r24).
proc place_block_cells {} {
  place_result_registers
}

# Each result register is fixed in the strip east of the drain, in the row
# of its pin, before global placement. Placed freely, 104 of the 128 stood
# more than 10 um from their pins, most of them pulled south towards the
# store's read pointer, and the column's vertical wires then filled the
# 2.9 um strip: global routing sent the res_ready tree and a port net round
# the drain (r23, r24).
proc place_result_registers {} {
  global macro_halo
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set site  [[lindex [$block getRows] 0] getSite]
  set pitch [$site getWidth]
  set endcap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
  set drain_east [expr {[[[$block findInst u_drain] getBBox] xMax] + round($macro_halo * $scale)}]
  set x [expr {(($drain_east + $pitch - 1) / $pitch) * $pitch + $endcap}]
  set placed 0
  foreach name [port_names res_data*] {
    set flop [$block findInst [string map {[ \\[ ] \\]} $name]\$_DFF_P_]
    if {$flop eq "NULL"} {
      error "no register drives $name"
    }
    set box [[$block findBTerm $name] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] <= $y && $y < [$row_box yMax] && [$row_box xMax] > $x} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      error "no row east of the drain at the height of $name"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    incr placed
  }
  puts "result registers: $placed fixed beside their pins"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M7 straps over everything but the keep-out join the partitions' M6 pins.
# The top's own M5 and M6 straps stay off each partition's route strip,
# which carries the partition's straps already and is left to the top's
# signals; obstructions there hold pdngen off and go after it.
proc add_block_grid {} {
  global grid_obstructions
  set grid_obstructions {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set west [strip_west $master]
    if {$west >= [$master getWidth]} continue
    lassign [$inst getLocation] x y
    foreach layer {M5 M6} {
      lappend grid_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {$x + $west}] $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    }
  }
  puts "grid kept off [llength $grid_obstructions] partition route strip layers"

  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {accb_bank accb_drain}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}
