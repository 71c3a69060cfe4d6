# ============================================================================
# fill.tcl : filler cells in the routed rows
# ============================================================================

source flow/lib/common.tcl
load_stage [expr {[info exists ::env(ECO_LAST)] ? $::env(ECO_LAST) : "5_3_eco"}]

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
