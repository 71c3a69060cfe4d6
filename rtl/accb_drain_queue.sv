// ============================================================================
// accb_drain_queue.sv : twelve-entry element queue ahead of the lanes
// ============================================================================

module accb_drain_queue
  import accb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic                                push,
  input  logic [4*DRAIN_LANES-1:0][106:0]     push_element,
  input  logic                                advance,
  output logic                                room,
  output logic                                empty,
  output logic                                pop,
  output logic [DRAIN_LANES-1:0][106:0]       head_element,
  output logic [GROUP_BITS+1:0]               head_index
);

  // The queue is three sections of four entries. A group of 4 x L elements
  // fills L whole sections, so every entry has at most two write sources.
  localparam int ENTRIES  = 12;
  localparam int GROUP    = 4 * DRAIN_LANES;
  localparam int POSITIONS = ENTRIES / DRAIN_LANES;

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------

  logic [1:0] tail;
  logic [3:0] head;
  logic [3:0] count;

  logic [1:0] next_tail;

  if (DRAIN_LANES == 2) begin : g_tail_two
    assign next_tail = (tail == 2'd0) ? 2'd2 : tail - 2'd1;
  end else begin : g_tail_one
    assign next_tail = (tail == 2'd2) ? 2'd0 : tail + 2'd1;
  end

  assign empty = count == 4'd0;
  assign room  = count <= 4'(ENTRIES - GROUP);
  assign pop   = advance & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tail       <= '0;
      head       <= '0;
      count      <= '0;
      head_index <= '0;
    end else begin
      if (push) begin
        tail <= next_tail;
      end
      if (pop) begin
        head       <= (head == 4'(POSITIONS - 1)) ? 4'd0 : head + 4'd1;
        head_index <= head_index + 1'b1;
      end
      count <= count + (push ? 4'(GROUP) : 4'd0) - (pop ? 4'(DRAIN_LANES) : 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0][106:0] entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int SECTION = e / 4;
    localparam int OFFSET  = e % 4;

    logic         first_half;
    logic         second_half;
    logic         entry_clk;
    logic [106:0] value;

    assign first_half = tail == 2'(SECTION);

    if (DRAIN_LANES == 2) begin : g_two_sources
      assign second_half = tail == 2'((SECTION + 2) % 3);
    end else begin : g_one_source
      assign second_half = 1'b0;
    end

    accb_clk_gate u_gate (
      .clk       (clk),
      .enable    (push & (first_half | second_half)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (DRAIN_LANES == 2) begin : g_two_writes
      always_ff @(posedge entry_clk) begin
        value <= second_half ? push_element[4 + OFFSET] : push_element[OFFSET];
      end
    end else begin : g_one_write
      always_ff @(posedge entry_clk) begin
        value <= push_element[OFFSET];
      end
    end

    assign entry[e] = value;
  end

  // --------------------------------------------------------------------------
  // Head read
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < DRAIN_LANES; l++) begin : g_head
    assign head_element[l] = entry[DRAIN_LANES * head + l];
  end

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

  push_fits: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !push || count <= 4'(ENTRIES - GROUP));

  count_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    count <= 4'(ENTRIES));

  pointers_agree: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (4 * int'(tail) + ENTRIES - DRAIN_LANES * int'(head)) % ENTRIES == int'(count) % ENTRIES);
`endif

endmodule
