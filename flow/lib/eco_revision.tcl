# ============================================================================
# eco_revision.tcl : functional ECO on the signed-off bank database
# ============================================================================

source flow/lib/common.tcl

foreach name {ECO_BASE ECO_PATCH} {
  if {![info exists ::env($name)]} {
    error "$name is not set: the ECO revision needs the base level's folder and its logic patch"
  }
}
set base_dir $::env(ECO_BASE)

# The signed-off database is the start. Untouched nets keep its extraction,
# and the patch's nets get placement estimates until the final stage
# extracts again.
read_db $base_dir/6_final.odb
read_timing {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
restrict_cells
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $base_dir/6_final_$corner.spef
}

set db    [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

puts "base: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every cell's master and place, to count what the ECO adds, removes and
# moves, and every net's pins, to find the nets to reroute.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Logic patch
# ----------------------------------------------------------------------------

# The patch (eco_patch.py) names each connection by its source: a pin of
# the base netlist's cell that drives the same function, a net of the
# patch, or a port.
set patch_file $::env(ECO_PATCH)
set handle [open $patch_file]
set patch_lines [split [string trim [read $handle]] "\n"]
close $handle

proc lookup_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_inst {name} {
  set inst [lookup_inst $name]
  if {$inst eq "NULL"} {
    error "the base database has no cell $name"
  }
  return $inst
}

set patch_nets [dict create]
proc patch_net {name} {
  global block patch_nets
  if {![dict exists $patch_nets $name]} {
    set net [odb::dbNet_create $block eco_net[string trim $name _]]
    dict set patch_nets $name $net
  }
  return [dict get $patch_nets $name]
}

# A base pin is read at its own net, ahead of any buffer that repair put
# behind it. Where several base cells drive the same function, the one
# nearest the arbiter's S1 flop serves.
proc source_net {source} {
  global arbiter_flop
  lassign $source kind names
  switch $kind {
    base {
      lassign [$arbiter_flop getLocation] x0 y0
      set best ""
      foreach name $names {
        set slash [string last / $name]
        set inst  [lookup_inst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [$iterm getNet]]
        }
      }
      if {$best eq ""} {
        error "no base pin of $names has a net"
      }
      return [lindex $best 1]
    }
    new {
      return [patch_net $names]
    }
    default {
      error "source $source is not a base pin or a patch net"
    }
  }
}

set added_flops {}
set added_cells {}
set rewired_nets {}
set arbiter_flop [find_inst {u_arbiter.s1_valid$_DFF_P_}]
set clock_leaf [[$arbiter_flop findITerm CLK] getNet]
set scan_enable [[$arbiter_flop findITerm SE] getNet]

foreach line $patch_lines {
  switch [lindex $line 0] {
    flop {
      # Scan flops as in the scan stage. The clock pin joins the leaf of the
      # arbiter's own register, so the tree keeps its buffers and only
      # gains sinks.
      lassign $line kind name master pins
      if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        error "flop $name has master $master, which has no scan twin"
      }
      # The base database keeps a register's brackets escaped, as its
      # netlist and extraction spell them. A new flop named with bare
      # brackets was written to the extraction under a name that the timer
      # then did not find (r23).
      set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
      dict for {pin source} $pins {
        if {$pin eq "CLK"} {
          [$inst findITerm CLK] connect $clock_leaf
        } else {
          [$inst findITerm $pin] connect [source_net $source]
        }
      }
      [$inst findITerm SE] connect $scan_enable
      lappend added_flops $inst
      lappend added_cells $inst
    }
    gate {
      lassign $line kind name master pins
      set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string trim $name _]]
      dict for {pin source} $pins {
        [$inst findITerm $pin] connect [source_net $source]
      }
      lappend added_cells $inst
    }
    rewire {
      lassign $line kind name pin source
      set iterm [[find_inst $name] findITerm $pin]
      lappend rewired_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [source_net $source]
    }
    default {
      error "$patch_file: unknown line $line"
    }
  }
}
puts "patch: [llength $added_cells] cells added ([llength $added_flops] flops), [llength $rewired_nets] pins rewired"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A rewired pin may leave its old driver, and the repair buffers behind
# it, with nothing to drive. They are removed back to the first cell that
# still drives something.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

