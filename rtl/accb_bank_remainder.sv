// ============================================================================
// accb_bank_remainder.sv : fold remainder bytes of every element
// ============================================================================

module accb_bank_remainder
  import accb_pkg::*;
#(
  localparam int L          = DRAIN_LANES,
  localparam int GROUP_LOW  = GROUP_BITS - 5
) (
  input  logic                 core_clk,
  input  logic                 scan_en,

  // Write from the merge engine, column c in bits 8c+7:8c
  input  logic                 write_valid,
  input  logic [4:0]           write_row,
  input  logic [1:0]           write_byte,
  input  logic                 write_fresh,
  input  logic [63:0]          write_data,

  // Read for the drain, lane l in bits 25l+24:25l
  input  logic [4:0]           read_row,
  input  logic [GROUP_LOW-1:0] read_group,
  output logic [25*L-1:0]      read_data
);

  logic [63:0] entry  [32][3];
  logic [7:0]  sticky [32];

  // ==========================================================================
  // Storage, one clock gate per row and byte
  // ==========================================================================

  for (genvar row = 0; row < 32; row++) begin : g_row
    for (genvar byte_index = 0; byte_index < 3; byte_index++) begin : g_byte
      logic        clock_entry;
      logic [63:0] stored;

      accb_clk_gate u_gate (
        .clk       (core_clk),
        .enable    (write_valid && (write_row == 5'(row)) && (write_byte == 2'(byte_index))),
        .scan_en   (scan_en),
        .gated_clk (clock_entry)
      );

      always_ff @(posedge clock_entry) begin
        stored <= write_data;
      end

      assign entry[row][byte_index] = stored;
    end
  end

  // ==========================================================================
  // Sticky bits, one clock gate per row
  // ==========================================================================

  // A fold of a class below 3 starts the tile's record, because the bytes it
  // replaces belong to an earlier tile. Later folds record the byte they drop.
  for (genvar row = 0; row < 32; row++) begin : g_sticky
    logic       clock_sticky;
    logic [7:0] stored;
    logic [7:0] dropped;

    accb_clk_gate u_gate (
      .clk       (core_clk),
      .enable    (write_valid && (write_row == 5'(row))),
      .scan_en   (scan_en),
      .gated_clk (clock_sticky)
    );

    for (genvar column = 0; column < 8; column++) begin : g_column
      assign dropped[column] = |entry[row][write_byte][8*column +: 8];
    end

    always_ff @(posedge clock_sticky) begin
      stored <= write_fresh ? 8'h00 : (stored | dropped);
    end

    assign sticky[row] = stored;
  end

  // ==========================================================================
  // Drain read
  // ==========================================================================

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    logic [2:0] column;

    assign column = 3'(L * read_group + lane);

    for (genvar byte_index = 0; byte_index < 3; byte_index++) begin : g_byte
      assign read_data[25*lane + 8*byte_index +: 8] = entry[read_row][byte_index][8*column +: 8];
    end

    assign read_data[25*lane + 24] = sticky[read_row][column];
  end

endmodule
