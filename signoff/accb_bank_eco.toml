# ECO revision of the bank partition: forced merge grant
include = "signoff/accb_bank.limits.toml"
design  = "designs/accb_bank_eco.json"

[files]
synth = "build/eco/build/accb_bank/1_synth.v"
odb   = "build/accb_bank_eco/6_final.odb"
gds   = "build/accb_bank_eco/6_final.gds"

# The ECO starts from the base bank's routed database. New flops join an
# existing clock leaf and are the only new sinks; the one gate that the
# patch leaves without a load is removed.
[frozen]
start  = "build/accb_bank/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_arbiter.merge_*", "_35400_"]
reason = "the forced merge grant adds five flops in the arbiter (u_arbiter.merge_forced and the four-bit loss count) on the arbiter's clock leaf, and removes _35400_, whose output the patch rewires"

[[mode]]
name = "func"
sdc  = ["constraints/accb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/accb_bank.shift.sdc"]

# Partition port budgets: every port is a register-to-register split, with
# 40% of the period less uncertainty inside and a 20 ps hold budget.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.517]
output_ns = [-0.02, 0.517]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 5.983]
output_ns = [-0.02, 5.983]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# The kit's model has other ports than its LEF and Liberty.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains by location"

# =============================================================================
# Goals of the ECO revision
# =============================================================================

[[goal]]
figure = "bench_fold_wait_max"
max    = 17

[[goal]]
figure = "bench_rows_per_kcycle"
min    = 900

# Cells that the ECO adds or moves against the base bank
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 200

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
