# ============================================================================
# floorplan.tcl : netlist, outline, rows and tracks
# ============================================================================

source flow/lib/common.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design $design
read_constraints

# The core spans the full width and stops one row short of the south and
# north edges: a rail on the die edge gets no via down from the straps. A
# partition abuts the top's channels, and the top keeps its pins on the edge.
set row 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row $die_width [expr {$die_height - $row}]]
source $platform/openRoad/make_tracks.tcl

report_stage_area
save_stage
