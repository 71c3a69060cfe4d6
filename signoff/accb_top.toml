# Top level sign-off configuration
include = "signoff/accb_top.limits.toml"
design  = "designs/accb_top.json"

[vars]
bank_views  = "build/accb_bank/views"
drain_views = "build/accb_drain/views"

[files]
synth = "build/accb_top/1_synth.v"
odb   = "build/accb_top/6_final.odb"
gds   = "build/accb_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/accb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/accb_top.shift.sdc"]

# Hardened partitions
[[macro]]
name = "accb_bank"
lef  = "$bank_views/accb_bank.lef"
gds  = "build/accb_bank/6_final.gds"
lib  = { slow = "$bank_views/accb_bank_ss.lib", typical = "$bank_views/accb_bank_tt.lib", fast = "$bank_views/accb_bank_ff.lib" }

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
# Coverage exclusions
# =============================================================================

[[coverage.exclude]]
module = "accb_bank_arbiter"
text   = ["s1_valid_next = s1_free ?", "skid_valid_next = s1_free ?"]
reason = "An operation holds in S1 only behind a drain read, and no update exists in the drain phase, so S1 never holds and the skid entry never fills in the base revision. The ECO revision's forced merge grant uses both."

[[coverage.exclude]]
module = "accb_bank_input"
text   = ["if (load_skid)", "s1_from_skid ? skid_", "always_ff @(posedge clock_skid)"]
reason = "The skid entry is loaded only while S1 holds, which needs the ECO revision's forced merge grant, because no update meets a drain read."

[[coverage.exclude]]
module = "accb_top_lane"
text   = ["assign head_load = skid_valid ?", "if (skid_load)", "always_ff @(posedge skid_clk)", "if (skid_valid) begin"]
reason = "A bank lowers in_ready only when its own skid entry fills, which never happens in the base revision, so the top's skid entry is never loaded. It is the margin for the ECO revision's forced merge grant."

[[coverage.exclude]]
module = "accb_top_input"
text   = ["if (moving)"]
reason = "This branch ages an entry that leaves the top's skid entry, for the latency assertions alone, and that entry is never loaded in the base revision."

[[coverage.exclude]]
module = "accb_reset_sync"
text   = ["test_mode ? async_rst_n : stage2"]
reason = "test_mode is 1 only in the shift mode, where the tester drives the resets from the ports. The functional testbench holds it at 0."
