# ECO revision of the top level: forced merge grant in each bank
include = "signoff/accb_top.limits.toml"
design  = "designs/accb_top_eco.json"

[vars]
bank_views  = "build/accb_bank_eco/views"
drain_views = "build/accb_drain/views"

# The base top's layout with the ECO bank's views and GDS
[files]
synth = "build/accb_top/1_synth.v"
odb   = "build/accb_top/6_final.odb"
gds   = "build/accb_top_eco/6_final.gds"

# The ECO top's database is the base top's file itself, which the sign-off
# command does not take as a [frozen] start. What could differ is the bank
# inside it, and make eco-top stops when the ECO bank's abstract differs
# from the base bank's.

[[mode]]
name = "func"
sdc  = ["constraints/accb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/accb_top.shift.sdc"]

# Hardened partitions
[[macro]]
name   = "accb_bank"
lef    = "$bank_views/accb_bank.lef"
gds    = "build/accb_bank_eco/6_final.gds"
report = "build/signoff/accb_bank_eco/report.json"
lib    = { slow = "$bank_views/accb_bank_ss.lib", typical = "$bank_views/accb_bank_tt.lib", fast = "$bank_views/accb_bank_ff.lib" }

[[macro]]
name = "accb_drain"
lef  = "$drain_views/accb_drain.lef"
gds  = "build/accb_drain/6_final.gds"
lib  = { slow = "$drain_views/accb_drain_ss.lib", typical = "$drain_views/accb_drain_tt.lib", fast = "$drain_views/accb_drain_ff.lib" }

# The SRAM inside the bank; the kit's model has other ports than its LEF.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains by location"

# Resets and the register crossing
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets from the ports"

# Synthesis names the crossing registers after the top nets that they drive
# (cross_req rather than u_ring_ctrl.cross_req) and each synchronizer's
# second stage after its output (u_ring_cross.request, u_ring_ctrl.ack_sync),
# so the entries use the netlist's names; with the RTL's names they matched
# nothing in the top's first sign-off run (r19).
[[crossing]]
scheme = "synchroniser"
from   = ["cross_req", "cross_ack"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme   = "qualified"
from     = ["cross_write", "cross_addr", "cross_wdata", "cross_status", "cross_rdata"]
gated_by = ["u_ring_cross.request", "u_ring_ctrl.ack_sync"]
reason   = "request and response fields are held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_bank*.scan_in", "u_drain.scan_in"]
modes  = ["func"]
reason = "each partition chain's scan input runs from its top port straight to the partition's first chain flop; in this mode scan_en holds every chain flop on its functional input, and the partitions' timing views, written in this mode, keep no arc from the pin"

# Ports outside the specification's groups: scan data in the functional mode
# carries no budget of its own, so it takes the array's; clocks, resets and
# test controls only need their driver and load.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode runs both clocks at 10 ns; the functional budgets stand as the
# least that every port keeps.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# =============================================================================
# Goals of the ECO revision
# =============================================================================

# The throughput goal of 900 rows per 1,000 cycles is among the limits.
[[goal]]
figure = "bench_fold_wait_max"
max    = 17

# =============================================================================
# Coverage exclusions
# =============================================================================

[[coverage.exclude]]
module = "accb_bank_arbiter"
text   = ["else if (merge_forced)"]
reason = "The count stays at 16 only while a drain read takes the forced cycle. A drain starts only with no fold pending, and no fold starts in the drain phase, so no drain read meets a merge request."

[[coverage.exclude]]
module = "accb_bank_input"
text   = ["if (load_skid)", "s1_from_skid ? skid_"]
reason = "The skid entry is loaded only by a transfer while S1 holds. S1 holds in a forced cycle, but in_ready is low in that cycle, and the other hold, behind a drain read, never meets an update."

[[coverage.exclude]]
module = "accb_bank_merge"
text   = ["if (inject_wait != 6'd63)", "if (read_wait != 6'd63)"]
reason = "These counters serve the wait-bound assertions alone and saturate at 63 cycles, which no merge request waits while the bound of 17 holds."

[[coverage.exclude]]
module = "accb_reset_sync"
text   = ["test_mode ? async_rst_n : stage2"]
reason = "test_mode is 1 only in the shift mode, where the tester drives the resets from the ports. The functional testbench holds it at 0."
