// ============================================================================
// accb_top_exponent.sv : exponent port register and written mask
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
  logic        index_new;
  logic [63:0] written;
  logic [63:0] written_next;
  logic [6:0]  held;
  logic [6:0]  held_next;
  logic        one_missing;

  assign transfer = exp_valid & exp_ready_reg;

  // ---------------------------------------------------------------------------
  // Port register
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
  // Written mask and count
  // ---------------------------------------------------------------------------

  // The mask and the count of distinct indexes follow the port register, one
  // edge behind the transfer.
  assign index_new = exp_wr_valid & ~written[exp_wr_index];

  always_comb begin
    written_next = written;
    held_next    = held;
    if (drain_end) begin
      written_next = 64'd0;
      held_next    = 7'd0;
    end else if (exp_wr_valid) begin
      written_next[exp_wr_index] = 1'b1;
      held_next                  = held + 7'(index_new);
    end
  end

  assign one_missing = held_next == 7'd63;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      written <= 64'd0;
      held    <= 7'd0;
    end else begin
      written <= written_next;
      held    <= held_next;
    end
  end

  assign exp_full = held[6];

  // ---------------------------------------------------------------------------
  // Exponent ready
  // ---------------------------------------------------------------------------

  // Ready falls after any transfer made while one index is missing, because
  // the index itself is only seen in the port register. A transfer that
  // repeats an index then costs one cycle of ready, and ready rises again
  // once the count shows the tile still incomplete.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      exp_ready_reg <= 1'b0;
    end else begin
      exp_ready_reg <= ~held_next[6] & ~(transfer & one_missing);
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

  a_held_count : assert property (
    @(posedge core_clk) disable iff (!rst_n || !reset_seen)
    held == 7'($countones(written))
  );

  a_no_write_when_full : assert property (
    @(posedge core_clk) disable iff (!rst_n || !reset_seen)
    exp_full |-> !transfer && !exp_wr_valid
  );
`endif

endmodule
