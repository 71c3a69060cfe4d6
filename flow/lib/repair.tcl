# ============================================================================
# repair.tcl : setup and hold repair on the built tree
# ============================================================================

source flow/lib/common.tcl
load_stage 4_1_cts {SS FF}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The gate copies hang on scan_en too.
release_test_ports
repair_design
hold_test_ports

# Setup at SS may use SLVT on failing paths. Hold at FF is repaired with
# the kit's RVT delay cells and a margin of 6 ps, which flat timing across
# the levels takes back.
allow_slvt
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 6 -skip_buffer_removal

legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing
report_worst_slack -min -digits 1
report_stage_area
save_stage