set removed_cells {}
set queue $rewired_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[net_loads $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} continue
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} { set live 1 }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    if {$live} continue
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "dead logic: [llength $removed_cells] cells removed ([join $removed_cells {, }])"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the placed pins on its nets, not
# counting the clock, scan enable and supply nets, and new cells that meet
# only new cells follow them over a few rounds.
proc centre_of {inst placed} {
  global clock_leaf scan_enable
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $clock_leaf || $net eq $scan_enable} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed $cell]} continue
      lassign [$other getAvgXY] found x y
      if {!$found} { lassign [$cell getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return "" }
  return [list [expr {round([tcl::mathfunc::avg {*}$xs])}] [expr {round([tcl::mathfunc::avg {*}$ys])}]]
}
proc tcl::mathfunc::avg {args} {
  expr {[::tcl::mathop::+ {*}$args] / double([llength $args])}
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && $inst ni $added_cells} {
    dict set placed $inst 1
  }
}
for {set round 0} {$round < 6} {incr round} {
  set located [dict create]
  foreach inst $added_cells {
    set centre [centre_of $inst $placed]
    if {$centre ne ""} { dict set located $inst $centre }
  }
  dict for {inst centre} $located {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $added_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] meets no placed cell"
  }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Each new flop joins the free-running leaf whose buffer stands nearest to
# it. On the arbiter's own leaf the new flops stood 60 to 100 um east of
# its buffer, four of them had 66 ps of clock slew at typical against 60,
# and the repair round sized that leaf buffer up, which changed the frozen
# tree (r24).
regsub {^clknet_leaf_\d+_} [$clock_leaf getName] {} leaf_suffix
set leaf_nets {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_$leaf_suffix [$net getName]]} { lappend leaf_nets $net }
}
foreach flop $added_flops {
  lassign [$flop getLocation] x y
  set best ""
  foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$clock_leaf getName]'s tree found"
  }
  lassign $best distance net
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $net
  puts [format "clock: %s on %s, %.1f um from its buffer" [$flop getName] [$net getName] [expr {$distance / double($scale)}]]
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The next flop of a chain: the SI pin that a flop's QN reaches through
# buffers and delay cells, with the pin at which the chain leaves the
# flop's own net.
proc chain_next {flop} {
  set net [[$flop findITerm QN] getNet]
  set queue [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net first
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set branch [expr {$first eq "" ? $iterm : $first}]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $branch]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $branch] }
      }
    }
  }
  return ""
}

# Chains from each scan_in port, as lists of flops
proc scan_chains {} {
  global block
  set chains {}
  foreach name [port_names scan_in*] {
    set queue [list [[$block findBTerm $name] getNet]]
    set first ""
    while {[llength $queue] && $first eq ""} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { set first $inst; break }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {$first eq ""} continue
    set flops [list $first]
    while {[set next [chain_next [lindex $flops end]]] ne ""} {
      lappend flops [lindex $next 0]
    }
    dict set chains $name $flops
  }
  return $chains
}

# The new flops go into the chain that passes nearest to them, after the
# nearest flop with a successor, as long as the chain stays within the
# limit. They are stitched in order along x, so the detour stays short.
set chain_limit 395
set flop_xs {}
set flop_ys {}
foreach inst $added_flops {
  lassign [$inst getLocation] x y
  lappend flop_xs $x
  lappend flop_ys $y
}
set centre_x [tcl::mathfunc::avg {*}$flop_xs]
set centre_y [tcl::mathfunc::avg {*}$flop_ys]
set best ""
dict for {port flops} [scan_chains] {
  if {[llength $flops] + [llength $added_flops] > $chain_limit} continue
  foreach flop [lrange $flops 0 end-1] {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $port $flop [llength $flops]]
    }
  }
}
if {$best eq ""} {
  error "no scan chain has room for [llength $added_flops] more flops"
}
lassign $best distance chain_port after chain_length
lassign [chain_next $after] successor branch

