// ============================================================================
// accb_drain_stream.sv : carry resolve and class combination of one stream
// ============================================================================

module accb_drain_stream (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          beat_valid,
  input  logic [1:0]    beat_slot,
  input  logic [61:0]   beat_word,
  input  logic [24:0]   beat_remainder,
  input  logic          accept,
  input  logic          resolve_valid,
  input  logic          combine_enable,
  input  logic          combine_first,
  input  logic [1:0]    combine_shift,
  input  logic [5:0]    remainder_select,
  input  logic [2:0]    remainder_keep,
  input  logic          sticky_keep,
  output logic [106:0]  element
);

  // --------------------------------------------------------------------------
  // Partition input registers
  // --------------------------------------------------------------------------

  logic        word_clk;
  logic        remainder_clk;
  logic        remainder_enable;
  logic [61:0] word;
  logic [24:0] remainder;

  // The remainders are taken from the slot 3 beat and are read when its
  // group completes three cycles later, before the next slot 3 beat can
  // arrive.
  assign remainder_enable = beat_valid & (beat_slot == 2'd3);

  accb_clk_gate u_word_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  accb_clk_gate u_remainder_gate (
    .clk       (clk),
    .enable    (remainder_enable),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= beat_word;
  end

  always_ff @(posedge remainder_clk) begin
    remainder <= beat_remainder;
  end

  // --------------------------------------------------------------------------
  // Carry resolve, low half
  // --------------------------------------------------------------------------

  // Pending carry i weighs 2^(8i+8). Carry 6 falls outside the 56 bits and
  // is not taken in.
  logic        low_clk;
  logic [28:0] low_sum;
  logic [28:0] low_sum_q;
  logic [27:0] high_limbs_q;
  logic [2:0]  high_carries_q;

  assign low_sum = {1'b0, word[27:0]} + {4'd0, word[58], 7'd0, word[57], 7'd0, word[56], 8'd0};

  accb_clk_gate u_low_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_sum_q      <= low_sum;
    high_limbs_q   <= word[55:28];
    high_carries_q <= word[61:59];
  end

  // --------------------------------------------------------------------------
  // Carry resolve, high half
  // --------------------------------------------------------------------------

  logic        high_clk;
  logic [27:0] high_sum;
  logic [55:0] resolved;

  assign high_sum = high_limbs_q
                  + {7'd0, high_carries_q[2], 7'd0, high_carries_q[1], 7'd0, high_carries_q[0], 4'd0}
                  + {27'd0, low_sum_q[28]};

  accb_clk_gate u_high_gate (
    .clk       (clk),
    .enable    (resolve_valid),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    resolved <= {high_sum, low_sum_q[27:0]};
  end

  // --------------------------------------------------------------------------
  // Class combination
  // --------------------------------------------------------------------------

  logic        combine_clk;
  logic [81:0] extended;
  logic [81:0] term;
  logic [81:0] combined;

  assign extended = {{26{resolved[55]}}, resolved};

  always_comb begin
    case (combine_shift)
      2'd0:    term = extended;
      2'd1:    term = {extended[73:0], 8'd0};
      2'd2:    term = {extended[65:0], 16'd0};
      default: term = {extended[57:0], 24'd0};
    endcase
  end

  accb_clk_gate u_combine_gate (
    .clk       (clk),
    .enable    (combine_enable),
    .scan_en   (scan_en),
    .gated_clk (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    if (combine_first) begin
      combined <= term;
    end else begin
      combined <= combined + term;
    end
  end

  // --------------------------------------------------------------------------
  // Remainder bytes
  // --------------------------------------------------------------------------

  logic [23:0] placed;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      case (remainder_select[2*p +: 2])
        2'd0:    placed[8*p +: 8] = remainder[7:0];
        2'd1:    placed[8*p +: 8] = remainder[15:8];
        default: placed[8*p +: 8] = remainder[23:16];
      endcase
      if (!remainder_keep[p]) begin
        placed[8*p +: 8] = 8'd0;
      end
    end
  end

  // The sticky bit goes below the kept bytes, as bit 0 of the element.
  assign element = {combined, placed, remainder[24] & sticky_keep};

endmodule
