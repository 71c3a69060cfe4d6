# ============================================================================
# eco.tcl : timing and slew repair on a routed partition
# ============================================================================

source flow/lib/common.tcl

# The first round repairs the routed database. A level in ECO_TWICE
# (Makefile) repairs the first round's result again, on that result's
# extraction.
set eco_source [dict get {5_3_eco 5_2_route 5_4_eco 5_3_eco} $stage]
load_stage $eco_source {SS FF}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Placement estimates are set up first, so that nets which repair edits get
# a wire model of their own. Every other net gets the routed wires'
# extraction, read per corner over the estimates as the final stage does.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/$eco_source.spef
}

# The port budgets count from the registers' mean clock arrival, which the
# SDC takes when it is read. Read at load time, before the extraction, it
# left the stage's setup at the bank's inputs 3.8 ps better than the final
# stage and sign-off time it (r20), so it is read again over the extracted
# wires, and the extraction after it, as in the final stage.
read_constraints
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build/$eco_source.spef
}

puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/$stage.before.rpt

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------------
# Netlist before repair
# ----------------------------------------------------------------------------

# Each net is known by its pins and each cell by its master and location,
# so that the nets to reroute can be found once repair and legalisation
# are done.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# A level with a clock plan of its own may rebalance it on the routed
# parasitics first (flow/LEVEL/eco.tcl), so that repair sees the clock that
# the final database will have.
if {[file exists flow/$design/eco.tcl]} {
  source flow/$design/eco.tcl
}

# ----------------------------------------------------------------------------
# Slew on the scan enable tree
# ----------------------------------------------------------------------------

# Long scan enable nets are slow from their wire, not their driver, and
# repair_design only buffers ahead of the wire. Their loads are therefore
# split into local groups first, each behind a buffer at its centre, so
# that no SE pin is more than about half a group's span from its driver.
set enable_span  25
set enable_gates 16
set enable_cell  BUFx8_ASAP7_75t_L

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of pins within span (half perimeter, DBU) and with at most gates
# clock gates, by halving the longer side of their bounding box
proc split_loads {pins gates span} {
  set xs {}
  set ys {}
  set count 0
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lappend xs $x
    lappend ys $y
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} { incr count }
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ($count <= $gates && $dx + $dy <= $span)} {
    return [list $pins]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [pin_centre $pin] $axis] $pin]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low  [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 1}]
  return [concat [split_loads $low $gates $span] [split_loads $high $gates $span]]
}

# Scan enable nets, from the port through buffers and inverters
set enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# The tree is held constant in the functional SDC, so buffering and repair
# only see it with the case lifted.
release_test_ports

# Split nets
set scale [$block getDbUnitsPerMicron]
set split_nets 0
set split_buffers 0
foreach net $enable_nets {
  set loads {}
  set enables {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[[$iterm getMTerm] getName] eq "SE"} { lappend enables $iterm }
  }
  if {[llength $enables] == 0} continue
  set groups [split_loads $loads $enable_gates [expr {$enable_span * $scale}]]
  if {[llength $groups] < 2} continue

  set name [$net getName]
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  incr split_nets
  foreach group $groups {
    if {[llength $group] < 2} continue
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $group {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend pins [dict get $sta_pins $iterm]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $scale}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $scale}]
    # The buffer and its net must not share a name: the timer reads no
    # parasitics for a net named like an instance (r11, r16).
    insert_buffer \
      -net         [get_nets $name] \
      -load_pins   $pins \
      -buffer_cell $enable_cell \
      -location    [list $x $y] \
      -buffer_name scan_enable_buffer \
      -net_name    scan_enable_split
    incr split_buffers
  }
}
puts "scan enable: $split_buffers buffers on $split_nets of [llength $enable_nets] nets"

# A margin of 10% stands in for the routing that the new buffers have yet
# to get.
repair_design -slew_margin 10 -cap_margin 10
hold_test_ports