set ordered {}
foreach inst $added_flops {
  lappend ordered [list [lindex [$inst getLocation] 0] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
set previous [[$after findITerm QN] getNet]
foreach inst $ordered {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$branch disconnect
$branch connect $previous
puts [format "scan: %d flops inserted after %s in the chain of %s (%d flops, now %d), %.1f um from their centre" \
  [llength $ordered] [$after getName] $chain_port $chain_length [expr {$chain_length + [llength $ordered]}] \
  [expr {$distance / double($scale)}]]

# ----------------------------------------------------------------------------
# Hold on the touched paths
# ----------------------------------------------------------------------------

# The patch's nets are estimated from placement, every other net keeps the
# base extraction.
proc time_patch {} {
  global base_dir
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $base_dir/6_final_$corner.spef
  }
}
time_patch

# The new flops' inputs, the chain's next flop and the ready register are
# the endpoints that the patch brings closer to their launch. Each one
# under the hold margin gets a delay cell in front of it, a round at a
# time. A chain link from one new flop to the next flop is a few microns
# long and missed hold by 15 ps at FF in a trial on the r22 bank.
set hold_margin 3.0
set hold_cell   HB1xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells $hold_cell]

proc sta_pin {iterm} {
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not in the timer's netlist"
}

set endpoints [list [$successor findITerm SI] [[find_inst {in_ready$_DFF_P_}] findITerm D]]
foreach inst $added_flops {
  lappend endpoints [$inst findITerm D] [$inst findITerm SI]
}
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  foreach iterm $endpoints {
    set pin [sta_pin $iterm]
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_margin} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer \
      -net         [get_nets -of_objects $pin] \
      -load_pins   $pin \
      -buffer_cell $hold_cell \
      -location    [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]] \
      -buffer_name eco_hold_delay \
      -net_name    eco_hold_net
    incr inserted
  }
  puts "hold, round $round: $inserted delay cells"
  if {!$inserted} break
  time_patch
}
foreach inst [$block getInsts] {
  if {[string match eco_hold_delay* [$inst getName]] && $inst ni $added_cells} {
    lappend added_cells $inst
  }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only the new cells move: every other cell is locked around legalization.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added_cells || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

puts "after the patch: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
set patch_pins [get_pins -of_objects [get_cells [lmap inst $added_cells {$inst getName}]]]
report_checks -path_delay max -through $patch_pins -digits 1 -format end -group_path_count 5
report_checks -path_delay min -through $patch_pins -digits 1 -format end -group_path_count 5

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Nets whose pins changed, and every net of a new cell, lose their wires.
set new_names [lmap inst $added_cells {$inst getName}]
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$moved} continue
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route: $touched nets touched"

global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
global_connect

# An untouched pin can lose its access point (DRT-1231): the nets that the
# log names lose their wires, and the router runs again.
set route_command [list detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter 64 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log $route_command} message]} break
  if {![string match *1231* $message] || $attempt == 3} {
    error $message
  }
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

set handle [open $reports/$stage.drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "route: $violations violations left"

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# Cells against the start, fillers aside
set added 0
set moved {}
set kept [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set name [$inst getName]
  dict set kept $name 1
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lrange [dict get $cells_before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $cells_before] {
  if {![dict exists $kept $name]} { lappend removed $name }
}
set file [open $reports/eco_cells.rpt w]
puts $file "added   $added"
puts $file "moved   [llength $moved] [join $moved { }]"
puts $file "removed [llength $removed] [join $removed { }]"
close $file
puts "eco: $added cells added, [llength $moved] moved, [llength $removed] removed"

# The routed patch goes through the level's own repair rounds, fill and
# final stage.
save_stage
