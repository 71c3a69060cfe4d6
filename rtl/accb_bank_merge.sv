// ============================================================================
// accb_bank_merge.sv : fold sequencer and carry resolve
// ============================================================================

module accb_bank_merge (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Fold control from the top
  input  logic         fold_req,
  input  logic [3:0]   fold_class,
  input  logic         fold_hold,
  output logic         fold_done,

  // Merge request to the arbiter
  output logic         merge_request,
  output logic         merge_inject,
  output logic [4:0]   merge_row,
  output logic [1:0]   merge_slot,
  input  logic         grant_merge,

  // Pipeline state
  input  logic         s4_fold,
  input  logic         s4_inject,
  input  logic [4:0]   s4_row,
  input  logic         s5_inject,

  // Fold words from the lanes, quotients back to them
  input  logic [511:0] fold_words,
  output logic [383:0] quotient_even,
  output logic [383:0] quotient_odd,

  // Remainder file write
  output logic         remainder_write,
  output logic [4:0]   remainder_row,
  output logic [1:0]   remainder_byte,
  output logic         remainder_fresh,
  output logic [63:0]  remainder_data
);

  // ==========================================================================
  // Partition edge registers
  // ==========================================================================

  logic       fold_req_q;
  logic       fold_hold_q;
  logic [3:0] fold_class_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fold_req_q  <= 1'b0;
      fold_hold_q <= 1'b0;
    end else begin
      fold_req_q  <= fold_req;
      fold_hold_q <= fold_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    fold_class_q <= fold_class;
  end

  // ==========================================================================
  // Request sequencer
  // ==========================================================================

  logic [5:0] read_row;
  logic [5:0] inject_row;
  logic [5:0] written_rows;
  logic [5:0] outstanding;
  logic       read_recent;
  logic       inject_request;
  logic       read_request;

  // Rows with a granted fold read and an ungranted injection
  assign outstanding = read_row - inject_row;

  // An injection is granted two or more edges after its fold read, so it is
  // held back while its own fold read is the one granted at the last edge.
  assign inject_request = fold_req_q
                       && (outstanding != 6'd0)
                       && !(read_recent && (outstanding == 6'd1));

  assign read_request = fold_req_q
                     && (read_row != 6'd32)
                     && ((outstanding == 6'd0) || (fold_hold_q && (outstanding == 6'd1)));

  assign merge_request = inject_request || read_request;
  assign merge_inject  = inject_request;
  assign merge_row     = inject_request ? inject_row[4:0] : read_row[4:0];
  assign merge_slot    = fold_class_q[1:0] + {1'b0, inject_request};

  always_ff @(posedge core_clk) begin
    if (!reset_n || !fold_req_q) begin
      read_row    <= 6'd0;
      inject_row  <= 6'd0;
      read_recent <= 1'b0;
    end else begin
      read_recent <= grant_merge && !merge_inject;
      if (grant_merge && merge_inject) begin
        inject_row <= inject_row + 6'd1;
      end
      if (grant_merge && !merge_inject) begin
        read_row <= read_row + 6'd1;
      end
    end
  end

  // Injections written, counted at the S6 edge
  always_ff @(posedge core_clk) begin
    if (!reset_n || !fold_req_q) begin
      written_rows <= 6'd0;
      fold_done    <= 1'b0;
    end else if (s5_inject) begin
      written_rows <= written_rows + 6'd1;
      if (written_rows == 6'd31) begin
        fold_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Resolve: low 28 bits, then high 28 bits into the quotient entry
  // ==========================================================================

  logic       resolve_valid;
  logic [4:0] resolve_row;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= s4_fold;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s4_fold) begin
      resolve_row <= s4_row;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    // The carry of limb 6 and bit 63 carry no weight.
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] word;
    // verilator lint_on UNUSEDSIGNAL
    logic [28:0] low_sum;
    logic [27:0] low_q;
    logic        low_carry_q;
    logic [27:0] high_limbs_q;
    logic [2:0]  high_carries_q;
    logic [27:0] high_sum;
    logic [47:0] quotient;
    logic [47:0] even_q;
    logic [47:0] odd_q;
    logic        clock_resolve;
    logic        clock_even;
    logic        clock_odd;

    assign word = fold_words[64*lane +: 64];

    // Pending carries of limbs 0 to 2 land at bits 8, 16 and 24
    assign low_sum = {1'b0, word[27:0]}
                   + {4'd0, word[58], 7'd0, word[57], 7'd0, word[56], 8'd0};

    accb_clk_gate u_gate_resolve (
      .clk       (core_clk),
      .enable    (s4_fold),
      .scan_en   (scan_en),
      .gated_clk (clock_resolve)
    );

    always_ff @(posedge clock_resolve) begin
      low_q          <= low_sum[27:0];
      low_carry_q    <= low_sum[28];
      high_limbs_q   <= word[55:28];
      high_carries_q <= word[61:59];
    end

    // Pending carries of limbs 3 to 5 land at bits 32, 40 and 48. The carry
    // of limb 6 has no weight.
    assign high_sum = high_limbs_q
                    + {7'd0, high_carries_q[2], 7'd0, high_carries_q[1], 7'd0, high_carries_q[0], 4'd0}
                    + {27'd0, low_carry_q};

    assign quotient = {high_sum, low_q[27:8]};

    accb_clk_gate u_gate_even (
      .clk       (core_clk),
      .enable    (resolve_valid && !resolve_row[0]),
      .scan_en   (scan_en),
      .gated_clk (clock_even)
    );

    always_ff @(posedge clock_even) begin
      even_q <= quotient;
    end

    assign quotient_even[48*lane +: 48] = even_q;

    accb_clk_gate u_gate_odd (
      .clk       (core_clk),
      .enable    (resolve_valid && resolve_row[0]),
      .scan_en   (scan_en),
      .gated_clk (clock_odd)
    );

    always_ff @(posedge clock_odd) begin
      odd_q <= quotient;
    end

    assign quotient_odd[48*lane +: 48] = odd_q;

    assign remainder_data[8*lane +: 8] = low_q[7:0];
  end

  // ==========================================================================
  // Remainder write, byte k mod 3
  // ==========================================================================

  assign remainder_write = resolve_valid;
  assign remainder_row   = resolve_row;
  assign remainder_byte  = 2'(fold_class_q % 4'd3);
  assign remainder_fresh = fold_class_q < 4'd3;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks wait for the first reset, because a register's power-up value
  // is not a fault and a gate-level run starts from random states.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= reset_seen | !reset_n;
  end

  always @(posedge core_clk) begin
    if (reset_seen && reset_n) begin
      no_request_without_fold: assert (fold_req_q || !merge_request);
      two_rows_outstanding: assert (outstanding <= 6'd2);
      injection_row_order: assert (!s4_inject || ({1'b0, s4_row} == written_rows + {5'd0, s5_inject}));
    end
  end
`endif

endmodule
