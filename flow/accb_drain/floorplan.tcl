# ============================================================================
# floorplan.tcl : drain partition edge pins
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The drain holds no macros.
proc place_block_macros {} {}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The banks' drain buses enter on the west edge in bank order from south to
# north, matching the stack beside it, with drain_go and drain_resume in the
# middle. Results leave on the east edge, exponents enter on the north edge
# from the channel beside the keep-out, and the sequencer's controls, clock,
# reset and scan come from the south.
proc place_block_pins {} {
  global die_width die_height pin_layer_hor pin_layer_ver
  set group_bits [expr {[llength [port_names bank_group*]] / 4}]
  set data_bits  [expr {[llength [port_names bank_data*]] / 4}]
  set rem_bits   [expr {[llength [port_names bank_rem*]] / 4}]

  set band [expr {($die_height - 2.0) / 4}]
  for {set bank 0} {$bank < 4} {incr bank} {
    set names [list "bank_valid\[$bank\]"]
    for {set bit 0} {$bit < $group_bits} {incr bit} {
      lappend names "bank_group\[[expr {$group_bits * $bank + $bit}]\]"
    }
    lappend names "bank_slot\[[expr {2 * $bank}]\]" "bank_slot\[[expr {2 * $bank + 1}]\]"
    for {set bit 0} {$bit < $data_bits} {incr bit} {
      lappend names "bank_data\[[expr {$data_bits * $bank + $bit}]\]"
    }
    for {set bit 0} {$bit < $rem_bits} {incr bit} {
      lappend names "bank_rem\[[expr {$rem_bits * $bank + $bit}]\]"
    }
    if {$bank == 2} {
      set names [concat drain_go [port_names drain_resume*] $names]
    }
    set low [expr {1.0 + $bank * $band}]
    place_pins_along $names west $pin_layer_hor $low [expr {$low + $band}]
  }

  set east [concat out_ready out_valid [port_names out_data*]]
  place_pins_along $east east $pin_layer_hor 1.0 [expr {$die_height - 1.0}]

  set north [concat exp_wr_valid [port_names exp_wr_index*] [port_names exp_wr_value*]]
  place_pins_along $north north $pin_layer_ver 1.0 [expr {$die_width / 2}]

  set south [concat [port_names scan_in*] [port_names scan_out*] scan_en rst_n core_clk \
    drain_start [port_names drain_base*]]
  place_pins_along $south south $pin_layer_ver 1.0 [expr {$die_width - 1.0}]
}
