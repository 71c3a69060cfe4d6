# ============================================================================
# scan.tcl : plain flops swapped for scan flops
# ============================================================================

source flow/lib/common.tcl
load_stage 2_1_floorplan

# Every DFFHQN becomes the SDFH of the same drive, with SE on scan_en. The
# reset synchronizer stages are DFFASRHQN, which have no scan twin, and stay
# as they are. SI is left open until the chains are stitched by location.
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue

  # SDFH has two more pins, so odb can't swap the master in place: the scan
  # flop replaces the plain one under the same name and on the same nets.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, $kept reset synchronizer stages kept"

report_stage_area
save_stage
