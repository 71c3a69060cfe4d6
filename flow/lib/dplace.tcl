# ============================================================================
# dplace.tcl : legal placement
# ============================================================================

source flow/lib/common.tcl
load_stage 3_3_resize

# A repair buffer that stands over a partition can be more than the usual
# 60 um from the nearest row: three over bank 1 were 66 um and more from it
# when the top's result registers were fixed (r24). At a level with
# partitions the legalizer searches up to 150 um.
if {[llength $hard_blocks]} {
  evict_from_blockages
  join_exclusive_regions
  detailed_placement -max_displacement {150 150}
} else {
  legalize
}
optimize_mirroring
check_placement -verbose

# Cells added since the power grid (repair buffers) join the supplies here.
global_connect

estimate_parasitics -placement
report_stage_timing
report_stage_area
save_stage
