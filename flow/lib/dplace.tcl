# ============================================================================
# dplace.tcl : legal placement
# ============================================================================

source flow/lib/common.tcl
load_stage 3_3_resize

legalize
optimize_mirroring
check_placement -verbose

# Cells added since the power grid (repair buffers) join the supplies here.
global_connect

estimate_parasitics -placement
report_stage_timing
report_stage_area
save_stage
