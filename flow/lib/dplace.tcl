# ============================================================================
# dplace.tcl : legal placement
# ============================================================================

source flow/lib/common.tcl
load_stage 3_3_resize

# Repair puts buffers on long wires, some over the bank's SRAM row, which is
# 33.6 um deep and ringed by exclusive channels: the default reach of 100
# rows leaves them unplaced.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# Cells added since the power grid (repair buffers) join the supplies here.
global_connect

estimate_parasitics -placement
report_stage_timing
report_stage_area
save_stage
