// ============================================================================
// accb_bank_drain_read.sv : drain read sequencer and beat registers
// ============================================================================

module accb_bank_drain_read
  import accb_pkg::*;
#(
  localparam int L         = DRAIN_LANES,
  localparam int G         = GROUP_BITS,
  localparam int GROUP_LOW = GROUP_BITS - 5
) (
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Drain control from the top and the drain partition
  input  logic                 drain_start,
  input  logic                 drain_end,
  input  logic                 drain_go,
  input  logic [G-1:0]         drain_resume,
  output logic                 drain_end_pulse,

  // Read request, always granted
  output logic                 read_request,
  output logic [4:0]           read_row,
  output logic [1:0]           read_slot,
  output logic [GROUP_LOW-1:0] read_group,

  // Read in S4
  input  logic                 s4_drain,
  input  logic [4:0]           s4_row,
  input  logic [1:0]           s4_slot,
  input  logic [GROUP_LOW-1:0] s4_group,
  input  logic [511:0]         read_words,
  input  logic [25*L-1:0]      remainder_data,

  // Beat
  output logic                 drain_valid,
  output logic [G-1:0]         drain_group,
  output logic [1:0]           drain_slot,
  output logic [64*L-1:0]      drain_data,
  output logic [25*L-1:0]      drain_rem
);

  // ==========================================================================
  // Partition edge registers
  // ==========================================================================

  logic         drain_start_q;
  logic         drain_go_q;
  logic [G-1:0] drain_resume_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drain_start_q   <= 1'b0;
      drain_end_pulse <= 1'b0;
      drain_go_q      <= 1'b0;
    end else begin
      drain_start_q   <= drain_start;
      drain_end_pulse <= drain_end;
      drain_go_q      <= drain_go;
    end
  end

  always_ff @(posedge core_clk) begin
    drain_resume_q <= drain_resume;
  end

  // ==========================================================================
  // Read sequence: groups in order, slots 0 to 3 within a group
  // ==========================================================================

  logic           drain_active;
  logic           go_seen;
  logic           finished;
  logic           restart;
  logic [G+1:0]   position;
  logic [G+1:0]   current;

  // A rising drain_go restarts at the group the drain partition asks for
  assign restart = drain_go_q && !go_seen;
  assign current = restart ? {drain_resume_q, 2'd0} : position;

  assign read_request = drain_active && drain_go_q && (restart || !finished);
  assign read_row     = current[G+1 -: 5];
  assign read_group   = current[2 +: GROUP_LOW];
  assign read_slot    = current[1:0];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      go_seen <= 1'b0;
    end else begin
      go_seen <= drain_go_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n || drain_end_pulse) begin
      drain_active <= 1'b0;
      position     <= '0;
      finished     <= 1'b0;
    end else if (drain_start_q) begin
      drain_active <= 1'b1;
      position     <= '0;
      finished     <= 1'b0;
    end else if (read_request) begin
      position <= current + 1'b1;
      finished <= &current;
    end
  end

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  logic clock_beat;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= s4_drain;
    end
  end

  accb_clk_gate u_gate_beat (
    .clk       (core_clk),
    .enable    (s4_drain),
    .scan_en   (scan_en),
    .gated_clk (clock_beat)
  );

  always_ff @(posedge clock_beat) begin
    drain_group <= {s4_row, s4_group};
    drain_slot  <= s4_slot;
    drain_rem   <= remainder_data;
  end

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    logic        clock_data;
    logic [2:0]  column;
    logic [63:0] data_q;

    assign column = 3'(L * s4_group + lane);

    accb_clk_gate u_gate_data (
      .clk       (core_clk),
      .enable    (s4_drain),
      .scan_en   (scan_en),
      .gated_clk (clock_data)
    );

    always_ff @(posedge clock_data) begin
      data_q <= read_words[64*column +: 64];
    end

    assign drain_data[64*lane +: 64] = data_q;
  end

endmodule
