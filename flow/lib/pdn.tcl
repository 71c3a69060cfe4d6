# ============================================================================
# pdn.tcl : power grid
# ============================================================================

source flow/lib/common.tcl
load_stage 2_5_tap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6. The M5 straps also cross the
# SRAMs' M4 supply bars, and the M6 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set core [[ord::get_db_block] getCoreArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set m5_offset [strap_offset [expr {[$core dx] / double($scale)}] M5]
set m6_offset [strap_offset [expr {[$core dy] / double($scale)}] M6]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {[llength $macro_masters]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# The top adds its partitions and its own upper straps, and the cells that
# its floorplan fixes by hand.
source flow/$design/floorplan.tcl
if {[llength [info procs add_block_grid]]} {
  add_block_grid
}
if {[llength [info procs place_block_cells]]} {
  place_block_cells
}

pdngen
if {[info exists grid_obstructions]} {
  foreach obstruction $grid_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
