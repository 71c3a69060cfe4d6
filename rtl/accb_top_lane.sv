// ============================================================================
// accb_top_lane.sv : input register and skid entry for one bank
// ============================================================================

module accb_top_lane (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         enq,
  input  logic         enq_marker,
  input  logic [4:0]   enq_row,
  input  logic [1:0]   enq_slot,
  input  logic [255:0] enq_sum,

  output logic         in_valid,
  output logic         in_marker,
  output logic [4:0]   in_row,
  output logic [1:0]   in_slot,
  output logic [255:0] in_sum,
  input  logic         in_ready,

  output logic         skid_valid,
  output logic         skid_valid_next
);

  logic         head_valid;
  logic         head_valid_next;
  logic         leave;
  logic         head_load;
  logic         skid_load;
  logic         head_open;
  logic         skid_open;
  logic         head_clk;
  logic         skid_clk;
  logic         skid_marker;
  logic [4:0]   skid_row;
  logic [1:0]   skid_slot;
  logic [255:0] skid_sum;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // An enqueue is only made while the skid entry is empty, so a full skid
  // entry never meets a new operation.
  assign leave     = head_valid & in_ready;
  assign head_load = skid_valid ? leave : (enq & (leave | ~head_valid));
  assign skid_load = ~skid_valid & enq & head_valid & ~leave;

  always_comb begin
    head_valid_next = head_valid;
    if (head_load) begin
      head_valid_next = 1'b1;
    end else if (leave) begin
      head_valid_next = 1'b0;
    end
  end

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (leave) begin
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  assign in_valid = head_valid;

  // The data registers load on free space alone, so that their gate
  // enables wait for neither enq nor the sequencer behind it. A load without
  // an operation is never marked valid.
  assign head_open = ~head_valid | in_ready;
  assign skid_open = ~skid_valid & head_valid & ~in_ready;

  // ---------------------------------------------------------------------------
  // Skid entry
  // ---------------------------------------------------------------------------

  accb_clk_gate u_skid_gate (
    .clk       (core_clk),
    .enable    (skid_open),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_marker <= enq_marker;
    skid_row    <= enq_row;
    skid_slot   <= enq_slot;
    skid_sum    <= enq_sum;
  end

  // ---------------------------------------------------------------------------
  // Input register, driving the bank
  // ---------------------------------------------------------------------------

  accb_clk_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_open),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      in_marker <= skid_marker;
      in_row    <= skid_row;
      in_slot   <= skid_slot;
      in_sum    <= skid_sum;
    end else begin
      in_marker <= enq_marker;
      in_row    <= enq_row;
      in_slot   <= enq_slot;
      in_sum    <= enq_sum;
    end
  end

endmodule
