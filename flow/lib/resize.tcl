# ============================================================================
# resize.tcl : electrical and setup repair after global placement
# ============================================================================

source flow/lib/common.tcl
load_stage 3_2_chains

# A level's own buffering after global placement
if {[file exists flow/$design/edge_buffers.tcl]} {
  source flow/$design/edge_buffers.tcl
}

# scan_en gets its buffer tree to every SE pin while the case is lifted.
release_test_ports

# Every switching port gets a buffer at its pin, so that the wire behind
# it is repaired like any other net.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
hold_test_ports

# Failing paths may swap to SLVT, which repair_design never uses. Buffer
# removal is off, because it took out repair_design's buffers on the long
# scan nets of the top and left slews of 2.5 ns behind.
allow_slvt
repair_timing -setup -repair_tns 100 -skip_buffer_removal

report_stage_timing
report_stage_area
save_stage
