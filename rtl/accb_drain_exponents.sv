// ============================================================================
// accb_drain_exponents.sv : tile exponent file, 64 x 11 flops
// ============================================================================

module accb_drain_exponents
  import accb_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              write,
  input  logic [5:0]                        write_index,
  input  logic [10:0]                       write_value,
  input  logic [4:0]                        row,
  input  logic [DRAIN_LANES-1:0][4:0]       column,
  output logic [10:0]                       row_exponent,
  output logic [DRAIN_LANES-1:0][10:0]      column_exponent
);

  // Indexes 0 to 31 are rows, 32 to 63 columns.
  logic [63:0][10:0] exponent;

  for (genvar i = 0; i < 64; i++) begin : g_index
    logic        index_clk;
    logic [10:0] value;

    accb_clk_gate u_gate (
      .clk       (clk),
      .enable    (write && write_index == 6'(i)),
      .scan_en   (scan_en),
      .gated_clk (index_clk)
    );

    always_ff @(posedge index_clk) begin
      value <= write_value;
    end

    assign exponent[i] = value;
  end

  assign row_exponent = exponent[{1'b0, row}];

  for (genvar l = 0; l < DRAIN_LANES; l++) begin : g_column
    assign column_exponent[l] = exponent[{1'b1, column[l]}];
  end

endmodule