# repair_design judges a net on its placement estimate, so a routed net
# whose extracted slew is over the limit while its estimate is not stays
# as it was: in r18 a bank flop's QN with a 20 um detour kept 0.342 ns
# against 0.32 ns. Each driver of such a pin, by the extracted parasitics
# that the timer holds, moves up one drive strength, at most three times.
proc slew_violators {} {
  global reports stage
  set file $reports/$stage.slew.rpt
  report_check_types -max_slew -violators -digits 3 > $file
  set pins {}
  foreach line [split [read_text $file] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc stronger_cell {master} {
  if {![regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} $master -> stem drive flavour]} {
    return ""
  }
  for {set next [expr {$drive + 1}]} {$next <= $drive + 3} {incr next} {
    set cell [get_lib_cells -quiet */$stem$next$flavour]
    if {[llength $cell] && ![get_property [lindex $cell 0] dont_use]} {
      return $stem$next$flavour
    }
  }
  return ""
}

# Register clock pins are held to 60 ps at typical, the sign-off's limit in
# this kit. A leaf buffer of the bank whose registers stand on both sides
# of an SRAM channel gave 74 ps at typical and 83 ps at SS on 25 pins
# (r18); the same 25 pins stand over 60 ps at SS, so the slow corner that
# this stage times finds them. Their drivers move up like the others.
set clock_pin_slew_ps 60.0
proc clock_slew_violators {} {
  global clock_pin_slew_ps
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_pin_slew_ps} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Each driver of a pin that a finder names moves up one drive strength, in
# at most three rounds.
proc size_up_drivers {label finder} {
  for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach pin [$finder] {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {![llength $net]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    if {![dict size $drivers]} return
    set sized 0
    dict for {name cell} $drivers {
      set stronger [stronger_cell [get_property $cell ref_name]]
      if {$stronger eq ""} continue
      replace_cell $cell $stronger
      incr sized
    }
    puts "$label, round $round: [dict size $drivers] drivers, $sized sized up"
    if {!$sized} return
  }
}

size_up_drivers "clock pin slew" clock_slew_violators
size_up_drivers "slew on extracted nets" slew_violators

# ----------------------------------------------------------------------------
# Setup at SS, then hold only where setup repair broke it
# ----------------------------------------------------------------------------

set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Gate cloning during the route update crashed the top's global route
# stage (r20), so a level with partitions repairs without it here too. A
# second round only sizes cells and swaps their threshold voltage: in a
# trial at the top, the buffers that it had added on the res_ready tree
# were timed at +5.8 ps on their estimates and came out at -10.4 ps
# extracted (r20).
allow_slvt
set partitions [llength $hard_blocks]
set setup_options [expr {$partitions ? {-skip_gate_cloning} : {}}]
if {$eco_source ne "5_2_route"} {
  lappend setup_options -skip_buffering
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal {*}$setup_options

set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst hold slack %.1f ps before setup repair, %.1f after" $hold_before $hold_after]
# At a level with partitions, hold repair keeps 60 ps of setup slack: the
# top's nets that repair touches cross the partitions' route strips and
# channels, and their placement estimates here came out up to 56 ps
# optimistic against the final extraction, where an HB4xp67 that hold
# repair had put on a result register's setup path (123 ps at SS) left 21
# of them under setup by up to 47.5 ps (r19).
set hold_options [expr {$partitions ? {-setup_margin 60} : {}}]
# A second round leaves hold to the delay cells below: in the bank, hold
# repair there put an HB4xp67 (122.6 ps at SS) on an input path for a
# 1.6 ps miss and left that path 22.2 ps under setup (r20).
if {$hold_after < 0 && $eco_source eq "5_2_route"} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  repair_timing -hold -hold_margin 6 {*}$hold_options -skip_buffer_removal
}

# repair_timing -hold leaves an endpoint whose driver also feeds paths with
# little setup slack (RSZ-0064): at the top, the result registers behind
# res_ready, 12 ps under hold, whose register input has 88 ps of setup slack
# and whose hold path's last gate input 186 ps (r19). Each endpoint still
# under hold gets a delay cell in front of the cell input on its hold path
# with the most setup slack (the one nearest the endpoint among equals),
# one a round, where that slack covers the cell: HB1xp67 takes 12 to 16 ps
# at FF and 22 to 34 ps at SS under one load. A delay cell in front of the
# register input alone left 15 of them under hold, their setup slack spent
# (r19).
set hold_cell       HB1xp67_ASAP7_75t_R
set hold_setup_room 40.0

# The cell input on the worst hold path to an endpoint with the most setup
# slack, or "" if none has room
proc hold_delay_pin {endpoint} {
  global hold_setup_room
  set best ""
  set best_slack $hold_setup_room
  foreach path [find_timing_paths -path_delay min -to $endpoint] {
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [llength [get_ports -quiet [get_full_name $pin]]]} continue
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack + 1.0} {
        set best $pin
        set best_slack $slack
      }
    }
  }
  return $best
}

