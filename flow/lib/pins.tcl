# ============================================================================
# pins.tcl : pin placement from the block's floorplan
# ============================================================================

source flow/lib/common.tcl
load_stage 2_3_macros
source flow/$design/floorplan.tcl

suppress_message PPL 70
place_block_pins

# A port that the block's plan doesn't name stops the flow here.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}

save_stage
