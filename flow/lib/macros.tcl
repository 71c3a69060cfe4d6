# ============================================================================
# macros.tcl : macros and channels from the block's floorplan
# ============================================================================

source flow/lib/common.tcl
load_stage 2_2_scan
source flow/$design/floorplan.tcl

place_block_macros

save_stage
