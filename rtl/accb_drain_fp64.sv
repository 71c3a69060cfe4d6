// ============================================================================
// accb_drain_fp64.sv : normalize and round lane, 107-bit value to FP64
// ============================================================================

module accb_drain_fp64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          advance,
  input  logic          load,
  input  logic [106:0]  element,
  input  logic [10:0]   row_exponent,
  input  logic [10:0]   column_exponent,
  input  logic [12:0]   exponent_offset,
  output logic [4:0]    stage_valid,
  output logic [63:0]   result
);

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  // The whole lane holds while advance is low, so no result is overtaken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:0], load};
    end
  end

  logic [4:0] stage_clk;

  for (genvar s = 0; s < 5; s++) begin : g_gate
    logic stage_enable;

    if (s == 0) begin : g_first
      assign stage_enable = load;
    end else begin : g_next
      assign stage_enable = advance & stage_valid[s-1];
    end

    accb_clk_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: element and its exponents
  // --------------------------------------------------------------------------

  logic [106:0] value_1;
  logic [10:0]  row_exponent_1;
  logic [10:0]  column_exponent_1;

  always_ff @(posedge stage_clk[0]) begin
    value_1           <= element;
    row_exponent_1    <= row_exponent;
    column_exponent_1 <= column_exponent;
  end

  // --------------------------------------------------------------------------
  // Stage 2: magnitude and scale
  // --------------------------------------------------------------------------

  // A biased exponent of 0 is taken as 1. The scale is E + 1128, which is
  // the left shift that places a subnormal's fraction at the output field.
  logic [10:0]  row_floor;
  logic [10:0]  column_floor;
  logic [106:0] magnitude_2;
  logic         negative_2;
  logic [12:0]  scale_2;

  assign row_floor    = {row_exponent_1[10:1], row_exponent_1[0] | (row_exponent_1[10:1] == 10'd0)};
  assign column_floor = {column_exponent_1[10:1], column_exponent_1[0] | (column_exponent_1[10:1] == 10'd0)};

  always_ff @(posedge stage_clk[1]) begin
    negative_2  <= value_1[106];
    magnitude_2 <= value_1[106] ? (~value_1 + 107'd1) : value_1;
    scale_2     <= {2'd0, row_floor} + {2'd0, column_floor} + exponent_offset;
  end

  // --------------------------------------------------------------------------
  // Stage 3: leading zero count
  // --------------------------------------------------------------------------

  logic [127:0]   padded;
  logic [6:0]     zeros [8][128];
  logic           blank [8][128];

  assign padded = {magnitude_2, 21'd0};

  // Block i of level k covers padded bits 127 - 2^k i down to 128 - 2^k (i+1).
  always_comb begin
    for (int level = 0; level < 8; level++) begin
      for (int block = 0; block < 128; block++) begin
        zeros[level][block] = '0;
        blank[level][block] = 1'b1;
      end
    end
    for (int block = 0; block < 128; block++) begin
      blank[0][block] = ~padded[127 - block];
    end
    for (int level = 1; level < 8; level++) begin
      for (int block = 0; block < (128 >> level); block++) begin
        blank[level][block] = blank[level-1][2*block] & blank[level-1][2*block+1];
        if (blank[level-1][2*block]) begin
          zeros[level][block] = zeros[level-1][2*block+1] | 7'(1 << (level - 1));
        end else begin
          zeros[level][block] = zeros[level-1][2*block];
        end
      end
    end
  end

  // A scale below -64 shifts every bit under the guard position.
  logic [106:0] magnitude_3;
  logic         negative_3;
  logic         zero_3;
  logic [6:0]   zeros_3;
  logic [12:0]  scale_3;
  logic [7:0]   subnormal_shift_3;

  always_ff @(posedge stage_clk[2]) begin
    magnitude_3       <= magnitude_2;
    negative_3        <= negative_2;
    zero_3            <= blank[7][0];
    zeros_3           <= zeros[7][0];
    scale_3           <= scale_2;
    subnormal_shift_3 <= ($signed(scale_2) < -13'sd64) ? 8'd0 : 8'(scale_2 + 13'd64);
  end

  // --------------------------------------------------------------------------
  // Stage 4: exponent and shift amount
  // --------------------------------------------------------------------------

  // The biased exponent less one is x + 1022 = scale - zeros, with x the
  // weight of the leading one. Below 0 the result is subnormal, and from
  // 2046 on it overflows.
  logic [12:0]  biased;
  logic         subnormal;
  logic [106:0] magnitude_4;
  logic         negative_4;
  logic         zero_4;
  logic         overflow_4;
  logic [7:0]   shift_4;
  logic [10:0]  exponent_4;

  assign biased    = scale_3 - {6'd0, zeros_3};
  assign subnormal = biased[12];

  always_ff @(posedge stage_clk[3]) begin
    magnitude_4 <= magnitude_3;
    negative_4  <= negative_3;
    zero_4      <= zero_3;
    overflow_4  <= !subnormal && biased >= 13'd2046;
    shift_4     <= subnormal ? subnormal_shift_3 : {1'b0, zeros_3} + 8'd64;
    exponent_4  <= subnormal ? 11'd0 : biased[10:0];
  end

  // --------------------------------------------------------------------------
  // Stage 5: alignment with guard and sticky
  // --------------------------------------------------------------------------

  // The magnitude is shifted left by shift_4 - 64, so its leading one lands
  // on bit 170 when normal and the significand is bits 170:118.
  logic [170:0] aligned;
  logic [52:0]  significand_5;
  logic         guard_5;
  logic         sticky_5;
  logic         negative_5;
  logic         zero_5;
  logic         overflow_5;
  logic [10:0]  exponent_5;

  assign aligned = {64'd0, magnitude_4} << shift_4;

  always_ff @(posedge stage_clk[4]) begin
    significand_5 <= aligned[170:118];
    guard_5       <= aligned[117];
    sticky_5      <= |aligned[116:0];
    negative_5    <= negative_4;
    zero_5        <= zero_4;
    overflow_5    <= overflow_4;
    exponent_5    <= exponent_4;
  end

  // --------------------------------------------------------------------------
  // Round to nearest even and pack
  // --------------------------------------------------------------------------

  // The hidden bit and a rounding carry add into the exponent field, which
  // also turns a rounded-up subnormal into the smallest normal and a
  // rounded-up 2^1024 - 2^970 into infinity.
  logic        increment;
  logic [53:0] rounded;
  logic [10:0] exponent_field;

  assign increment      = guard_5 & (sticky_5 | significand_5[0]);
  assign rounded        = {1'b0, significand_5} + {53'd0, increment};
  assign exponent_field = exponent_5 + {9'd0, rounded[53:52]};

  always_comb begin
    if (zero_5) begin
      result = 64'd0;
    end else if (overflow_5) begin
      result = {negative_5, 11'h7FF, 52'd0};
    end else begin
      result = {negative_5, exponent_field, rounded[51:0]};
    end
  end

endmodule
