// ============================================================================
// accb_bank_lane.sv : one column's read, forward and limb add
// ============================================================================

module accb_bank_lane (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Grant (S2 load)
  input  logic        grant_read,
  input  logic        grant_update,
  input  logic [6:0]  grant_address,
  input  logic [31:0] grant_operand,
  input  logic        grant_forward_1,
  input  logic        grant_forward_2,
  input  logic        grant_forward_3,
  input  logic        grant_live,
  input  logic        grant_inject,
  input  logic        grant_parity,

  // Shared stage state
  input  logic        s2_update,
  input  logic        s3_update,
  input  logic        s4_write,
  input  logic [6:0]  s4_address,

  // Fold quotients by row parity
  input  logic [47:0] quotient_even,
  input  logic [47:0] quotient_odd,

  // SRAM ports
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,

  // Words for the merge engine and the drain
  output logic [63:0] current_word,
  output logic [63:0] read_word
);

  // ==========================================================================
  // S2: SRAM read registers, operand and replicated selects
  // ==========================================================================

  logic [31:0] operand_s2;
  logic        forward_1_s2;
  logic        forward_2_s2;
  logic        forward_3_s2;
  logic        live_s2;
  logic        inject_s2;
  logic        parity_s2;
  logic        clock_operand_s2;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= grant_read;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address <= grant_address;
    forward_1_s2 <= grant_forward_1;
    forward_2_s2 <= grant_forward_2;
    forward_3_s2 <= grant_forward_3;
    live_s2      <= grant_live;
    inject_s2    <= grant_inject;
    parity_s2    <= grant_parity;
  end

  accb_clk_gate u_gate_operand_s2 (
    .clk       (core_clk),
    .enable    (grant_update),
    .scan_en   (scan_en),
    .gated_clk (clock_operand_s2)
  );

  always_ff @(posedge clock_operand_s2) begin
    operand_s2 <= grant_operand;
  end

  // ==========================================================================
  // S3: SRAM captures the read address
  // ==========================================================================

  logic [31:0] operand_s3;
  logic        read_s3;
  logic        forward_1_s3;
  logic        forward_2_s3;
  logic        forward_3_s3;
  logic        live_s3;
  logic        inject_s3;
  logic        parity_s3;
  logic        clock_operand_s3;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_s3 <= 1'b0;
    end else begin
      read_s3 <= read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    forward_1_s3 <= forward_1_s2;
    forward_2_s3 <= forward_2_s2;
    forward_3_s3 <= forward_3_s2;
    live_s3      <= live_s2;
    inject_s3    <= inject_s2;
    parity_s3    <= parity_s2;
  end

  accb_clk_gate u_gate_operand_s3 (
    .clk       (core_clk),
    .enable    (s2_update),
    .scan_en   (scan_en),
    .gated_clk (clock_operand_s3)
  );

  always_ff @(posedge clock_operand_s3) begin
    operand_s3 <= operand_s2;
  end

  // ==========================================================================
  // S4: read data register with distance 2 and 3 forwards
  // ==========================================================================

  logic [31:0] operand_s4;
  logic        forward_1_s4;
  logic        inject_s4;
  logic        parity_s4;
  logic [63:0] written_word;
  logic [63:0] read_select;
  logic        clock_read_s4;
  logic        clock_operand_s4;

  always_comb begin
    if (forward_2_s3) begin
      read_select = write_data;
    end else if (forward_3_s3) begin
      read_select = written_word;
    end else if (live_s3) begin
      read_select = read_data;
    end else begin
      read_select = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    forward_1_s4 <= forward_1_s3;
    inject_s4    <= inject_s3;
    parity_s4    <= parity_s3;
  end

  accb_clk_gate u_gate_read_s4 (
    .clk       (core_clk),
    .enable    (read_s3),
    .scan_en   (scan_en),
    .gated_clk (clock_read_s4)
  );

  always_ff @(posedge clock_read_s4) begin
    read_word <= read_select;
  end

  accb_clk_gate u_gate_operand_s4 (
    .clk       (core_clk),
    .enable    (s3_update),
    .scan_en   (scan_en),
    .gated_clk (clock_operand_s4)
  );

  always_ff @(posedge clock_operand_s4) begin
    operand_s4 <= operand_s3;
  end

  // ==========================================================================
  // S5: limb add into the SRAM write register
  // ==========================================================================

  logic [47:0] operand_wide;
  logic [55:0] operand_full;
  logic [63:0] sum;
  logic        clock_sum;

  // Distance 1 forward
  assign current_word = forward_1_s4 ? write_data : read_word;

  assign operand_wide = !inject_s4 ? {{16{operand_s4[31]}}, operand_s4}
                      : parity_s4  ? quotient_odd
                      :              quotient_even;

  assign operand_full = {{8{operand_wide[47]}}, operand_wide};

  // Seven 9-bit limb sums, each taking the pending carry of the limb below
  for (genvar i = 0; i < 7; i++) begin : g_limb
    logic [8:0] limb_sum;
    logic       carry_in;

    if (i == 0) begin : g_first
      assign carry_in = 1'b0;
    end else begin : g_upper
      assign carry_in = current_word[56 + i - 1];
    end

    assign limb_sum = {1'b0, current_word[8*i +: 8]} + {1'b0, operand_full[8*i +: 8]} + {8'd0, carry_in};

    assign sum[8*i +: 8] = limb_sum[7:0];
    assign sum[56 + i]   = limb_sum[8];
  end

  assign sum[63] = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= s4_write;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address <= s4_address;
  end

  accb_clk_gate u_gate_sum (
    .clk       (core_clk),
    .enable    (s4_write),
    .scan_en   (scan_en),
    .gated_clk (clock_sum)
  );

  always_ff @(posedge clock_sum) begin
    write_data <= sum;
  end

  // ==========================================================================
  // S6: copy of the word being written, distance 3 source
  // ==========================================================================

  logic clock_written;

  accb_clk_gate u_gate_written (
    .clk       (core_clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (clock_written)
  );

  always_ff @(posedge clock_written) begin
    written_word <= write_data;
  end

endmodule
