# ============================================================================
# accb_tb_merge_grant.patch : ECO revision cases in the testbench
# ============================================================================
#
# Adds the cycle model of tb/accb_flow_pkg.sv to the testbench, which then
# checks arr_ready against the model in every cycle and prints the longest
# merge wait of the sustained workload. The forced merge grant cases follow
# the base cases of the hazard, folds and reset runs. mk/eco.mk applies this
# to a copy of tb/ with patch -p1.

--- a/tb/accb_tb.sv
+++ b/tb/accb_tb.sv
@@ -198,6 +198,19 @@
   bit     core_was_low;
 
   // ==========================================================================
+  // Cycle model of the forced merge grant
+  // ==========================================================================
+
+  // The model takes the rows offered at the port and predicts arr_ready in
+  // every cycle. A forced cycle shows at the port as one cycle of arr_ready
+  // low, so the merge waits that the model reports are held to the design's
+  // port behaviour.
+  accb_flow_pkg::flow_model flow;
+  bit                       flow_started;
+  bit                       arr_ready_log [longint];
+  longint                   forced_seen;
+
+  // ==========================================================================
   // Reset history
   // ==========================================================================
 
@@ -482,6 +495,7 @@
     results_checked++;
     if (result_index == 512) begin
       model_drain_end();
+      flow.last_transfer = flow.cycle - 1;
     end
   endfunction
 
@@ -508,6 +522,41 @@
   endfunction
 
   // ==========================================================================
+  // Cycle model check
+  // ==========================================================================
+
+  // The model starts from its reset state at the edge that first raises
+  // arr_ready after a core reset, and then steps once per edge.
+  function automatic void flow_check();
+    accb_flow_pkg::port_t offered;
+    offered.valid    = 1'b0;
+    offered.row      = 0;
+    offered.cls      = 0;
+    offered.last     = 1'b0;
+    offered.accepted = 0;
+    if (!flow_started) begin
+      if (!arr_ready) begin
+        return;
+      end
+      void'(flow.step(offered));
+      flow_started = 1'b1;
+    end
+
+    arr_ready_log[flow.cycle] = arr_ready;
+    if (arr_ready !== flow.arr_ready) begin
+      fail($sformatf("arr_ready %b in cycle %0d after reset, the cycle model expects %b (merge count %0d, %0d forced cycles)",
+                     arr_ready, flow.cycle, flow.arr_ready, flow.merge_losses, flow.forced.size()));
+    end
+    if (arr_valid) begin
+      offered.valid = 1'b1;
+      offered.row   = int'(row_queue[0].row);
+      offered.cls   = int'(row_queue[0].cls);
+      offered.last  = row_queue[0].last;
+    end
+    void'(flow.step(offered));
+  endfunction
+
+  // ==========================================================================
   // Core clock: sample before the edge, drive at the falling edge
   // ==========================================================================
 
@@ -527,6 +576,7 @@
       core_was_low  = 1'b0;
       release_cycle = core_cycle;
     end
+    flow_check();
 
     // Rows and exponents before results, so that a row taken on the edge
     // of the last result is caught
@@ -980,6 +1030,9 @@
   function automatic void core_reset_asserted();
     core_fall.push_back($realtime);
     model_core_reset();
+    flow.reset();
+    flow_started = 1'b0;
+    arr_ready_log.delete();
     arr_valid         = 1'b0;
     exp_valid         = 1'b0;
     arr_taken         = 1'b0;
@@ -1795,6 +1848,272 @@
   endtask
 
   // ==========================================================================
