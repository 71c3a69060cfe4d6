// ============================================================================
// accb_top_input.sv : array input staging and distribution to banks
// ============================================================================

module accb_top_input (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Array port
  input  logic          arr_valid,
  input  logic [4:0]    arr_row,
  input  logic [3:0]    arr_class,
  input  logic          arr_last,
  input  logic [1023:0] arr_sum,
  output logic          arr_ready_reg,

  // Port register, read by the tile sequencer
  output logic          port_valid,
  output logic [4:0]    port_row,
  output logic [3:0]    port_class,
  output logic          port_last,
  output logic          port_valid_next,
  output logic [4:0]    port_row_next,
  output logic          port_last_next,
  input  logic          port_take,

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

  logic          capture;
  logic          port_clk;
  logic [1023:0] port_sum;
  logic          enq;
  logic [3:0]    skid_valid;
  logic [3:0]    skid_valid_next;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  assign capture         = arr_valid & arr_ready_reg;
  assign port_valid_next = capture | (port_valid & ~port_take);
  assign port_row_next   = arr_ready_reg ? arr_row : port_row;
  assign port_last_next  = arr_ready_reg ? arr_last : port_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  // The fields load in every cycle in which arr_ready is high, so that the
  // gate enable comes from a register and not from the 360 ps input. A load
  // without a transfer is never marked valid.
  accb_clk_gate u_port_gate (
    .clk       (core_clk),
    .enable    (arr_ready_reg),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_row   <= arr_row;
    port_class <= arr_class;
    port_last  <= arr_last;
    port_sum   <= arr_sum;
  end

  // ---------------------------------------------------------------------------
  // One lane per bank
  // ---------------------------------------------------------------------------

  assign enq = row_enq | marker_enq;

  // Every lane takes each operation on the same edge, and each lane then
  // follows the ready of its own bank.
  for (genvar b = 0; b < 4; b++) begin : g_lane
    accb_top_lane u_lane (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .enq             (enq),
      .enq_marker      (marker_enq),
      .enq_row         (port_row),
      .enq_slot        (port_class[1:0]),
      .enq_sum         (port_sum[256*b +: 256]),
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

  // Ready is high only when a row in the port register will leave it at the
  // next edge, so a row taken then always finds the register free. The
  // sequencer's block also covers a row still in the register that ends the
  // tile, or a chunk while a fold is pending.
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

`ifndef SYNTHESIS
  // Checks wait for the first reset, because a register's power-up value
  // is not a fault and a gate-level run starts from random states.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  a_port_room : assert property (
    @(posedge core_clk) disable iff (!rst_n || !reset_seen)
    capture |-> !port_valid || port_take
  );
`endif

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

`ifndef SYNTHESIS
    a_head_sent : assert property (
      @(posedge core_clk) disable iff (!rst_n || !reset_seen)
      in_valid[b] && head_age == 2'd2 |-> in_ready[b]
    );

    a_head_age : assert property (
      @(posedge core_clk) disable iff (!rst_n || !reset_seen)
      in_valid[b] |-> head_age <= 2'd2
    );

    a_skid_sent : assert property (
      @(posedge core_clk) disable iff (!rst_n || !reset_seen)
      skid_valid[b] |-> skid_age == 2'd1 && in_ready[b]
    );

    a_enq_room : assert property (
      @(posedge core_clk) disable iff (!rst_n || !reset_seen)
      enq |-> ~skid_valid[b]
    );
`endif
  end

endmodule
