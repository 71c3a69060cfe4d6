// ============================================================================
// accb_top_exponent.sv : exponent port staging and written mask
// ============================================================================

module accb_top_exponent (
  input  logic        core_clk,
  input  logic        rst_n,

  // Exponent port
  input  logic        exp_valid,
  input  logic [5:0]  exp_index,
  input  logic [10:0] exp_value,
  output logic        exp_ready_reg,

  // Drain partition
  output logic        exp_wr_valid,
  output logic [5:0]  exp_wr_index,
  output logic [10:0] exp_wr_value,

  // Tile sequencer
  input  logic        drain_end,
  output logic        exp_full
);

  logic        transfer;
  logic [63:0] written;
  logic [63:0] written_next;

  assign transfer = exp_valid & exp_ready_reg;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      exp_wr_valid <= 1'b0;
    end else begin
      exp_wr_valid <= transfer;
    end
  end

  always_ff @(posedge core_clk) begin
    exp_wr_index <= exp_index;
    exp_wr_value <= exp_value;
  end

  // ---------------------------------------------------------------------------
  // Written mask and ready
  // ---------------------------------------------------------------------------

  // The mask is set from the port itself, so that ready falls in the cycle
  // after the transfer that completes the tile.
  always_comb begin
    written_next = written;
    if (drain_end) begin
      written_next = 64'd0;
    end else if (transfer) begin
      written_next[exp_index] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      written       <= 64'd0;
      exp_ready_reg <= 1'b0;
    end else begin
      written       <= written_next;
      exp_ready_reg <= ~&written_next;
    end
  end

  assign exp_full = &written;

endmodule
