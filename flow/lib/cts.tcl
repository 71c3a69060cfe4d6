# ============================================================================
# cts.tcl : clock gates cloned to leaf size, then the trees
# ============================================================================

source flow/lib/common.tcl
load_stage 3_place

# ----------------------------------------------------------------------------
# Clock gates cloned to leaf size
# ----------------------------------------------------------------------------

# The tree builder gives each gated net a tree of its own and balances the
# gates against the free registers only coarsely, which left 100 ps between
# register groups. Each gate is therefore cloned until every copy drives at
# most gate_leaf registers of one placement cluster, so that the gates are
# the tree's leaf drivers and every gated net stays a single short wire.
set gate_leaf   12
set gate_span   20
set gate_master ICGx3_ASAP7_75t_L

# Clusters of at most gate_leaf clock pins within gate_span um (half
# perimeter), by halving the longer side of their bounding box at the median
proc split_pins {pins limit span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && $dx + $dy <= $span} { return [list $pins] }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [[$pin getInst] getLocation] $axis] $pin]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low  [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_pins $low $limit $span] [split_pins $high $limit $span]]
}

# A gate whose registers all stand in one exclusive region (a bank's SRAM
# channel) joins that region, or the legalizer puts it outside and its leaf
# wire runs round the SRAM: 104 ps of clock slew at TT in r11.
proc join_region {gate pins} {
  set groups {}
  foreach pin $pins {
    set group [[$pin getInst] getGroup]
    if {$group eq "NULL"} return
    if {$group ni $groups} { lappend groups $group }
  }
  if {[llength $groups] == 1 && [$gate getGroup] eq "NULL"} {
    [lindex $groups 0] addInst $gate
  }
}

# The first group of sinks stays on the driver, which moves to their
# centre, and each other group gets a copy of the driver at its own centre.
proc place_at_centre {inst pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $inst setPlacementStatus PLACED
  join_region $inst $pins
}

proc split_driver {driver inputs output groups suffix} {
  set block  [ord::get_db_block]
  set master [$driver getMaster]
  set driven [[$driver findITerm $output] getNet]
  set index 0
  set nets  {}
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $master "[$driver getName]_$suffix$index"]
    foreach term $inputs {
      [$clone findITerm $term] connect [[$driver findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block "[$driven getName]_$suffix$index"]
    [$clone findITerm $output] connect $net
    lappend nets $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    place_at_centre $clone $group
  }
  place_at_centre $driver [lindex $groups 0]
  return $nets
}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $gate_master]
set gates  {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set clones 0
foreach gate $gates {
  $gate swapMaster $master
  set pins {}
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal]} { lappend pins $pin }
  }
  set groups [split_pins $pins $gate_leaf [expr {$gate_span * [$block getDbUnitsPerMicron]}]]
  incr clones [llength [split_driver $gate {CLK ENA SE} GCLK $groups leaf]]
}
puts "clock gates: [llength $gates], clones added: $clones"
legalize

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the trunks run, rather than by the
# platform's average, which is 2.7 times as resistive.
set_wire_rc -clock -layer M5

