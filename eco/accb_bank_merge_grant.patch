# ============================================================================
# accb_bank_merge_grant.patch : forced merge grant in the bank arbiter
# ============================================================================
#
# ECO revision of the bank partition. After sixteen consecutive cycles in
# which a merge request loses the read port, the next cycle grants it in all
# eight SRAMs and holds in_ready low. The merge engine gains assertions of
# the 17-cycle wait bound, outside synthesis. mk/eco.mk applies this to a
# copy of rtl/ with patch -p1, which skips the lines above the first file
# header.

--- a/rtl/accb_bank_arbiter.sv
+++ b/rtl/accb_bank_arbiter.sv
@@ -31,14 +31,42 @@
   logic s1_free;
   logic s1_valid_next;
   logic skid_valid_next;
+  logic merge_forced;
+  logic merge_lost;
+  logic [4:0] merge_losses;
+  logic [4:0] merge_losses_next;
 
   // ==========================================================================
   // Grant: drain read, then S1, then merge
   // ==========================================================================
 
+  // The forced cycle puts the merge ahead of S1. It does not look at
+  // merge_request, which keeps the merge engine's compare out of the S1
+  // grant and the lane clock gates; a merge request that has lost cannot
+  // fall before its grant, so no forced cycle goes unused.
   assign grant_drain = drain_request;
-  assign grant_s1    = s1_valid && !drain_request;
-  assign grant_merge = merge_request && !drain_request && !s1_valid;
+  assign grant_s1    = s1_valid && !drain_request && !merge_forced;
+  assign grant_merge = merge_request && !drain_request && (!s1_valid || merge_forced);
+
+  // ==========================================================================
+  // Merge loss counter
+  // ==========================================================================
+
+  // Counts 0 to 16 consecutive cycles in which a merge request is not
+  // granted. The value 16 is the forced cycle, and it holds there only
+  // behind a drain read.
+  assign merge_forced = merge_losses[4];
+  assign merge_lost   = merge_request && !grant_merge;
+
+  always_comb begin
+    if (!merge_lost) begin
+      merge_losses_next = 5'd0;
+    end else if (merge_forced) begin
+      merge_losses_next = merge_losses;
+    end else begin
+      merge_losses_next = merge_losses + 5'd1;
+    end
+  end
 
   // ==========================================================================
   // S1 and skid occupancy
@@ -62,11 +90,13 @@
 
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
-      s1_valid   <= 1'b0;
-      skid_valid <= 1'b0;
+      s1_valid     <= 1'b0;
+      skid_valid   <= 1'b0;
+      merge_losses <= 5'd0;
     end else begin
-      s1_valid   <= s1_valid_next;
-      skid_valid <= skid_valid_next;
+      s1_valid     <= s1_valid_next;
+      skid_valid   <= skid_valid_next;
+      merge_losses <= merge_losses_next;
     end
   end
 
@@ -74,11 +104,13 @@
   // Ready path
   // ==========================================================================
 
+  // Low in the forced cycle, in which S1 holds, so no row arrives for the
+  // skid entry.
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       in_ready <= 1'b0;
     end else begin
-      in_ready <= !skid_valid_next;
+      in_ready <= !skid_valid_next && !merge_losses_next[4];
     end
   end
 
@@ -105,6 +137,10 @@
     if (reset_seen && reset_n && $past(reset_n)) begin
       s1_wait_one_cycle: assert (!$past(s1_valid && !grant_s1) || grant_s1);
     end
+    if (reset_seen && reset_n) begin
+      forced_merge_granted: assert (!merge_forced || drain_request || grant_merge);
+      no_transfer_when_forced: assert (!merge_forced || !transfer);
+    end
   end
 `endif
 
--- a/rtl/accb_bank_merge.sv
+++ b/rtl/accb_bank_merge.sv
@@ -240,8 +240,29 @@
     reset_seen <= reset_seen | !reset_n;
   end
 
+  // Cycles that the raised injection and fold read have waited so far. Each
+  // request stays raised until its grant, so the grant must come by the 17th
+  // cycle, the first included.
+  logic [5:0] inject_wait;
+  logic [5:0] read_wait;
+
+  always @(posedge core_clk) begin
+    if (!reset_n || !inject_request || (grant_merge && merge_inject)) begin
+      inject_wait <= 6'd0;
+    end else if (inject_wait != 6'd63) begin
+      inject_wait <= inject_wait + 6'd1;
+    end
+    if (!reset_n || !read_request || (grant_merge && !merge_inject)) begin
+      read_wait <= 6'd0;
+    end else if (read_wait != 6'd63) begin
+      read_wait <= read_wait + 6'd1;
+    end
+  end
+
   always @(posedge core_clk) begin
     if (reset_seen && reset_n) begin
+      inject_wait_bound: assert (!inject_request || inject_wait < 6'd17);
+      read_wait_bound: assert (!read_request || read_wait < 6'd17);
       no_request_without_fold: assert (fold_req_q || !merge_request);
       two_rows_outstanding: assert (outstanding <= 6'd2);
       injection_row_order: assert (!s4_inject || ({1'b0, s4_row} == written_rows + {5'd0, s5_inject}));
