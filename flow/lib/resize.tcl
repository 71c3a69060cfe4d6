# ============================================================================
# resize.tcl : electrical and setup repair after global placement
# ============================================================================

source flow/lib/common.tcl
load_stage 3_2_chains

estimate_parasitics -placement
repair_design

# Sizing and buffering in LVT only: the paths left failing here are the
# ones to take back to the RTL. Buffer removal is off, because it took out
# repair_design's buffers on the long scan nets of the top and left slews
# of 2.5 ns behind.
repair_timing -setup -repair_tns 100 -skip_buffer_removal

report_stage_timing
report_stage_area
save_stage
