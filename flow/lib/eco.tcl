# ============================================================================
# eco.tcl : timing and slew repair on a routed partition
# ============================================================================

source flow/lib/common.tcl

# The make rule names the round (ECO_ROUND) and the stage whose database
# and extraction it repairs (ECO_INPUT): the route in the first round, the
# previous round's result after it.
foreach name {ECO_INPUT ECO_ROUND} {
  if {![info exists ::env($name)]} {
    error "$name is not set: the ECO stage needs its round and its input stage"
  }
}
set eco_input $::env(ECO_INPUT)
set eco_round $::env(ECO_ROUND)
if {![string is integer -strict $eco_round] || $eco_round < 1} {
  error "ECO_ROUND is $eco_round, not a round number"
}
load_stage $eco_input {SS FF}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# The kit's estimate of signal wire capacitance per micron ran under the
# extraction on the bank's r20 first round: on 1,433 sampled nets of 2 to 12
# pins with at least 0.5 fF estimated, the extraction held 1.19 times the
# estimate in sum (median 1.10, 1.23 to 1.31 for nets over 5 fF). Nets that
# repair touches here are estimated with 1.2 times the kit's figure. The
# constraints source the kit's model, so it is scaled after each reading.
set wire_cap_scale 1.2
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read_text $platform/setRC.tcl] -> wire_res wire_cap]} {
  error "the kit's setRC.tcl gives no signal wire model"
}
proc scale_wire_model {} {
  global wire_res wire_cap wire_cap_scale
  set_wire_rc -signal -resistance $wire_res -capacitance [expr {$wire_cap * $wire_cap_scale}]
}

# The routed wires' extraction, read per corner as the final stage does
proc read_extraction {} {
  global build eco_input
  foreach corner {ss ff} {
    read_spef -corner $corner $build/$eco_input.spef
  }
}

# Placement estimates are set up first, so that nets which repair edits get
# a wire model of their own. Every other net gets the extraction over the
# estimates. The port budgets count from the registers' mean clock arrival,
# which the SDC takes when it is read. Read at load time, before the
# extraction, it left the stage's setup at the bank's inputs 3.8 ps better
# than the final stage and sign-off time it (r20), so it is read again over
# the extracted wires, and the extraction after it, as in the final stage.
# A level's own hook (flow/LEVEL/eco.tcl) calls this again after it edits
# the clock network.
proc time_on_extraction {} {
  scale_wire_model
  estimate_parasitics -placement
  read_extraction
  read_constraints
  scale_wire_model
  set_propagated_clock [all_clocks]
  read_extraction
}
time_on_extraction

puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/$stage.before.rpt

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

