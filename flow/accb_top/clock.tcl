# ============================================================================
# clock.tcl : partition clock trunk and balanced register trees
# ============================================================================

# Channel and partition geometry come from the floorplan's procs.
source flow/accb_top/floorplan.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Trunk repeaters stand at most trunk_step apart, which keeps trunk slews
# under 60 ps at SS and every trunk net under the tree builder's long-wire
# limit (172 um), so that its repair leaves the trunk alone.
set trunk_master  BUFx24_ASAP7_75t_L
set leaf_master   BUFx12f_ASAP7_75t_L
set delay_master  BUFx12f_ASAP7_75t_L
set trunk_step    80.0
set pin_clearance 1.5
set delay_limit   40

set scale       [$block getDbUnitsPerMicron]
set trunk_insts {}
set channel_x   [expr {[east_column] - $vertical_channel / 2.0}]
set channel_w   [expr {[east_column] - $vertical_channel}]
set core_net    [[$block findBTerm core_clk] getNet]

# ----------------------------------------------------------------------------
# Buffers and wires
# ----------------------------------------------------------------------------

# A clock buffer at (x, y) um fed from net; returns its output net
proc clock_buffer {name master x y net} {
  global block scale trunk_insts
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend trunk_insts $inst
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus PLACED
  return $out
}

# Repeaters at equal spacing of at most trunk_step along a wire through a
# list of points (um); returns the net at the far end
proc lay_wire {name net points} {
  global trunk_step trunk_master
  set segments {}
  set length 0.0
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $span]
    set length [expr {$length + $span}]
  }
  set count [expr {max(int(ceil($length / $trunk_step)) - 1, 0)}]
  for {set step 1} {$step <= $count} {incr step} {
    set left [expr {$step * $length / ($count + 1)}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 span
      if {$left <= $span} break
      set left [expr {$left - $span}]
    }
    set share [expr {$span > 0 ? $left / $span : 0.0}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    set net [clock_buffer ${name}_$step $trunk_master $x $y $net]
  }
  return $net
}

# The point pin_clearance outside the partition edge that holds the pin
proc beside_pin {iterm} {
  global pin_clearance
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set x [um $x]
  set y [um $y]
  set gaps [list \
    [list [expr {$x - [um [$box xMin]]}] [expr {[um [$box xMin]] - $pin_clearance}] $y] \
    [list [expr {[um [$box xMax]] - $x}] [expr {[um [$box xMax]] + $pin_clearance}] $y] \
    [list [expr {$y - [um [$box yMin]]}] $x [expr {[um [$box yMin]] - $pin_clearance}]] \
    [list [expr {[um [$box yMax]] - $y}] $x [expr {[um [$box yMax]] + $pin_clearance}]]]
  return [lrange [lindex [lsort -real -index 0 $gaps] 0] 1 2]
}

# Node of a group of points sorted by height: at their mean x, and midway
# between the nodes of its two halves, so every branch below it has the
# same length
proc node_point {points} {
  if {[llength $points] == 1} {
    return [lindex $points 0]
  }
  set half [expr {[llength $points] / 2}]
  lassign [node_point [lrange $points 0 [expr {$half - 1}]]] x0 y0
  lassign [node_point [lrange $points $half end]] x1 y1
  set sum 0.0
  foreach point $points {
    set sum [expr {$sum + [lindex $point 0]}]
  }
  return [list [expr {$sum / [llength $points]}] [expr {($y0 + $y1) / 2.0}]]
}

# Branches from a node at (x, y) to points sorted by height, each wire
# running upright first; returns the nets of the buffers at the points
proc feed_points {name net x y points} {
  global trunk_master leaf_master
  if {[llength $points] == 1} {
    lassign [lindex $points 0] x1 y1
    set net [lay_wire $name $net [list $x $y $x $y1 $x1 $y1]]
    return [list [clock_buffer ${name}_leaf $leaf_master $x1 $y1 $net]]
  }
  set half [expr {[llength $points] / 2}]
  set nets {}
  foreach side {low high} group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    if {[llength $group] == 1} {
      lappend nets {*}[feed_points ${name}_$side $net $x $y $group]
      continue
    }
    lassign [node_point $group] node_x node_y
    set out [lay_wire ${name}_$side $net [list $x $y $x $node_y $node_x $node_y]]
    set out [clock_buffer ${name}_$side $trunk_master $node_x $node_y $out]
    lappend nets {*}[feed_points ${name}_$side $out $node_x $node_y $group]
  }
  return $nets
}

