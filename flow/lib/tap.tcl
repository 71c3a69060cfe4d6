# ============================================================================
# tap.tcl : well taps and row ends
# ============================================================================

source flow/lib/common.tcl
load_stage 2_4_pins

# Rows are cut around the macros by their halo. A tap every 25 um in each
# row keeps every cell well inside the kit's 30 um reach.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

report_stage_area
save_stage