# A net is new, or has other pins than before repair
proc net_moved {net} {
  global pins_before
  set name [$net getName]
  return [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
}

# A cell's footprint is its master without the threshold voltage: the kit's
# three flavours of a cell differ only in their implant layer, so a cell
# that repair only moved to another flavour counts as unchanged. It stays
# in place, and its nets keep their routed wires. In r20 every such cell's
# nets were rerouted, and their setup, timed here on placement estimates,
# came out 5 to 15 ps worse on the next extraction.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

proc cell_state {inst} {
  return [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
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

# A net whose pins repair has changed has no extraction of its own. Until
# the extraction is read again its placement estimate stands, which
# repair_design has judged; after read_extraction, the timer gives a net
# that a buffer split the whole of its old extracted wire (STA-1651), so
# the rounds after it time split nets pessimistically. At the top the
# estimate of a long net is far slower than its extraction (a partition's
# scan_in pin read 784 ps on it in a trial of this stage, against under
# 320 ps extracted), so slew is read only on extracted nets.
proc changed_net {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [net_moved $net]
}

# Pins over the slew limit on extracted nets, from a report of that name
proc slew_violators {{report slew}} {
  global reports stage
  set file $reports/$stage.$report.rpt
  report_check_types -max_slew -violators -digits 3 > $file
  set pins {}
  foreach line [split [read_text $file] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    if {[changed_net $pin]} continue
    lappend pins $pin
  }
  return $pins
}

# A margin of 10% stands in for the routing that the new buffers have yet
# to get. repair_design judges each net on its placement estimate, which
# does not see a wire's way round a bank: at the top, the second round
# split wire3330's input net (0.3925 ns extracted) with a BUFx24 beside
# its driver, the third split it again, and the wire round bank 0 stayed
# at 0.462 ns in the final stage (r22). Every round after the first
# therefore keeps repair_design off each net over the limit on the
# extraction and leaves it to the sizing and relief below.
# The first round does not hold them, because there repair_design mends
# most of the route's misses: in the bank it rebuffered the nets of 111 of
# the route's 212 pins over the limit (up to 407 ps), and the next
# extraction found none over 331 ps (r22).
set held_nets {}
foreach pin [slew_violators held] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $net]} { lappend held_nets $net }
}
set held_nets [lsort -unique $held_nets]
if {$eco_round > 1 && [llength $held_nets]} {
  set_dont_touch $held_nets
  puts "repair_design kept off [llength $held_nets] nets over the slew limit on the extraction"
} else {
  puts "[llength $held_nets] nets over the slew limit on the extraction, left to repair_design"
}
repair_design -slew_margin 10 -cap_margin 10
if {$eco_round > 1 && [llength $held_nets]} {
  unset_dont_touch $held_nets
}
hold_test_ports

# repair_design judges a net on its placement estimate, so a routed net
# whose extracted slew is over the limit while its estimate is not stays
# as it was: in r18 a bank flop's QN with a 20 um detour kept 0.342 ns
# against 0.32 ns. The stage holds the extracted slew to a target 20 ps
# under the kit's 320 ps limit, because the final route differs from the
# one extracted here: in r20 the bank's second round found 2 pins over
# 320 ps, and sign-off, on the final route, 3 at SS (up to 0.325 ns) and
# 10 at FF (up to 0.3219 ns). The target is set after repair_design, which
# keeps its own margin on the estimates, and holds for the stage's reports.
set slew_target_ps 300.0
set_max_transition $slew_target_ps [current_design]

# Drive strength of a cell name's drive token: 2 for x2, 0.67 for xp67
proc drive_value {token} {
  if {[string index $token 0] eq "p"} {
    return [expr {double("0.[string range $token 1 end]")}]
  }
  return [expr {double($token)}]
}

