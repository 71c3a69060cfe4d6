// ============================================================================
// accb_drain.sv : drain partition, redundant words to FP64 results
// ============================================================================

module accb_drain
  import accb_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  // Scan inputs are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DRAIN_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [DRAIN_SCAN_CHAINS-1:0]    scan_out,
  input  logic                            exp_wr_valid,
  input  logic [5:0]                      exp_wr_index,
  input  logic [10:0]                     exp_wr_value,
  input  logic                            drain_start,
  input  logic [3:0]                      drain_base,
  input  logic [3:0]                      bank_valid,
  input  logic [4*GROUP_BITS-1:0]         bank_group,
  input  logic [7:0]                      bank_slot,
  // Carry 6 and bit 63 of every drain word have no weight.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [256*DRAIN_LANES-1:0]      bank_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [100*DRAIN_LANES-1:0]      bank_rem,
  output logic                            drain_go,
  output logic [GROUP_BITS-1:0]           drain_resume,
  output logic                            out_valid,
  output logic [127:0]                    out_data,
  input  logic                            out_ready
);

  localparam int STREAMS = 4 * DRAIN_LANES;

  // --------------------------------------------------------------------------
  // Reset and control inputs
  // --------------------------------------------------------------------------

  logic       reset_n;
  logic       start;
  logic [3:0] base;
  logic       exp_valid;
  logic [5:0] exp_index;
  logic [10:0] exp_value;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      start     <= 1'b0;
      exp_valid <= 1'b0;
    end else begin
      start     <= drain_start;
      exp_valid <= exp_wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    exp_index <= exp_wr_index;
    exp_value <= exp_wr_value;
  end

  // The base is captured with the start pulse and held for the whole drain.
  always_ff @(posedge core_clk) begin
    if (drain_start) begin
      base <= drain_base;
    end
  end

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------

  logic       accept;
  logic       resolve_valid;
  logic       combine_enable;
  logic       combine_first;
  logic [1:0] combine_shift;
  logic [5:0] remainder_select;
  logic [2:0] remainder_keep;
  logic       sticky_keep;
  logic       push;
  logic       queue_room;
  logic       queue_empty;

  accb_drain_intake u_intake (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .clear            (start),
    .base             (base),
    .bank_valid       (bank_valid),
    .bank_group       (bank_group),
    .bank_slot        (bank_slot),
    .queue_room       (queue_room),
    .queue_empty      (queue_empty),
    .accept           (accept),
    .resolve_valid    (resolve_valid),
    .combine_enable   (combine_enable),
    .combine_first    (combine_first),
    .combine_shift    (combine_shift),
    .remainder_select (remainder_select),
    .remainder_keep   (remainder_keep),
    .sticky_keep      (sticky_keep),
    .push             (push),
    .drain_go         (drain_go),
    .drain_resume     (drain_resume)
  );

  // --------------------------------------------------------------------------
  // Word streams
  // --------------------------------------------------------------------------

  // Stream k takes lane k mod L of bank k / L, which is element k of a group.
  logic [STREAMS-1:0][106:0] element;

  for (genvar k = 0; k < STREAMS; k++) begin : g_stream
    localparam int BANK = k / DRAIN_LANES;

    accb_drain_stream u_stream (
      .clk              (core_clk),
      .scan_en          (scan_en),
      .beat_valid       (bank_valid[BANK]),
      .beat_slot        (bank_slot[2*BANK +: 2]),
      .beat_word        (bank_data[64*k +: 62]),
      .beat_remainder   (bank_rem[25*k +: 25]),
      .accept           (accept),
      .resolve_valid    (resolve_valid),
      .combine_enable   (combine_enable),
      .combine_first    (combine_first),
      .combine_shift    (combine_shift),
      .remainder_select (remainder_select),
      .remainder_keep   (remainder_keep),
      .sticky_keep      (sticky_keep),
      .element          (element[k])
    );
  end

  // --------------------------------------------------------------------------
  // Element queue
  // --------------------------------------------------------------------------

  logic                            advance;
  logic                            pop;
  logic [DRAIN_LANES-1:0][106:0]   head_element;
  logic [GROUP_BITS+1:0]           head_index;

  accb_drain_queue u_queue (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .clear        (start),
    .push         (push),
    .push_element (element),
    .advance      (advance),
    .room         (queue_room),
    .empty        (queue_empty),
    .pop          (pop),
    .head_element (head_element),
    .head_index   (head_index)
  );

  // --------------------------------------------------------------------------
  // Exponent file
  // --------------------------------------------------------------------------

  // The head index is {row, column group, bank}, so lane l converts column
  // 8 x bank + L x group + l.
  localparam int GROUP_SELECT = GROUP_BITS - 5;

  logic [4:0]                      row;
  logic [DRAIN_LANES-1:0][4:0]     column;
  logic [10:0]                     row_exponent;
  logic [DRAIN_LANES-1:0][10:0]    column_exponent;

  assign row = head_index[GROUP_BITS+1 -: 5];

  for (genvar l = 0; l < DRAIN_LANES; l++) begin : g_column
    if (DRAIN_LANES == 2) begin : g_pair
      assign column[l] = {head_index[1:0], head_index[2 +: GROUP_SELECT], 1'(l)};
    end else begin : g_single
      assign column[l] = {head_index[1:0], head_index[2 +: GROUP_SELECT]};
    end
  end

  accb_drain_exponents u_exponents (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .write           (exp_valid),
    .write_index     (exp_index),
    .write_value     (exp_value),
    .row             (row),
    .column          (column),
    .row_exponent    (row_exponent),
    .column_exponent (column_exponent)
  );

  // --------------------------------------------------------------------------
  // Conversion lanes
  // --------------------------------------------------------------------------

  // Scale offset 8 x (b - 3) - 2151 + 1128, the lanes' shift reference
  logic [12:0] exponent_offset;

  assign exponent_offset = {6'd0, base, 3'd0} - 13'd1047;

  logic [DRAIN_LANES-1:0][63:0]    result;
  logic [DRAIN_LANES-1:0][4:0]     stage_valid;

  for (genvar l = 0; l < DRAIN_LANES; l++) begin : g_lane
    accb_drain_fp64 u_lane (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .advance         (advance),
      .load            (pop),
      .element         (head_element[l]),
      .row_exponent    (row_exponent),
      .column_exponent (column_exponent[l]),
      .exponent_offset (exponent_offset),
      .stage_valid     (stage_valid[l]),
      .result          (result[l])
    );
  end

  // --------------------------------------------------------------------------
  // Result output
  // --------------------------------------------------------------------------

  logic upper_pending;

  accb_drain_output u_output (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .out_ready     (out_ready),
    .result_valid  (stage_valid[0][4]),
    .result        (result),
    .advance       (advance),
    .upper_pending (upper_pending),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every element popped from the queue is either in a lane or has left in
  // a pair, so none is lost or repeated between the queue and the port.
  logic [GROUP_BITS+1:0] delivered;
  logic [3:0]            in_lanes;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      delivered <= '0;
    end else if (out_valid) begin
      delivered <= delivered + (GROUP_BITS+2)'(2 / DRAIN_LANES);
    end
  end

  always_comb begin
    in_lanes = '0;
    for (int stage = 0; stage < 5; stage++) begin
      in_lanes = in_lanes + 4'(stage_valid[0][stage]);
    end
  end

`ifndef SYNTHESIS
  // Checks wait for the first reset, because a register's power-up value
  // is not a fault and a gate-level run starts from random states.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= reset_seen | !reset_n;
  end

  lanes_in_step: assert property (@(posedge core_clk) disable iff (!reset_n || !reset_seen)
    stage_valid == {DRAIN_LANES{stage_valid[0]}});

  results_in_order: assert property (@(posedge core_clk) disable iff (!reset_n || !reset_seen || start)
    head_index == delivered + (out_valid ? (GROUP_BITS+2)'(2 / DRAIN_LANES) : '0)
                  + (GROUP_BITS+2)'(in_lanes) + (GROUP_BITS+2)'(upper_pending));
`endif

endmodule