# A partition's input pin keeps partition_hold_margin of hold slack. The
# partition's timing view carries no derate on the partition's own clock
# and data paths, so that flat timing read hold at u_bank1/in_row[0] 11.5 ps
# worse than the top did on the view (-5.0 ps against +6.5 ps at FF, r19),
# about 5% of the bank's 176 ps clock latency and 47 ps data path there.
set partition_hold_margin 12.0

proc hold_violators {} {
  global reports stage partitions partition_hold_margin hard_blocks
  set margin [expr {$partitions ? $partition_hold_margin : 0.0}]
  set file $reports/$stage.hold.rpt
  report_checks -path_delay min -format end -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -digits 1 > $file
  set pins {}
  foreach line [split [read_text $file] "\n"] {
    if {![regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin cell slack]} continue
    if {$slack < 0.0 || $cell in $hard_blocks} {
      lappend pins $pin
    }
  }
  return $pins
}
set hold_cells 0
for {set round 1} {$round <= 4} {incr round} {
  set targets [dict create]
  set skipped 0
  foreach name [hold_violators] {
    set endpoint [get_pins -quiet $name]
    set pin [expr {[llength $endpoint] ? [hold_delay_pin $endpoint] : ""}]
    if {$pin eq ""} { incr skipped; continue }
    dict set targets [get_full_name $pin] $pin
  }
  dict for {name pin} $targets {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer \
      -net         [get_nets -of_objects $pin] \
      -load_pins   $pin \
      -buffer_cell $hold_cell \
      -location    [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]] \
      -buffer_name hold_pin_delay \
      -net_name    hold_pin_net
  }
  set added [dict size $targets]
  puts "hold delay cells, round $round: $added added, $skipped endpoints without a pin of $hold_setup_room ps setup slack on their hold path"
  incr hold_cells $added
  if {!$added} break
}
puts "hold delay cells: $hold_cells"

# ----------------------------------------------------------------------------
# Legalisation of new and resized cells
# ----------------------------------------------------------------------------

# Every unchanged cell is locked, so that the legaliser moves only what
# repair added or resized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [cell_state $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
join_exclusive_regions

# With every other cell locked, two of the bank's 132 new hold buffers found
# no site in reach (DPL-0036, r15). The legalizer then runs again on all
# cells with the wider reach, and the cells it moves count as changed.
if {[catch {detailed_placement} message]} {
  puts "legalization of the changed cells alone failed ($message), so every cell is legalized"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  legalize
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}

set touched 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$moved} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
  }
  if {!$moved} continue
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $changed_cells] cells new, resized or moved, $touched nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
global_connect

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# A rerouted block can stop with DRT-1231 on a pin of an untouched net that
# has lost its access point. The message names the pin only in the log
# (the error itself carries the code alone), so the router's output is kept
# in a variable; the wires of the nets named there are removed and the
# router runs again, at most three times.
set route_command [list detailed_route \
  -output_drc      $reports/$stage.drc.rpt \
  -droute_end_iter 64 \
  -verbose         1]
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log $route_command} message]} break
  puts "detailed_route stopped: $message"
  if {![string match *1231* $message] || $attempt == 3} {
    error $message
  }
  set names {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names pin $pin, which has no net in the block"
    }
    lappend names [[$iterm getNet] getName]
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    error "DRT-1231 names no pin in the router's output"
  }
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "wires removed on [llength $names] nets without access ([join $names {, }]), routing again"
}

# Violations that the router's own rounds leave, in the pin-dense rows
# beside the top's port buffers and its hold buffers, get one more route:
# the wires of every net that the report names are removed first. At the
# top, 107 violations stood through 35 rounds in one attempt, and this
# second route, tried outside the flow, cleared them; in the attempt that
# was signed off it ended at 78 of 78 again (r19).
proc drc_report_nets {file} {
  set text [read_text $file]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [list [regexp -all {violation type:} $text] [lsort -unique $names]]
}
lassign [drc_report_nets $reports/$stage.drc.rpt] violations names
if {$violations} {
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "DRC report names net $name, which the block does not hold" }
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "$violations routing violations left: wires removed on $removed of [llength $names] nets named, routing again"
  detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter 64 -verbose 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Unchanged nets keep their extracted parasitics and touched nets their
# placement estimates until the final stage extracts again.
report_stage_timing
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/$stage.after.rpt
report_stage_area
save_stage