# The next stronger usable cell of the same function and flavour, by drive
# strength and then the kit's fast variant (BUFx12 -> BUFx12f -> BUFx16f),
# or "" if there is none. Delay cells (HBnxp67) have none.
proc stronger_cell {master} {
  if {![regexp {^(.*x)(p?\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive fast flavour]} {
    return ""
  }
  set own_drive [drive_value $drive]
  set own_fast  [expr {$fast eq "f"}]
  set stronger {}
  foreach cell [get_lib_cells -quiet */$stem*$flavour] {
    set name [get_property $cell name]
    if {![regexp "^${stem}(p?\\d+)(f?)${flavour}\$" $name -> other_drive other_fast]} continue
    if {[get_property $cell dont_use]} continue
    set value [drive_value $other_drive]
    set quick [expr {$other_fast eq "f"}]
    if {$value > $own_drive || ($value == $own_drive && $quick > $own_fast)} {
      lappend stronger [list $value $quick $name]
    }
  }
  if {![llength $stronger]} {
    return ""
  }
  return [lindex [lsort -real -index 0 [lsort -integer -index 1 $stronger]] 0 2]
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
# at most three rounds. Sizing keeps every net's pins, so the extraction is
# read again after each round: the resized drivers' nets would otherwise be
# judged on their estimates, and at the top the same 54 drivers were sized
# up in each of three rounds on them in a trial of this stage.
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
    read_extraction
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
if {$eco_round > 1} {
  lappend setup_options -skip_buffering
}
set setup_margin 5.0

# Delay cells that the tree stage's hold repair put on the top's input
# paths outlive their need: by the routed clock, the r25 top's first round
# found 2,920 of them on paths under 30 ps of setup slack, on which setup
# stood at -49.9 ps, while the input path of arr_sum[966] through three
# HB4xp67 (117 ps at FF) kept +83.2 ps of hold in flat timing at FF.
# Flat timing then read that path at -7.7 ps at SS, where the sign-off run
# of the top, whose port budgets count from the mean of the top's own
# registers, read +3.2 ps. In the first round at a level with partitions,
# each delay cell on a path under trim_setup_want of setup slack is taken
# out, worst setup first, where the worst hold slack through it less its
# own delay at FF leaves trim_hold_keep: the partition hold margin below
# and 8 ps for the extraction of the merged net. Its loads join its input
# net in the database, as the top's clock rebalance does, since
# remove_buffers stopped on the incremental global route (GRT-0703). In a
# trial on the r25 top's route, 1,013 of 3,057 came out, and setup stood
# at +1.0 ps (TNS 0) before any repair, with hold unchanged at -44.5 ps.
# The partitions keep the rounds that signed them off.
set trim_setup_want 40.0
set trim_hold_keep  20.0

proc take_out_delay_cell {inst} {
  set output   [$inst findITerm Y]
  set upstream [[$inst findITerm A] getNet]
  set out      [$output getNet]
  if {$upstream eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$out getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  return 1
}

proc trim_hold_cells {} {
  global block trim_setup_want trim_hold_keep
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^HB\dxp67_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    set cell [get_cells -quiet [$inst getName]]
    if {![llength $cell]} continue
    set setup [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max]
    if {$setup < $trim_setup_want} {
      lappend candidates [list $setup [$inst getName]]
    }
  }
  set removed 0
  foreach item [lsort -real -index 0 $candidates] {
    set cell [get_cells [lindex $item 1]]
    set in   [get_pins -of_objects $cell -filter "direction==input"]
    set out  [get_pins -of_objects $cell -filter "direction==output"]
    if {[get_property $out slack_max] >= $trim_setup_want} continue
    set delay [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise], \
                         [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
    if {[get_property $out slack_min] - $delay < $trim_hold_keep} continue
    incr removed [take_out_delay_cell [$block findInst [lindex $item 1]]]
  }
  puts "hold delay cells: [llength $candidates] on paths under $trim_setup_want ps of setup slack, $removed taken out"
  return $removed
}

# The edits bypass the parasitics estimator, so the timing is set up again
# as after the clock rebalance.
if {$partitions && $eco_round == 1 && [trim_hold_cells]} {
  time_on_extraction
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

if {$eco_round == 1} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal {*}$setup_options
} else {
  # Sizing keeps every net's pins, so the extraction is read again after
  # each pass and the next pass starts from routed wires. In r20 one pass
  # read +5.3 ps on the estimates of the nets that it had touched, and the
  # bank's sign-off run read -6.5 ps on the same path.
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal {*}$setup_options
    read_extraction
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "sizing pass %d: worst setup slack %.1f ps on the extraction" $pass $setup_slack]
    if {$setup_slack >= $setup_margin} break
  }
}

# ----------------------------------------------------------------------------
# Slew that sizing cannot mend
# ----------------------------------------------------------------------------

# A net still over the target after three rounds of sizing has a driver
# that no stronger cell replaces, or one whose wire outweighs its drive:
# a delay cell of hold repair (an HB4xp67 ahead of the bank's _44145_/A,
# 0.325 ns at SS), a buffer at the strongest drive on a long wire (the
# top's wire990/A, 0.409 ns at SS on a net across the drain; both r20), or
# a BUFx16f driving 36 loads (0.316 ns in a trial of this stage on the
# bank's r20 first round). A delay cell moves
# to the centre of its loads, so that the wire ahead of it takes the
# stronger driver before it. Any other driver gets a buffer: halfway to
# the load of a two-pin net, or at the centre of the farther half of its
# loads. Loads that all stand at the net's far end, the nearest of them
# more than half as far from the driver as the farther half's centre,
# count as one load, and their buffer goes halfway too: at the top, the
# second and the third round each set net6191's buffer beside its two
# loads, 250 um from its BUFx24, and the pins stayed at 0.3624 ns in
# sign-off at SS (r27). This runs after setup repair, so that the sizing
# passes above find every net with the pins that its extraction names.
set relief_cell BUFx12f_ASAP7_75t_L

proc pin_xy {pin} {
  global scale
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]]
}

