// ============================================================================
// accb_top_input.sv : array input staging and distribution to banks
// ============================================================================

module accb_top_input (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Array port
  input  logic [4:0]    arr_row,
  input  logic [1:0]    arr_slot,
  input  logic [1023:0] arr_sum,
  output logic          arr_ready_reg,

  // Tile sequencer
  input  logic          row_enq,
  input  logic          marker_enq,
  input  logic          ready_block_next,
  output logic          lanes_free,

  // Bank inputs, bank b in slice b
  output logic [3:0]    in_valid,
  output logic [3:0]    in_marker,
  output logic [19:0]   in_row,
  output logic [7:0]    in_slot,
  output logic [1023:0] in_sum,
  input  logic [3:0]    in_ready
);

  logic       enq;
  logic [3:0] skid_valid;
  logic [3:0] skid_valid_next;

  assign enq = row_enq | marker_enq;

  // ---------------------------------------------------------------------------
  // One lane per bank
  // ---------------------------------------------------------------------------

  // Every lane takes each operation on the same edge, and each lane then
  // follows the ready of its own bank.
  for (genvar b = 0; b < 4; b++) begin : g_lane
    accb_top_lane u_lane (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .enq             (enq),
      .enq_marker      (marker_enq),
      .enq_row         (arr_row),
      .enq_slot        (arr_slot),
      .enq_sum         (arr_sum[256*b +: 256]),
      .in_valid        (in_valid[b]),
      .in_marker       (in_marker[b]),
      .in_row          (in_row[5*b +: 5]),
      .in_slot         (in_slot[2*b +: 2]),
      .in_sum          (in_sum[256*b +: 256]),
      .in_ready        (in_ready[b]),
      .skid_valid      (skid_valid[b]),
      .skid_valid_next (skid_valid_next[b])
    );
  end

  assign lanes_free = ~|skid_valid;

  // ---------------------------------------------------------------------------
  // Array ready
  // ---------------------------------------------------------------------------

  // Ready is high only when every skid entry will be empty, so a row taken
  // in the next cycle always finds room in every lane.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arr_ready_reg <= 1'b0;
    end else begin
      arr_ready_reg <= ~ready_block_next & ~|skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Each entry carries the number of edges since it was taken, and must
  // reach its bank by the second edge.
  for (genvar b = 0; b < 4; b++) begin : g_check
    logic [1:0] head_age;
    logic [1:0] skid_age;
    logic       moving;

    assign moving = skid_valid[b] & in_valid[b] & in_ready[b];

    always_ff @(posedge core_clk) begin
      if (moving) begin
        head_age <= skid_age + 2'd1;
      end else if (enq && (!in_valid[b] || in_ready[b])) begin
        head_age <= 2'd1;
      end else if (head_age != 2'd3) begin
        head_age <= head_age + 2'd1;
      end
      if (enq) begin
        skid_age <= 2'd1;
      end else if (skid_age != 2'd3) begin
        skid_age <= skid_age + 2'd1;
      end
    end

    a_head_sent : assert property (
      @(posedge core_clk) disable iff (!rst_n)
      in_valid[b] && head_age == 2'd2 |-> in_ready[b]
    );

    a_head_age : assert property (
      @(posedge core_clk) disable iff (!rst_n)
      in_valid[b] |-> head_age <= 2'd2
    );

    a_skid_sent : assert property (
      @(posedge core_clk) disable iff (!rst_n)
      skid_valid[b] |-> skid_age == 2'd1 && in_ready[b]
    );

    a_enq_room : assert property (
      @(posedge core_clk) disable iff (!rst_n)
      enq |-> ~skid_valid[b]
    );
  end

endmodule
