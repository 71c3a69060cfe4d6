# ============================================================================
# gplace.tcl : timing- and routability-driven global placement
# ============================================================================

source flow/lib/common.tcl
load_stage 2_floorplan

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

estimate_parasitics -placement
report_stage_timing
report_stage_area
save_stage
