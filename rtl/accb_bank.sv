// ============================================================================
// accb_bank.sv : bank partition, eight columns and their SRAMs
// ============================================================================

module accb_bank
  import accb_pkg::*;
#(
  localparam int C         = BANK_SCAN_CHAINS,
  localparam int G         = GROUP_BITS,
  localparam int L         = DRAIN_LANES,
  localparam int GROUP_LOW = GROUP_BITS - 5
) (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [C-1:0]    scan_in,
  output logic [C-1:0]    scan_out,

  input  logic            in_valid,
  input  logic            in_marker,
  input  logic [4:0]      in_row,
  input  logic [1:0]      in_slot,
  input  logic [255:0]    in_sum,
  output logic            in_ready,

  input  logic            fold_req,
  input  logic [3:0]      fold_class,
  input  logic            fold_hold,
  output logic            fold_done,
  output logic            tile_written,

  input  logic            drain_start,
  input  logic            drain_end,
  input  logic            drain_go,
  input  logic [G-1:0]    drain_resume,
  output logic            drain_valid,
  output logic [G-1:0]    drain_group,
  output logic [1:0]      drain_slot,
  output logic [64*L-1:0] drain_data,
  output logic [25*L-1:0] drain_rem
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // The chains are stitched by the flow, so scan_in has no RTL load.
  // verilator lint_off UNUSEDSIGNAL
  logic [C-1:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL
  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // S1 and arbiter
  // ==========================================================================

  logic         s1_marker;
  logic [4:0]   s1_row;
  logic [1:0]   s1_slot;
  logic [255:0] s1_sum;
  logic         load_s1;
  logic         load_skid;
  logic         gate_s1;
  logic         gate_skid;
  logic         s1_from_skid;
  logic         grant_drain;
  logic         grant_s1;
  logic         grant_merge;
  logic         drain_request;
  logic         merge_request;

  accb_bank_input u_input (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .in_marker    (in_marker),
    .in_row       (in_row),
    .in_slot      (in_slot),
    .in_sum       (in_sum),
    .load_s1      (load_s1),
    .load_skid    (load_skid),
    .s1_from_skid (s1_from_skid),
    .gate_s1      (gate_s1),
    .gate_skid    (gate_skid),
    .s1_marker    (s1_marker),
    .s1_row       (s1_row),
    .s1_slot      (s1_slot),
    .s1_sum       (s1_sum)
  );

  accb_bank_arbiter u_arbiter (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .in_valid      (in_valid),
    .drain_request (drain_request),
    .merge_request (merge_request),
    .in_ready      (in_ready),
    .load_s1       (load_s1),
    .load_skid     (load_skid),
    .s1_from_skid  (s1_from_skid),
    .gate_s1       (gate_s1),
    .gate_skid     (gate_skid),
    .grant_drain   (grant_drain),
    .grant_s1      (grant_s1),
    .grant_merge   (grant_merge)
  );

  // ==========================================================================
  // Granted operation
  // ==========================================================================

  logic                 merge_inject;
  logic [4:0]           merge_row;
  logic [1:0]           merge_slot;
  logic [4:0]           drain_row;
  logic [1:0]           drain_read_slot;
  logic [GROUP_LOW-1:0] drain_read_group;
  logic                 grant_update;
  logic                 grant_marker;
  logic                 grant_inject;
  logic                 grant_fold;
  logic                 grant_write;
  logic [4:0]           grant_row;
  logic [1:0]           grant_slot;

  assign grant_update = grant_s1 && !s1_marker;
  assign grant_marker = grant_s1 && s1_marker;
  assign grant_inject = grant_merge && merge_inject;
  assign grant_fold   = grant_merge && !merge_inject;
  assign grant_write  = grant_update || grant_inject;

  always_comb begin
    if (grant_drain) begin
      grant_row  = drain_row;
      grant_slot = drain_read_slot;
    end else if (grant_s1) begin
      grant_row  = s1_row;
      grant_slot = s1_slot;
    end else begin
      grant_row  = merge_row;
      grant_slot = merge_slot;
    end
  end

  // ==========================================================================
  // Stage control, S2 to S5
  // ==========================================================================

  logic                 s2_update;
  logic                 s2_inject;
  logic                 s2_fold;
  logic                 s2_drain;
  logic                 s2_marker;
  logic [4:0]           s2_row;
  logic [1:0]           s2_slot;
  logic [GROUP_LOW-1:0] s2_group;
  logic                 s3_update;
  logic                 s3_inject;
  logic                 s3_fold;
  logic                 s3_drain;
  logic                 s3_marker;
  logic [4:0]           s3_row;
  logic [1:0]           s3_slot;
  logic [GROUP_LOW-1:0] s3_group;
  logic                 s4_update;
  logic                 s4_inject;
  logic                 s4_fold;
  logic                 s4_drain;
  logic                 s4_marker;
  logic [4:0]           s4_row;
  logic [1:0]           s4_slot;
  logic [GROUP_LOW-1:0] s4_group;
  logic                 s5_inject;
  logic                 s5_marker;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s2_update <= 1'b0;
      s2_inject <= 1'b0;
      s2_fold   <= 1'b0;
      s2_drain  <= 1'b0;
      s2_marker <= 1'b0;
      s3_update <= 1'b0;
      s3_inject <= 1'b0;
      s3_fold   <= 1'b0;
      s3_drain  <= 1'b0;
      s3_marker <= 1'b0;
      s4_update <= 1'b0;
      s4_inject <= 1'b0;
      s4_fold   <= 1'b0;
      s4_drain  <= 1'b0;
      s4_marker <= 1'b0;
      s5_inject <= 1'b0;
      s5_marker <= 1'b0;
    end else begin
      s2_update <= grant_update;
      s2_inject <= grant_inject;
      s2_fold   <= grant_fold;
      s2_drain  <= grant_drain;
      s2_marker <= grant_marker;
      s3_update <= s2_update;
      s3_inject <= s2_inject;
      s3_fold   <= s2_fold;
      s3_drain  <= s2_drain;
      s3_marker <= s2_marker;
      s4_update <= s3_update;
      s4_inject <= s3_inject;
      s4_fold   <= s3_fold;
      s4_drain  <= s3_drain;
      s4_marker <= s3_marker;
      s5_inject <= s4_inject;
      s5_marker <= s4_marker;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_row   <= grant_row;
    s2_slot  <= grant_slot;
    s2_group <= drain_read_group;
    s3_row   <= s2_row;
    s3_slot  <= s2_slot;
    s3_group <= s2_group;
    s4_row   <= s3_row;
    s4_slot  <= s3_slot;
    s4_group <= s3_group;
  end

  // The marker writes nothing and reports the tile at the S6 edge
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tile_written <= 1'b0;
    end else begin
      tile_written <= s5_marker;
    end
  end

  // ==========================================================================
  // Hazard compare and live bits
  // ==========================================================================

  logic forward_1;
  logic forward_2;
  logic forward_3;
  logic live;
  logic drain_end_pulse;

  accb_bank_hazard u_hazard (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .grant_write (grant_write),
    .grant_fold  (grant_fold),
    .grant_row   (grant_row),
    .grant_slot  (grant_slot),
    .s2_write    (s2_update || s2_inject),
    .s2_row      (s2_row),
    .s2_slot     (s2_slot),
    .s3_write    (s3_update || s3_inject),
    .s3_row      (s3_row),
    .s3_slot     (s3_slot),
    .s4_write    (s4_update || s4_inject),
    .s4_row      (s4_row),
    .s4_slot     (s4_slot),
    .drain_end   (drain_end_pulse),
    .forward_1   (forward_1),
    .forward_2   (forward_2),
    .forward_3   (forward_3),
    .live        (live)
  );

  // ==========================================================================
  // Lanes and SRAMs
  // ==========================================================================

  logic [511:0] current_words;
  logic [511:0] read_words;
  logic [383:0] quotient_even;
  logic [383:0] quotient_odd;
  logic [7:0]   write_enables;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic        lane_read;

    // A drain read uses only the SRAMs of its column group
    assign lane_read = grant_update || grant_inject || grant_fold
                    || (grant_drain && (drain_read_group == GROUP_LOW'(lane / L)));

    accb_bank_lane u_lane (
      .core_clk        (core_clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .grant_read      (lane_read),
      .grant_update    (grant_update),
      .grant_address   ({grant_row, grant_slot}),
      .grant_operand   (s1_sum[32*lane +: 32]),
      .grant_forward_1 (forward_1),
      .grant_forward_2 (forward_2),
      .grant_forward_3 (forward_3),
      .grant_live      (live),
      .grant_inject    (grant_inject),
      .grant_parity    (merge_row[0]),
      .s2_update       (s2_update),
      .s3_update       (s3_update),
      .s4_write        (s4_update || s4_inject),
      .s4_address      ({s4_row, s4_slot}),
      .quotient_even   (quotient_even[48*lane +: 48]),
      .quotient_odd    (quotient_odd[48*lane +: 48]),
      .read_enable     (read_enable),
      .read_address    (read_address),
      .read_data       (read_data),
      .write_enable    (write_enable),
      .write_address   (write_address),
      .write_data      (write_data),
      .current_word    (current_words[64*lane +: 64]),
      .read_word       (read_words[64*lane +: 64])
    );

    accb_sram_128x64 u_sram (
      .clk        (core_clk),
      .read_en    (read_enable),
      .read_addr  (read_address),
      .read_data  (read_data),
      .write_en   (write_enable),
      .write_addr (write_address),
      .write_data (write_data)
    );

    assign write_enables[lane] = write_enable;
  end

  // ==========================================================================
  // Merge engine and remainder file
  // ==========================================================================

  logic        remainder_write;
  logic [4:0]  remainder_row;
  logic [1:0]  remainder_byte;
  logic [63:0] remainder_data;
  logic        remainder_fresh;
  logic [25*L-1:0] remainder_read;

  accb_bank_merge u_merge (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .fold_req        (fold_req),
    .fold_class      (fold_class),
    .fold_hold       (fold_hold),
    .fold_done       (fold_done),
    .merge_request   (merge_request),
    .merge_inject    (merge_inject),
    .merge_row       (merge_row),
    .merge_slot      (merge_slot),
    .grant_merge     (grant_merge),
    .s4_fold         (s4_fold),
    .s4_inject       (s4_inject),
    .s4_row          (s4_row),
    .s5_inject       (s5_inject),
    .fold_words      (current_words),
    .quotient_even   (quotient_even),
    .quotient_odd    (quotient_odd),
    .remainder_write (remainder_write),
    .remainder_row   (remainder_row),
    .remainder_byte  (remainder_byte),
    .remainder_fresh (remainder_fresh),
    .remainder_data  (remainder_data)
  );

  accb_bank_remainder u_remainder (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .write_valid (remainder_write),
    .write_row   (remainder_row),
    .write_byte  (remainder_byte),
    .write_fresh (remainder_fresh),
    .write_data  (remainder_data),
    .read_row    (s4_row),
    .read_group  (s4_group),
    .read_data   (remainder_read)
  );

  // ==========================================================================
  // Drain read
  // ==========================================================================

  accb_bank_drain_read u_drain_read (
    .core_clk        (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .drain_start     (drain_start),
    .drain_end       (drain_end),
    .drain_go        (drain_go),
    .drain_resume    (drain_resume),
    .drain_end_pulse (drain_end_pulse),
    .read_request    (drain_request),
    .read_row        (drain_row),
    .read_slot       (drain_read_slot),
    .read_group      (drain_read_group),
    .s4_drain        (s4_drain),
    .s4_row          (s4_row),
    .s4_slot         (s4_slot),
    .s4_group        (s4_group),
    .read_words      (read_words),
    .remainder_data  (remainder_read),
    .drain_valid     (drain_valid),
    .drain_group     (drain_group),
    .drain_slot      (drain_slot),
    .drain_data      (drain_data),
    .drain_rem       (drain_rem)
  );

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

  // Every SRAM write is the fourth edge after exactly one writing grant, and
  // grants are one per cycle, so no write port is used twice in a cycle.
  always @(posedge core_clk) begin
    if (reset_seen && reset_n && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4)) begin
      write_port_once: assert (write_enables == {8{$past(grant_write, 4)}});
    end
    if (reset_seen && reset_n) begin
      one_operation_per_stage: assert ((32'(s4_update) + 32'(s4_inject) + 32'(s4_fold) + 32'(s4_drain) + 32'(s4_marker)) <= 1);
    end
  end
`endif

endmodule