# Only the clock ports' nets get trees: behind a gate there is one short
# net. Gates and partition clock pins form the builder's macro tree. A
# gate's clock pin loads about twice as much as a register's, so the macro
# tree's leaves take half as many pins.
set root_nets {}
foreach port {core_clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} { lappend root_nets [[$bterm getNet] getName] }
}
# SRAM clock pins load 25 fF each and need 50 ps of hold at every corner,
# since their view is typical only. On the macro tree they came last (519 ps
# against 296 ps for the earliest register), and hold repair put five delay
# cells on every SRAM input. They stay off the builder's trees and get a
# spine of their own from the clock port after it (see below).
set port_net [[$block findBTerm core_clk] getNet]
set macro_clock_pins {}
foreach pin [$port_net getITerms] {
  if {[[[$pin getInst] getMaster] getName] in $macro_masters} {
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}

set tree_options [list \
  -root_buf                      BUFx24_ASAP7_75t_L \
  -buf_list                      {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size          16 \
  -sink_clustering_max_diameter  30 \
  -macro_clustering_size         8 \
  -macro_clustering_max_diameter 20 \
  -repair_clock_nets]

# A level with its own clock plan (the top, around its partitions' clock
# pins) builds its trees in flow/LEVEL/clock.tcl.
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
} else {
  clock_tree_synthesis -clk_nets $root_nets {*}$tree_options
}

# ----------------------------------------------------------------------------
# Leaves split at SRAM channels
# ----------------------------------------------------------------------------

# The tree builder clusters sinks by distance alone, so that a leaf took
# registers in two SRAM channels, or in a channel and beside the SRAM row,
# and its wire ran round an SRAM: 21 register clock pins over 60 ps at
# typical on two such leaves (r18). A leaf buffer's sinks are therefore
# grouped by exclusive region, and every region past the largest gets a
# copy of the buffer at its sinks' centre. A leaf buffer whose sinks all
# stand in one region that the buffer is outside moves to their centre:
# two such buffers beside the SRAM row drove their channels' registers
# round an SRAM, at 93 and 116 ps of clock-pin slew at SS (r20).
set split_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sides [dict create]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      continue
    }
    set group [[$pin getInst] getGroup]
    dict lappend sides [expr {$group eq "NULL" ? "" : [$group getName]}] $pin
  }
  if {$driver eq "" || ![dict size $sides]} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  if {[dict size $sides] == 1} {
    set side  [lindex [dict keys $sides] 0]
    set group [$driver getGroup]
    if {$side eq "" || ($group ne "NULL" && [$group getName] eq $side)} continue
  }
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [dict values $sides]]
  lappend split_leaves [list $driver $groups]
}
set leaf_copies 0
foreach leaf $split_leaves {
  lassign $leaf driver groups
  foreach net [split_driver $driver A Y $groups side] {
    $net setSigType CLOCK
    incr leaf_copies
  }
}
puts "clock leaves split or moved into their region: [llength $split_leaves], buffer copies added: $leaf_copies"

# At the top, a leaf took one clock gate below the drain with three in the
# column east of it, and its 95.7 fF of global route took 291 ps at FF to
# the gate below, 232 ps of hold short on the drain's outputs (r20). A
# leaf whose sinks' box overlaps a partition is therefore halved along its
# longer side until no group's box does, and each group past the largest
# gets a copy of the buffer. The clock plan's own fixed buffers stay.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} { lappend partition_boxes [$inst getBBox] }
}

proc overlaps_partition {pins boxes} {
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  foreach box $boxes {
    if {[tcl::mathfunc::max {*}$xs] > [$box xMin] && [tcl::mathfunc::min {*}$xs] < [$box xMax] &&
        [tcl::mathfunc::max {*}$ys] > [$box yMin] && [tcl::mathfunc::min {*}$ys] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc split_apart {pins boxes} {
  if {[llength $pins] < 2 || ![overlaps_partition $pins $boxes]} { return [list $pins] }
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap pin $pins {list [lindex [[$pin getInst] getLocation] $axis] $pin}]]
  set half [expr {[llength $keyed] / 2}]
  set low  [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_apart $low $boxes] [split_apart $high $boxes]]
}

# Halves that clear every partition together are joined again.
proc merge_apart {groups boxes} {
  set merged {}
  foreach group $groups {
    set joined 0
    for {set index 0} {$index < [llength $merged]} {incr index} {
      set union [concat [lindex $merged $index] $group]
      if {![overlaps_partition $union $boxes]} {
        lset merged $index $union
        set joined 1
        break
      }
    }
    if {!$joined} { lappend merged $group }
  }
  return $merged
}

set apart_leaves {}
if {[llength $partition_boxes]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set pins {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        lappend pins $pin
      }
    }
    if {$driver eq "" || [$driver isFixed] || ![string match BUF* [[$driver getMaster] getName]]} continue
    set groups [merge_apart [split_apart $pins $partition_boxes] $partition_boxes]
    if {[llength $groups] < 2} continue
    lappend apart_leaves [list $driver [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]]
  }
}
set apart_copies 0
foreach leaf $apart_leaves {
  lassign $leaf driver groups
  foreach net [split_driver $driver A Y $groups apart] {
    $net setSigType CLOCK
    incr apart_copies
  }
}
puts "clock leaves across a partition: [llength $apart_leaves], buffer copies added: $apart_copies"