+  // Forced merge grant
+  // ==========================================================================
+
+  // Classes 0 to 3 of a tile, one chunk each, offered back to back. The
+  // class 3 chunk can have one idle cycle before row gap_row, extra copies
+  // of row extra_row after it, and arr_last on row end_row.
+  task automatic send_short_tile(int gap_row, int extra_row, int extra_count, int end_row);
+    int my_generation;
+    my_generation = generation;
+    for (int k = 0; k <= 3; k++) begin
+      for (int r = 0; r < 32; r++) begin
+        bit last;
+        last = (k == 3) && (r == end_row);
+        send_row(my_generation, r, k, last, (k == 3 && r == gap_row) ? 1 : 0, 0);
+        if (last) begin
+          return;
+        end
+        if (k == 3 && r == extra_row) begin
+          for (int i = 0; i < extra_count; i++) begin
+            send_row(my_generation, r, k, 1'b0, 0, 0);
+          end
+        end
+      end
+    end
+  endtask
+
+  // Returns on the edge that starts a forced cycle
+  task automatic wait_forced_cycle();
+    do begin
+      @(posedge core_clk);
+    end while (!(flow_started && flow.forced_next()));
+  endtask
+
+  function automatic bit ready_seen(longint cycle, bit value);
+    return arr_ready_log.exists(cycle) && arr_ready_log[cycle] == value;
+  endfunction
+
+  function automatic void check_flow();
+    note($sformatf("cycle model: %0d forced cycles, longest merge wait %0d, latest SRAM write at edge %0d, %0d lane skid loads",
+                   flow.forced.size(), flow.merge_wait_max, flow.write_edge_max, flow.lane_skid_loads));
+    if (flow.merge_wait_max > 17) begin
+      fail($sformatf("a merge request waited %0d cycles, above 17", flow.merge_wait_max));
+    end
+    if (flow.write_edge_max > 8) begin
+      fail($sformatf("a row reached its SRAM write at edge %0d, above 8", flow.write_edge_max));
+    end
+  endfunction
+
+  // Sustained workload: the longest merge wait, and the forced cycles that
+  // show at the port as one cycle of arr_ready low
+  task automatic eco_workload();
+    int dropped;
+    dropped = 0;
+    foreach (flow.forced[i]) begin
+      if (ready_seen(flow.forced[i].cycle, 1'b1) && ready_seen(flow.forced[i].cycle + 1, 1'b0)
+          && ready_seen(flow.forced[i].cycle + 2, 1'b1)) begin
+        dropped++;
+      end
+    end
+    $display("FIGURE fold_wait_max %0d", flow.merge_wait_max);
+    note($sformatf("workload: %0d forced cycles, %0d of them seen as one cycle of arr_ready low",
+                   flow.forced.size(), dropped));
+    if (dropped == 0) begin
+      fail("workload showed no forced cycle at the port");
+    end
+  endtask
+
+  // Forced grants between updates to one accumulator. From class 3 on,
+  // rows 8 to 24 of each chunk repeat one row, or alternate between two or
+  // three rows, so the update held in S1 has neighbours on the same
+  // accumulator at distances 1 to 3 on either side.
+  task automatic eco_forced_hazard();
+    int my_generation;
+    int forced_before;
+    int tiles_before;
+    int neighbours;
+    res_mode      = 0;
+    forced_before = flow.forced.size();
+    tiles_before  = tiles_checked;
+    send_exponents(0, 0, 0, 0, 0);
+    my_generation = generation;
+    for (int k = 0; k <= 12; k++) begin
+      for (int r = 0; r < 32; r++) begin
+        int row;
+        row = (k >= 3 && r >= 8 && r <= 24) ? 16 + (r - 8) % (k % 3 + 1) : r;
+        send_row(my_generation, row, k, (k == 12 && r == 31), 0, 0);
+      end
+    end
+    wait_core_idle();
+
+    neighbours = 0;
+    for (int i = forced_before; i < flow.forced.size(); i++) begin
+      if (flow.forced[i].held.kind == accb_flow_pkg::UPDATE && flow.forced[i].previous == accb_flow_pkg::UPDATE
+          && flow.forced[i].held.row == flow.forced[i].previous_row) begin
+        neighbours++;
+      end
+    end
+    note($sformatf("forced hazard: %0d forced cycles, %0d between updates to one accumulator",
+                   flow.forced.size() - forced_before, neighbours));
+    if (flow.forced.size() - forced_before < 9 || neighbours == 0) begin
+      fail("forced hazard tile held no update between two to its own accumulator");
+    end
+    if (tiles_checked != tiles_before + 1) begin
+      fail($sformatf("forced hazard run checked %0d tiles, expected 1", tiles_checked - tiles_before));
+    end
+  endtask
+
+  // A first fold read that loses exactly 15 cycles is granted in an idle
+  // cycle and leaves arr_ready high. One that loses 16 is forced, and
+  // arr_ready is low in the next cycle alone.
+  task automatic eco_forced_losses();
+    int grants_before;
+    bit seen [15:16];
+    res_mode = 0;
+    seen[15] = 1'b0;
+    seen[16] = 1'b0;
+    for (int gap_row = 15; gap_row <= 16; gap_row++) begin
+      grants_before = flow.grants.size();
+      send_exponents(0, 0, 0, 0, 0);
+      send_short_tile(gap_row, -1, 0, 31);
+      wait_core_idle();
+      for (int i = grants_before; i < flow.grants.size(); i++) begin
+        accb_flow_pkg::grant_t grant;
+        longint                cycle;
+        grant = flow.grants[i];
+        cycle = grant.cycle;
+        if (grant.kind != accb_flow_pkg::FOLD || grant.losses < 15) begin
+          continue;
+        end
+        if (grant.losses == 15 && !grant.forced) begin
+          seen[15] = 1'b1;
+          if (!(ready_seen(cycle, 1'b1) && ready_seen(cycle + 1, 1'b1) && ready_seen(cycle + 2, 1'b1))) begin
+            fail($sformatf("arr_ready low around the fold read granted after 15 losses in cycle %0d", cycle));
+          end
+        end else if (grant.losses == 16 && grant.forced) begin
+          seen[16] = 1'b1;
+          if (!(ready_seen(cycle, 1'b1) && ready_seen(cycle + 1, 1'b0) && ready_seen(cycle + 2, 1'b1))) begin
+            fail($sformatf("arr_ready not low in the cycle after the forced cycle %0d alone", cycle));
+          end
+        end
+      end
+    end
+    if (!seen[15] || !seen[16]) begin
+      fail($sformatf("losses run: fold read after 15 losses %0d, forced after 16 losses %0d", seen[15], seen[16]));
+    end
+  endtask
+
+  // Forced cycles in the fold stall: extra copies of row 20 move the
+  // injection's sixteenth loss into the stall, with S1 empty or holding the
+  // last rows of the chunk.
+  task automatic eco_forced_stall();
+    int extra [0:4] = '{2, 3, 1, 18, 17};
+    int my_generation;
+    int forced_before;
+    int in_stall;
+    res_mode      = 0;
+    forced_before = flow.forced.size();
+    send_exponents(0, 0, 0, 0, 0);
+    my_generation = generation;
+    for (int k = 0; k <= 12; k++) begin
+      for (int r = 0; r < 32; r++) begin
+        send_row(my_generation, r, k, (k == 12 && r == 31), 0, 0);
+        if (k >= 3 && r == 20) begin
+          for (int i = 0; i < extra[k % 5]; i++) begin
+            send_row(my_generation, r, k, 1'b0, 0, 0);
+          end
+        end
+      end
+    end
+    wait_core_idle();
+    in_stall = 0;
+    for (int i = forced_before; i < flow.forced.size(); i++) begin
+      if (flow.forced[i].stall && flow.forced[i].held.kind == accb_flow_pkg::UPDATE) begin
+        in_stall++;
+      end
+    end
+    note($sformatf("forced stall: %0d forced cycles, %0d in the fold stall with an update held",
+                   flow.forced.size() - forced_before, in_stall));
+    if (in_stall == 0) begin
+      fail("stall tile had no forced cycle in the fold stall with an update held");
+    end
+  endtask
+
+  // Forced cycles just before a drain: the tile ends in the class 3 chunk
+  // while its fold's first read loses, so the forced cycle comes before,
+  // with or after the arr_last transfer, or holds the end-of-tile marker.
+  task automatic eco_forced_drain();
+    int end_rows [0:3] = '{14, 15, 16, 19};
+    int forced_before;
+    int tiles_before;
+    int markers;
+    res_mode      = 0;
+    forced_before = flow.forced.size();
+    tiles_before  = tiles_checked;
+    foreach (end_rows[i]) begin
+      send_exponents(0, 0, 0, 0, 0);
+      send_short_tile(-1, -1, 0, end_rows[i]);
+      wait_core_idle();
+    end
+    markers = 0;
+    for (int i = forced_before; i < flow.forced.size(); i++) begin
+      if (flow.forced[i].held.kind == accb_flow_pkg::MARKER) begin
+        markers++;
+      end
+    end
+    note($sformatf("forced drain: %0d forced cycles, %0d with the marker held",
+                   flow.forced.size() - forced_before, markers));
+    if (flow.forced.size() - forced_before < 4 || markers == 0) begin
+      fail("drain tiles met fewer than four forced cycles, or none with the marker held");
+    end
+    if (tiles_checked != tiles_before + 4) begin
+      fail($sformatf("forced drain run checked %0d tiles, expected 4", tiles_checked - tiles_before));
+    end
+  endtask
+
+  // A reset of the minimum length asserted in a forced cycle. After a core
+  // reset the tile is offered again from its start, and the first 17 cycles
+  // must not be forced. A ring reset leaves the count and the tile running.
+  task automatic eco_forced_reset(bit core, bit ring);
+    longint  edge_cycle;
+    int      tiles_before;
+    realtime sample_time;
+    res_mode     = 0;
+    res_ready    = 1'b1;
+    tiles_before = tiles_checked;
+    fork
+      begin
+        send_exponents(0, 0, 0, 0, 0);
+        send_tile(12, 1, 1'b0, 0, 0, 0);
+      end
+      begin
+        wait_forced_cycle();
+        edge_cycle = core_cycle;
+        #(0.05 + 0.25 * ($urandom_range(0, 999) / 1000.0));
+        if (core) begin
+          assert_resets(1'b1, ring);
+          if (core_cycle != edge_cycle) begin
+            fail("bench: the reset missed the forced cycle");
+          end
+          ring_queue.delete();
+          restart_after_reset(1'b1, ring, 30.0, 0, 1'b0, 0);
+        end else begin
+          ring_send(1'b1, 8'h04, 32'hF0CE_0016);
+          wait_sampled(sample_time);
+          wait_forced_cycle();
+          edge_cycle = core_cycle;
+          #(0.05 + 0.25 * ($urandom_range(0, 999) / 1000.0));
+          assert_resets(1'b0, 1'b1);
+          if (core_cycle != edge_cycle) begin
+            fail("bench: the ring reset missed the forced cycle");
+          end
+          #30.0;
+          release_resets(1'b0, 1'b1);
+          ring_send(1'b0, 8'h04, '0);
+          ring_send(1'b0, 8'h00, '0, 2);
+          wait_ring_idle();
+        end
+      end
+    join
+    wait_core_idle();
+    if (tiles_checked != tiles_before + 1) begin
+      fail($sformatf("forced reset run checked %0d tiles, expected 1", tiles_checked - tiles_before));
+    end
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1881,6 +2200,9 @@
     snapshot_head = 0;
     core_fall.push_back(0.0);
     model_core_reset();
+    flow = new(1'b1);
+    flow.clear_figures();
+    flow_started = 1'b0;
     note($sformatf("test %s seed %0d core period %0.4f ns", test_name, seed, core_period));
     settings_ready = 1'b1;
 
@@ -1895,16 +2217,16 @@
     #40.0;
 
     case (test_name)
-      "workload":        test_workload();
-      "hazard":          test_hazard();
-      "folds":           test_folds();
+      "workload":        begin test_workload(); eco_workload(); end
+      "hazard":          begin test_hazard(); eco_forced_hazard(); end
+      "folds":           begin test_folds(); eco_forced_losses(); eco_forced_stall(); eco_forced_drain(); end
       "boundary":        test_boundary();
       "backpressure":    test_backpressure();
       "protocol":        test_protocol();
       "numeric":         test_numeric();
-      "core_reset":      test_core_reset();
-      "ring_reset":      test_ring_reset();
-      "resets_together": test_resets_together();
+      "core_reset":      begin test_core_reset(); eco_forced_reset(1'b1, 1'b0); end
+      "ring_reset":      begin test_ring_reset(); eco_forced_reset(1'b0, 1'b1); end
+      "resets_together": begin test_resets_together(); eco_forced_reset(1'b1, 1'b1); end
       "ring":            test_ring();
       "random":          test_random();
       default:           fail($sformatf("unknown test %s", test_name));
@@ -1918,6 +2240,7 @@
       fail("res_valid high with no result expected");
     end
     check_drain_start();
+    check_flow();
     note($sformatf("%0d rows (%0d dropped), %0d results, %0d tiles, %0d ring requests, %0d core cycles",
                    rows_transferred, rows_dropped, results_checked, tiles_checked, requests_sampled, core_cycle));
     $display("FIGURE cycles %0d", core_cycle);