# A delay buffer in front of inst, at its place; returns the new buffer
proc delay_ahead {inst} {
  global block delay_master
  set input [$inst findITerm A]
  set net   [$input getNet]
  set index 0
  while {[$block findInst "[$inst getName]_delay$index"] ne "NULL"} { incr index }
  set name  "[$inst getName]_delay$index"
  lassign [$inst getLocation] x y
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
  [$delay findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$delay findITerm Y] connect $out
  $input disconnect
  $input connect $out
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  return $delay
}

# Takes out the delay buffer that delay_ahead put in front of inst
proc remove_delay {delay inst} {
  set net   [[$delay findITerm A] getNet]
  set out   [[$delay findITerm Y] getNet]
  set input [$inst findITerm A]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin, midway between early and late (ps). The
# pin property reads a stale or missing graph, so timing is updated first.
proc pin_arrival {name} {
  worst_slack -max
  set pin [get_pins $name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [pin_arrival $name]}]
  }
  return [expr {$sum / [llength $names]}]
}

# Count, least, mean and greatest register arrival of each register group
proc group_spread {} {
  global register_group
  worst_slack -max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $register_group $name]} continue
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    dict lappend found [dict get $register_group $name] $arrival
  }
  return [dict map {key values} $found {
    list [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
  }]
}

proc group_means {} {
  return [dict map {key stats} [group_spread] {lindex $stats 2}]
}

# Insertion from a partition's clock pin to its registers: the rising arc
# of max_clock_tree_path in the SS view that the session has read
proc insertion {master} {
  set file [lsearch -inline -glob [corner_libs SS] "*/${master}_ss.lib"]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> value]} {
    error "$file has no max_clock_tree_path on its clock pin"
  }
  return $value
}

# Delay buffers go in front of each head of a dict, one a round, until the
# arrival that probe returns under its key reaches target. A last buffer
# that overshoots by more than it gained is taken out again. Each round is
# legalized before it is timed, since a stack of buffers on one site moves
# by several microns.
proc pad_to {heads target probe} {
  global delay_limit
  estimate_parasitics -placement
  set arrivals [{*}$probe]
  set counts   [dict map {key head} $heads {expr 0}]
  set before   {}
  set last     {}
  for {set round 0} {$round < $delay_limit} {incr round} {
    set short [dict filter $heads script {key head} {expr {[dict get $arrivals $key] < $target}}]
    if {![dict size $short]} break
    dict for {key head} $short {
      dict set before $key [dict get $arrivals $key]
      dict set last   $key [delay_ahead [dict get $heads $key]]
      dict incr counts $key
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [{*}$probe]
  }
  set undone 0
  dict for {key delay} $last {
    if {[dict get $arrivals $key] - $target > $target - [dict get $before $key]} {
      remove_delay $delay [dict get $heads $key]
      dict incr counts $key -1
      incr undone
    }
  }
  if {$undone} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals [{*}$probe]
  }
  dict for {key head} $heads {
    set arrival [dict get $arrivals $key]
    if {$target - $arrival > 10.0} {
      puts [format "WARNING: %s still %.1f ps early after %d delay buffers" $key [expr {$target - $arrival}] [dict get $counts $key]]
    }
  }
  return $counts
}

# ----------------------------------------------------------------------------
# Partition clock pins and register groups
# ----------------------------------------------------------------------------

# Bank pins by height, and the drain pin
set bank_pins  {}
set drain_pins {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  switch [[$inst getMaster] getName] {
    accb_bank  { lappend bank_pins [list [lindex [beside_pin $iterm] 1] $iterm] }
    accb_drain { lappend drain_pins $iterm }
  }
}
set bank_pins   [lmap item [lsort -real -index 0 $bank_pins] {lindex $item 1}]
set bank_names  [lmap pin $bank_pins  {format %s/core_clk [[$pin getInst] getName]}]
set drain_names [lmap pin $drain_pins {format %s/core_clk [[$pin getInst] getName]}]

