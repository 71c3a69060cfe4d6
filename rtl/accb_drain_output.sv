// ============================================================================
// accb_drain_output.sv : result pairing and output registers
// ============================================================================

module accb_drain_output
  import accb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            out_ready,
  input  logic                            result_valid,
  input  logic [DRAIN_LANES-1:0][63:0]    result,
  output logic                            advance,
  output logic                            upper_pending,
  output logic                            out_valid,
  output logic [127:0]                    out_data
);

  // --------------------------------------------------------------------------
  // Ready copy
  // --------------------------------------------------------------------------

  // The lanes and the queue move only while the registered ready is high,
  // so a pair is launched only then and nothing is lost while it is low.
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= out_ready;
    end
  end

  assign advance = ready;

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------

  logic take;

  assign take = advance & result_valid;

  if (DRAIN_LANES == 2) begin : g_pair
    logic data_clk;

    accb_clk_gate u_gate (
      .clk       (clk),
      .enable    (take),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= {result[1], result[0]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= take;
      end
    end

    assign upper_pending = 1'b0;

  end else begin : g_single
    // The earlier result of a pair waits in the low half of the output.
    logic        lower_clk;
    logic        upper_clk;
    logic [63:0] lower;
    logic [63:0] upper;

    accb_clk_gate u_lower_gate (
      .clk       (clk),
      .enable    (take & ~upper_pending),
      .scan_en   (scan_en),
      .gated_clk (lower_clk)
    );

    accb_clk_gate u_upper_gate (
      .clk       (clk),
      .enable    (take & upper_pending),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower <= result[0];
    end

    always_ff @(posedge upper_clk) begin
      upper <= result[0];
    end

    assign out_data = {upper, lower};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_pending <= 1'b0;
        out_valid     <= 1'b0;
      end else begin
        upper_pending <= upper_pending ^ take;
        out_valid     <= take & upper_pending;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks wait for the first reset, because a register's power-up value
  // is not a fault and a gate-level run starts from random states.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  launch_on_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !out_valid || $past(ready));
`endif

endmodule