proc pins_centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Macro outlines (partitions, SRAMs), in microns
set relief_halo 2.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {$value / double($scale)}}]
}

set die_box [lmap value [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] \
                             [[$block getDieArea] xMax] [[$block getDieArea] yMax]] \
  {expr {$value / double($scale)}}]

# The macro outline that holds a point widened by relief_halo, or ""
proc macro_at {x y} {
  global macro_boxes relief_halo
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $relief_halo && $x < $x1 + $relief_halo && \
        $y > $y0 - $relief_halo && $y < $y1 + $relief_halo} {
      return $box
    }
  }
  return ""
}

proc in_macro {x y} {
  return [expr {[macro_at $x $y] ne ""}]
}

# Placement blockages that take no cells, in microns: at the top, the
# channels between banks and the keep-out
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockage_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {$value / double($scale)}}]
}

# Whether a cell may stand at a point: outside every widened macro and
# every placement blockage
proc open_site {x y} {
  global blockage_boxes
  if {[in_macro $x $y]} {
    return 0
  }
  foreach box $blockage_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Manhattan legs of a path of corners {x y x y ...}
proc path_legs {points} {
  set legs {}
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    lappend legs [list $x0 $y0 $x1 $y1 [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  return $legs
}

proc path_length {points} {
  return [tcl::mathop::+ 0.0 {*}[lmap leg [path_legs $points] {lindex $leg 4}]]
}

# The point halfway along a path of corners
proc path_middle {points} {
  set rest [expr {[path_length $points] / 2.0}]
  foreach leg [path_legs $points] {
    lassign $leg x0 y0 x1 y1 length
    if {$rest <= $length && $length > 0} {
      set share [expr {$rest / $length}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set rest [expr {$rest - $length}]
  }
  return [lrange $points end-1 end]
}

# An open site within relief_reach of a point, nearest first, or "". A
# point just inside a macro's halo moves sideways: at the top, the loads of
# net1567 centre 0.1 um inside bank 2, and the whole 150 um back to their
# driver runs within the bank's halo.
set relief_reach 5.0
proc open_site_near {x y} {
  global relief_reach die_box
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  for {set reach 0.5} {$reach <= $relief_reach} {set reach [expr {$reach + 0.5}]} {
    foreach {step_x step_y} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
      set px [expr {$x + $step_x * $reach}]
      set py [expr {$y + $step_y * $reach}]
      if {$px < $die_x0 || $px > $die_x1 || $py < $die_y0 || $py > $die_y1} continue
      if {[open_site $px $py]} {
        return [list $px $py]
      }
    }
  }
  return ""
}

# An open site near (tx, ty), or else the first one on the way back to
# the driver at (dx, dy), in twentieths of the line. A net that runs along
# a channel between banks has none, and the buffer then goes beside its
# driver: at the top, the third round set wire5966's relief buffer in such
# a channel, and the legalizer moved it 86 um to the driver (r22).
proc point_outside {dx dy tx ty} {
  set near [open_site_near $tx $ty]
  if {$near ne ""} {
    return $near
  }
  for {set step 1} {$step <= 20} {incr step} {
    set x [expr {$tx + ($dx - $tx) * $step / 20.0}]
    set y [expr {$ty + ($dy - $ty) * $step / 20.0}]
    if {[open_site $x $y]} {
      return [list $x $y]
    }
  }
  return [list $dx $dy]
}

# Where the relief buffer of a two-pin net goes whose halfway point from
# the driver (dx, dy) to the load (tx, ty) takes no cells. A
# partition is closed to the top's wires up to M6, and the top's highest
# layer (M7) runs upright, so a net whose driver and load stand on either
# side of a partition goes round it: the buffer goes halfway along the
# shorter way round. At the top, wire998's net ran from the drain's west
# side round its south end to the east strip; its relief buffer, set
# halfway on the straight line, stood inside the drain and was legalized
# to the drain's west edge, which left the whole detour to one buffer
# (0.3735 ns at wire998/A, r21 sign-off run). Any other such point goes
# to an open site as point_outside finds one.
proc relief_point {dx dy tx ty} {
  global relief_halo die_box
  set x [expr {($dx + $tx) / 2.0}]
  set y [expr {($dy + $ty) / 2.0}]
  set box [macro_at $x $y]
  if {$box eq ""} {
    return [point_outside $dx $dy $x $y]
  }
  lassign $box x0 y0 x1 y1
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set ways {}
  if {($dx <= $x0 && $tx >= $x1) || ($tx <= $x0 && $dx >= $x1)} {
    foreach edge [list [expr {$y0 - $relief_halo}] [expr {$y1 + $relief_halo}]] {
      if {$edge < $die_y0 || $edge > $die_y1} continue
      lappend ways [list $dx $dy $dx $edge $tx $edge $tx $ty]
    }
  } elseif {($dy <= $y0 && $ty >= $y1) || ($ty <= $y0 && $dy >= $y1)} {
    foreach edge [list [expr {$x0 - $relief_halo}] [expr {$x1 + $relief_halo}]] {
      if {$edge < $die_x0 || $edge > $die_x1} continue
      lappend ways [list $dx $dy $edge $dy $edge $ty $tx $ty]
    }
  }
  set best ""
  foreach way $ways {
    if {$best eq "" || [path_length $way] < [path_length $best]} {
      set best $way
    }
  }
  if {$best ne ""} {
    lassign [path_middle $best] x y
    if {[open_site $x $y]} {
      return [list $x $y]
    }
    # A way round a bank runs through a channel between banks, which takes
    # no cells: the buffer then goes to the way's corner nearest its
    # middle, at the channel's end. At the top, the second ECO round left
    # wire3330/A at 0.4739 ns on a BUFx24's wire from the vertical channel
    # round bank 0 to the staging strip (r22).
    set half [expr {[path_length $best] / 2.0}]
    set along 0.0
    set corners {}
    foreach leg [lrange [path_legs $best] 0 end-1] {
      lassign $leg x0 y0 x1 y1 length
      set along [expr {$along + $length}]
      if {[open_site $x1 $y1]} {
        lappend corners [list [expr {abs($along - $half)}] $x1 $y1]
      }
    }
    if {[llength $corners]} {
      return [lrange [lindex [lsort -real -index 0 $corners] 0] 1 2]
    }
  }
  return [point_outside $dx $dy $x $y]
}

proc relieve_slew {} {
  global relief_cell scale
  set moved 0
  set buffered 0
  set nets [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    dict set nets [get_full_name $net] $net
  }
  dict for {name net} $nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads   [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $drivers] != 1 || ![llength $loads]} continue
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match HB* $master]} {
      lassign [pins_centre $loads] x y
      $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
      incr moved
      continue
    }
    lassign [pin_xy $drivers] dx dy
    set one_load [expr {[llength $loads] == 1}]
    if {!$one_load} {
      set keyed {}
      foreach load $loads {
        lassign [pin_xy $load] lx ly
        lappend keyed [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load]
      }
      set keyed [lsort -real -index 0 $keyed]
      set group [lmap item [lrange $keyed [expr {[llength $keyed] / 2}] end] {lindex $item 1}]
      lassign [pins_centre $group] x y
      set far [expr {abs($x - $dx) + abs($y - $dy)}]
      if {[lindex $keyed 0 0] > $far / 2.0} {
        set one_load 1
        puts [format "slew relief on %s: %d loads at %.0f um and more from the driver, as one" \
          $name [llength $loads] [lindex $keyed 0 0]]
      }
    }
    if {$one_load} {
      set group $loads
      lassign [pins_centre $loads] lx ly
      set x [expr {($dx + $lx) / 2.0}]
      set y [expr {($dy + $ly) / 2.0}]
    }
    if {![open_site $x $y]} {
      set ideal [format "%.1f %.1f" $x $y]
      if {$one_load} {
        lassign [relief_point $dx $dy $lx $ly] x y
      } else {
        lassign [point_outside $dx $dy $x $y] x y
      }
      puts [format "slew relief on %s: %s takes no cells, buffer at %.1f %.1f" $name $ideal $x $y]
    }
    insert_buffer \
      -net         $net \
      -load_pins   $group \
      -buffer_cell $relief_cell \
      -location    [list $x $y] \
      -buffer_name slew_relief \
      -net_name    slew_relief_net
    incr buffered
  }
  puts "slew relief: [dict size $nets] nets over the target, $moved delay cells moved to their loads, $buffered buffers added"
}
relieve_slew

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
if {$hold_after < 0 && $eco_round == 1} {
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
# The same holds for a top register launched from a partition's output:
# flat timing read the drain's out_data[113] into the result registers at
# -5.0 ps at FF where this stage had timed it at +4.6 ps on the view (r21),
# so such an endpoint keeps the margin too.
set partition_hold_margin 12.0

proc launched_by_partition {pin} {
  set path [find_timing_paths -path_delay min -to [get_pins $pin]]
  if {![llength $path]} {
    error "no hold path to $pin"
  }
  set start [get_cells -quiet -of_objects [get_property [lindex $path 0] startpoint]]
  return [expr {[llength $start] && [[[sta::sta_to_db_inst $start] getMaster] isBlock]}]
}

# At a level with partitions every endpoint keeps hold_floor: the top's
# third round timed res_ready into res_data[63] at +0.9 ps at FF, and its
# sign-off run read -1.6 ps on the final extraction (r25).
set hold_floor [expr {$partitions ? 4.0 : 0.0}]

proc hold_violators {} {
  global reports stage partitions partition_hold_margin hard_blocks hold_floor
  set margin [expr {$partitions ? $partition_hold_margin : 0.0}]
  set file $reports/$stage.hold.rpt
  report_checks -path_delay min -format end -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -digits 1 > $file
  set pins {}
  foreach line [split [read_text $file] "\n"] {
    if {![regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin cell slack]} continue
    if {$slack < $hold_floor || $cell in $hard_blocks || ($partitions && [launched_by_partition $pin])} {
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
  set moved [net_moved $net]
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
# beside the top's port buffers and its hold buffers, get up to three
# more routes: the wires of every net that the report names are removed
# first. At the top, 107 violations stood through 35 rounds in one
# attempt, and a second route, tried outside the flow, cleared them; in
# the attempt that was signed off it ended at 78 of 78 again (r19). A
# violation against the keep-out's obstruction came back after a further
# route (r21), and a temporary obstruction over it for the next route
# only moved it one track along the edge (r22); the top's floorplan now
# closes that track.
proc drc_report_nets {file} {
  set text [read_text $file]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [list [regexp -all {violation type:} $text] [lsort -unique $names]]
}

for {set retry 1} {$retry <= 3} {incr retry} {
  lassign [drc_report_nets $reports/$stage.drc.rpt] violations names
  if {!$violations} break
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
  puts "$violations routing violations left: wires removed on $removed of [llength $names] nets named, routing again ($retry)"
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
