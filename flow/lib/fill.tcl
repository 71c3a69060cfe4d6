# ============================================================================
# fill.tcl : filler cells in the routed rows
# ============================================================================

source flow/lib/common.tcl
# The make rule names the level's last ECO round (ECO_LAST).
if {![info exists ::env(ECO_LAST)]} {
  error "ECO_LAST is not set: the fill needs its level's last ECO stage"
}
load_stage $::env(ECO_LAST)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# A level's own supply edits on the routed database, ahead of the fillers
# (the top's rail feeds under the keep-out)
if {[file exists flow/$design/rail_feeds.tcl]} {
  source flow/$design/rail_feeds.tcl
}

# Plain fillers only. Decap cells carry their own M1, and placed next to
# routed pins they can break spacing to the wires, so they are left out.
# Each gap takes the threshold flavour of its neighbours' implant.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

report_design_area
save_stage
