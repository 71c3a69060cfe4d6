// ============================================================================
// accb_bank_hazard.sv : row and slot compare, live bits
// ============================================================================

module accb_bank_hazard (
  input  logic       core_clk,
  input  logic       reset_n,

  // Granted operation
  input  logic       grant_write,
  input  logic       grant_fold,
  input  logic [4:0] grant_row,
  input  logic [1:0] grant_slot,

  // Writes in flight
  input  logic       s2_write,
  input  logic [4:0] s2_row,
  input  logic [1:0] s2_slot,
  input  logic       s3_write,
  input  logic [4:0] s3_row,
  input  logic [1:0] s3_slot,
  input  logic       s4_write,
  input  logic [4:0] s4_row,
  input  logic [1:0] s4_slot,

  input  logic       drain_end,

  // Selects for the granted operation, registered in every lane
  output logic       forward_1,
  output logic       forward_2,
  output logic       forward_3,
  output logic       live
);

  // ==========================================================================
  // Compare against distances 1, 2 and 3
  // ==========================================================================

  logic match_1;
  logic match_2;
  logic match_3;

  assign match_1 = s2_write && (s2_row == grant_row) && (s2_slot == grant_slot);
  assign match_2 = s3_write && (s3_row == grant_row) && (s3_slot == grant_slot);
  assign match_3 = s4_write && (s4_row == grant_row) && (s4_slot == grant_slot);

  // The newest source wins. Distance 1 overrides at the adder, so the read
  // register select only has to rank distance 2 above distance 3.
  assign forward_1 = match_1;
  assign forward_2 = match_2;
  assign forward_3 = match_3 && !match_2;

  // ==========================================================================
  // Live bits, one per row and slot
  // ==========================================================================

  logic [127:0] live_bits;
  logic [6:0]   grant_index;

  assign grant_index = {grant_row, grant_slot};
  assign live        = live_bits[grant_index];

  always_ff @(posedge core_clk) begin
    if (!reset_n || drain_end) begin
      live_bits <= '0;
    end else if (grant_write) begin
      live_bits[grant_index] <= 1'b1;
    end else if (grant_fold) begin
      live_bits[grant_index] <= 1'b0;
    end
  end

endmodule
