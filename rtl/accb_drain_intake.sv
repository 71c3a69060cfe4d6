// ============================================================================
// accb_drain_intake.sv : drain beat acceptance and drop control
// ============================================================================

module accb_drain_intake
  import accb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic [3:0]                  base,
  input  logic [3:0]                  bank_valid,
  input  logic [4*GROUP_BITS-1:0]     bank_group,
  input  logic [7:0]                  bank_slot,
  input  logic                        queue_room,
  input  logic                        queue_empty,
  output logic                        accept,
  output logic                        resolve_valid,
  output logic                        combine_enable,
  output logic                        combine_first,
  output logic [1:0]                  combine_shift,
  output logic [5:0]                  remainder_select,
  output logic [2:0]                  remainder_keep,
  output logic                        sticky_keep,
  output logic                        push,
  output logic                        drain_go,
  output logic [GROUP_BITS-1:0]       drain_resume
);

  // --------------------------------------------------------------------------
  // Beat tags
  // --------------------------------------------------------------------------

  logic [3:0]                 beat_valid;
  logic [4*GROUP_BITS-1:0]    beat_group;
  logic [7:0]                 beat_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_group <= bank_group;
    beat_slot  <= bank_slot;
  end

  // --------------------------------------------------------------------------
  // Expected beat
  // --------------------------------------------------------------------------

  logic [GROUP_BITS-1:0] expected_group;
  logic [1:0]            expected_slot;
  logic                  match;
  logic                  complete;
  logic                  drop;
  logic [1:0]            resolve_slot;
  logic                  combine_valid;
  logic [1:0]            combine_slot;

  always_comb begin
    match = &beat_valid;
    for (int b = 0; b < 4; b++) begin
      if (beat_group[GROUP_BITS*b +: GROUP_BITS] != expected_group) begin
        match = 1'b0;
      end
      if (beat_slot[2*b +: 2] != expected_slot) begin
        match = 1'b0;
      end
    end
  end

  // A completed group without room in the queue is dropped, together with
  // the younger beats behind it, and fetched again from its first slot.
  assign drop   = complete & ~queue_room;
  assign push   = complete & queue_room;
  assign accept = match & ~drop;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      expected_group <= '0;
      expected_slot  <= '0;
      drain_go       <= 1'b1;
      drain_resume   <= '0;
    end else if (drop) begin
      expected_group <= expected_group - 1'b1;
      expected_slot  <= '0;
      drain_go       <= 1'b0;
      drain_resume   <= expected_group - 1'b1;
    end else begin
      if (accept) begin
        expected_slot <= expected_slot + 1'b1;
        if (expected_slot == 2'd3) begin
          expected_group <= expected_group + 1'b1;
        end
      end
      if (queue_empty) begin
        drain_go <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream pipeline control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      resolve_valid <= 1'b0;
      combine_valid <= 1'b0;
      complete      <= 1'b0;
    end else begin
      resolve_valid <= accept;
      combine_valid <= resolve_valid & ~drop;
      complete      <= combine_enable & (combine_slot == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      resolve_slot <= expected_slot;
    end
    if (resolve_valid) begin
      combine_slot <= resolve_slot;
    end
  end

  // Slot s holds class b + ((s - b) mod 4), placed 8 x ((s - b) mod 4) bits up.
  assign combine_enable = combine_valid & ~drop;
  assign combine_first  = combine_slot == 2'd0;
  assign combine_shift  = combine_slot - base[1:0];

  // --------------------------------------------------------------------------
  // Remainder placement
  // --------------------------------------------------------------------------

  // Byte p of the combined value (p = 0 to 2) holds R(b - 3 + p), which the
  // bank keeps in byte (b + p) mod 3 and which is zero below class 0.
  logic [1:0] base_mod3;

  assign base_mod3 = 2'(base % 4'd3);

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      remainder_select[2*p +: 2] = 2'((int'(base_mod3) + p) % 3);
      remainder_keep[p]          = base >= 4'(3 - p);
    end
  end

  // Below base 4 nothing has been dropped, and the bank's entry can still
  // hold an older tile's bit, so the sticky bit is not taken.
  assign sticky_keep = base >= 4'd4;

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

  banks_in_step: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    beat_valid == 4'h0 || beat_valid == 4'hF);

  groups_in_step: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    beat_valid == 4'h0 ||
    (beat_group == {4{beat_group[GROUP_BITS-1:0]}} && beat_slot == {4{beat_slot[1:0]}}));

  complete_while_go: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !complete || drain_go);
`endif

endmodule