# The top's clock sinks are fed by area: the staging strip beside each
# bank, each channel between banks, and the east side at the height of
# each bank. Each feed is reached by a branch of the trunk and gets the
# tree builder's tree behind a root of its own. Registers behind gate
# copies and plain registers are timed as separate groups. Sinks in the
# western half of a channel join the strip, because a channel feed for
# sinks spread along a whole bank left one 135 um leaf wire (68 ps of
# slew at TT). Sinks in the vertical channel, and in the gap between the
# drain and the keep-out, get a feed of their own (vertical at each bank's
# height), apart from the east feeds beside and below the drain: a feed
# that held both sides clocked the channel's registers through wires round
# the drain (r18: 171 ps of slew and a hold miss of 133.8 ps at FF on the
# global route's parasitics).
set drain_box [[$block findInst u_drain] getBBox]
set drain_east  [um [$drain_box xMax]]
set drain_south [um [$drain_box yMin]]
set bank_rows {}
foreach pin $bank_pins {
  set box [[$pin getInst] getBBox]
  lappend bank_rows [list [um [$box xMin]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set strip_x [expr {([um [[$block getDieArea] xMin]] + [lindex $bank_rows 0 0]) / 2.0}]
set gaps {}
for {set row 1} {$row < [llength $bank_rows]} {incr row} {
  lappend gaps [expr {([lindex $bank_rows $row-1 1] + [lindex $bank_rows $row 1]) / 2.0}]
}

# Index of the nearest of a list of heights
proc nearest {y heights} {
  set found 0
  for {set index 1} {$index < [llength $heights]} {incr index} {
    if {abs($y - [lindex $heights $index]) < abs($y - [lindex $heights $found])} { set found $index }
  }
  return $found
}

set feed_sinks     {}
set feed_groups    {}
set register_group {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  set x   [um $x]
  set y   [um $y]
  set row [nearest $y [lmap bank $bank_rows {lindex $bank 1}]]
  if {$x < [lindex $bank_rows $row 2]} {
    set feed west$row
  } elseif {$x < $channel_w && [llength $gaps]} {
    set feed channel[nearest $y $gaps]
  } elseif {$x < $drain_east && $y >= $drain_south} {
    set feed vertical$row
  } else {
    set feed east$row
  }
  set gated [$inst findITerm GCLK]
  set group [expr {$gated eq "NULL" ? "${feed}_registers" : "${feed}_gates"}]
  dict lappend feed_sinks $feed $iterm
  dict set feed_groups $feed $group 1

  # Registers behind a gate copy count in the gate's group.
  if {$gated eq "NULL"} {
    dict set register_group [$inst getName] $group
    continue
  }
  foreach load [[$gated getNet] getITerms] {
    if {[$load isInputSignal]} { dict set register_group [[$load getInst] getName] $group }
  }
}

# ----------------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------------

# Root buffer just inside the core from the clock port
set port_box [[$block findBTerm core_clk] getBBox]
set core     [$block getCoreArea]
set root_x   [expr {min(max([um [$port_box xCenter]], [um [$core xMin]] + 1.0), [um [$core xMax]] - 1.0)}]
set root_y   [expr {min(max([um [$port_box yCenter]], [um [$core yMin]] + 1.0), [um [$core yMax]] - 1.0)}]
set root_net [clock_buffer core_clk_root $trunk_master $root_x $root_y $core_net]

# Trunk up the vertical channel to the centre of the bank pins. There the
# banks, the drain, the staging strip and the local feeds each get a
# buffer of their own, so that the bank branches stay symmetric.
set points    [lmap pin $bank_pins {beside_pin $pin}]
set tap_y     [lindex [node_point $points] 1]
set trunk_net [lay_wire core_clk_trunk $root_net [list $root_x $root_y $channel_x $root_y $channel_x $tap_y]]

# Equal branches to the banks
set tap_net [clock_buffer core_clk_tap $trunk_master $channel_x $tap_y $trunk_net]
foreach pin $bank_pins net [feed_points core_clk_bank $tap_net $channel_x $tap_y $points] {
  $pin disconnect
  $pin connect $net
}

# The drain branch
set net [clock_buffer core_clk_drain $trunk_master $channel_x $tap_y $trunk_net]
set drain_leaves {}
foreach pin $drain_pins {
  set leaf [lindex [feed_points core_clk_drain $net $channel_x $tap_y [list [beside_pin $pin]]] 0]
  $pin disconnect
  $pin connect $leaf
  lappend drain_leaves [[$leaf getFirstOutput] getInst]
}

# West feeds: equal branches along the channels between banks to the
# staging strip beside the middle of each bank
set feed_nets   {}
set west_feeds  {}
set west_points {}
for {set row 0} {$row < [llength $bank_rows]} {incr row} {
  if {![dict exists $feed_sinks west$row]} continue
  lappend west_feeds west$row
  lappend west_points [list $strip_x [lindex $bank_rows $row 1]]
}
if {[llength $west_feeds]} {
  set net [clock_buffer core_clk_west $trunk_master $channel_x $tap_y $trunk_net]
  foreach feed $west_feeds leaf [feed_points core_clk_west $net $channel_x $tap_y $west_points] {
    dict set feed_nets $feed $leaf
  }
}

# Channel, vertical and east feeds: one branch each to the centre of its
# sinks, each from a buffer of its own at the tap. One buffer for all of
# them drove a 69 fF star up and down the channel and across the drain,
# whose wire to the east feed took 93 ps at FF on the global route's
# parasitics against the cells' 0.61 of their SS delay elsewhere, so that
# the drain's outputs missed hold at the result registers by 56 ps (r19).
dict for {feed sinks} $feed_sinks {
  if {[string match west* $feed]} continue
  set local_net [clock_buffer core_clk_local_$feed $trunk_master $channel_x $tap_y $trunk_net]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  set point [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  dict set feed_nets $feed [lindex [feed_points core_clk_$feed $local_net $channel_x $tap_y [list $point]] 0]
}

# Sinks move to their feed's buffer.
dict for {feed sinks} $feed_sinks {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [dict get $feed_nets $feed]
  }
}

# The trunk is fixed once legal, since the tree builder would otherwise
# clone the feed buffers towards far registers.
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Drain pin balanced against the banks
# ----------------------------------------------------------------------------

# Every partition's registers are to see the banks' arrival: bank pin plus
# bank insertion. The drain's insertion is shorter, so its pin is clocked
# later by the difference.
set bank_insertion  [insertion accb_bank]
set drain_insertion [insertion accb_drain]
set register_target [expr {[mean_arrival $bank_names] + $bank_insertion}]
set drain_heads {}
foreach name $drain_names leaf $drain_leaves {
  dict set drain_heads $name $leaf
}
set drain_delays [pad_to $drain_heads [expr {$register_target - $drain_insertion}] \
  [list apply {{names} { dict map {name leaf} $names {pin_arrival $name} }} $drain_heads]]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Each feed gets the builder's tree, and ring_clk its own tree. The builder
# is run once for all of them, as a second run in one session stops in its
# characterization (CTS-0065). Its obstruction handling is off: it read one
# blockage here and moved the tree buffers of the vertical channel's feeds
# to the die's east edge, beyond the drain, 50 um from their registers.
set tree_nets [dict values [dict map {feed net} $feed_nets {$net getName}]]
foreach name $root_nets {
  if {$name ne [$core_net getName]} { lappend tree_nets $name }
}
clock_tree_synthesis -clk_nets $tree_nets {*}$tree_options -no_obstruction_aware
detailed_placement
set_propagated_clock [all_clocks]

# Each feed is delayed at its buffer until its registers meet the banks'
# registers: the gated ones where the feed has gate copies, else the plain
# ones. The builder gives the plain registers of a feed with gate copies a
# tree of their own (net NET_regs), which it clocks about one gate delay
# (40 ps) ahead of the gated ones, so that tree is delayed on its own.
# Delay buffers are BUFx12f, whose delay at FF is 0.61 of that at SS, near
# the banks' insertion (0.65). BUFx4f (0.58) left the most delayed feeds
# 35 ps early at FF.
estimate_parasitics -placement
set register_target [expr {[mean_arrival $bank_names] + $bank_insertion}]
set heads {}
set register_heads {}
dict for {feed net} $feed_nets {
  set root [[$net getFirstOutput] getInst]
  if {![dict exists $feed_groups $feed ${feed}_gates]} {
    dict set heads ${feed}_registers $root
    continue
  }
  dict set heads ${feed}_gates $root
  set regs [$block findNet [$net getName]_regs]
  if {$regs ne "NULL"} {
    dict set register_heads ${feed}_registers [[$regs getFirstOutput] getInst]
  }
}
set top_delays [pad_to $heads $register_target group_means]
dict for {key count} [pad_to $register_heads $register_target group_means] {
  dict set top_delays $key $count
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals at SS
# ----------------------------------------------------------------------------

puts [format "%-22s %8s %8s %8s %8s %8s" "sink (ps)" pin insertion least mean greatest]
foreach name $bank_names {
  set arrival [pin_arrival $name]
  puts [format "%-22s %8.1f %8.1f %8s %8.1f %8s" $name $arrival $bank_insertion - [expr {$arrival + $bank_insertion}] -]
}
foreach name $drain_names {
  set arrival [pin_arrival $name]
  puts [format "%-22s %8.1f %8.1f %8s %8.1f %8s" $name $arrival $drain_insertion - [expr {$arrival + $drain_insertion}] -]
}
dict for {key stats} [group_spread] {
  lassign $stats count least mean greatest
  puts [format "%-22s %8s %8s %8.1f %8.1f %8.1f" "$key ($count)" - - $least $mean $greatest]
}
puts [format "%-22s %8s %8s %8s %8.1f" "top registers" - - - [mean_clock_arrival core_clk]]
puts [format "%-22s %8s %8s %8s %8.1f" "target" - - - $register_target]
puts "delay buffers: $drain_delays $top_delays"