# SRAM clock spine: a BUFx24 by the clock port, a BUFx24 under the middle
# of the SRAM row, a BUFx12f at the mouth of each channel and a BUFx12f
# beside each SRAM's clock pins. The spine's wires do not scale with the
# corner, its cells do. A star of 215 um wires from the port to the pin
# drivers clocked the SRAMs 110 ps before their input registers at SS and
# 23 ps after them at FF, which put a hold buffer on every SRAM input
# (r15). With a repeater every 50 to 125 um, the SRAMs are clocked about
# 100 ps before their registers at SS and with them at FF. A driver at the
# channel's mouth, 34 um from the pins, added 110 ps of wire and clocked the
# SRAMs 40 ps after their registers (r11), so the last stage stays at the
# pins.
proc spine_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The exclusive region, if any, that holds a point
proc region_group_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

if {[llength $macro_clock_pins]} {
  set scale [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set inset [expr {5 * $scale}]
  set root [spine_buffer sram_clock_root BUFx24_ASAP7_75t_L $port_net \
    [expr {min(max([$port_box xMin], $inset), [$core xMax] - $inset)}] [$port_box yMin]]
  set root_net [[$root findITerm Y] getNet]

  # Pin drivers, one a macro beside its pins and 1.5 um into the channel
  # that they face, grouped by channel
  set macros {}
  foreach pin $macro_clock_pins {
    dict lappend macros [$pin getInst] $pin
  }
  set row_bottom [$core yMax]
  set x_sum 0
  set channels {}
  dict for {macro pins} $macros {
    set macro_box [$macro getBBox]
    set row_bottom [expr {min($row_bottom, [$macro_box yMin])}]
    set x_sum [expr {$x_sum + [$macro_box xMin]}]
    set pin_box [[lindex $pins 0] getBBox]
    set side [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ? -1 : 1}]
    set x [expr {[$pin_box xMin] + $side * round(1.5 * $scale)}]
    set y [expr {[$pin_box yMin] - round(0.5 * $scale)}]
    set group [region_group_at $x $y]
    set key [expr {$group eq "" ? [$macro getName] : [$group getName]}]
    dict lappend channels $key [list $macro $pins $side $x $y $group]
  }

  set trunk [spine_buffer sram_clock_trunk BUFx24_ASAP7_75t_L $root_net \
    [expr {$x_sum / [dict size $macros]}] [expr {$row_bottom - 4 * $scale}]]
  set trunk_net [[$trunk findITerm Y] getNet]

  set index 0
  dict for {key members} $channels {
    # Channel mouth buffer, centred between the pair's pin edges
    set xs {}
    foreach member $members {
      lassign $member macro pins side
      set box [$macro getBBox]
      lappend xs [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    }
    set mouth_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set mouth [spine_buffer sram_clock_channel$index BUFx12f_ASAP7_75t_L $trunk_net \
      $mouth_x [expr {$row_bottom - 2 * $scale}]]
    set mouth_net [[$mouth findITerm Y] getNet]
    incr index

    foreach member $members {
      lassign $member macro pins side x y group
      # The net's name differs from its driver's: the sign-off timer read
      # no parasitics for nets named like an instance (r11).
      set driver [spine_buffer "[$macro getName]_clock" BUFx12f_ASAP7_75t_L $mouth_net $x $y]
      set net [[$driver findITerm Y] getNet]
      foreach pin $pins {
        $pin connect $net
      }
      if {$group ne ""} {
        $group addInst $driver
      }
    }
  }
  puts "SRAM clock spine: [llength $macro_clock_pins] pins, [dict size $macros] drivers, [dict size $channels] channels"
}

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/$stage.latency.rpt
report_stage_timing
report_worst_slack -min -digits 1
report_stage_area
save_stage
