// ============================================================================
// accb_top_result.sv : six-entry result buffer and result port
// ============================================================================

module accb_top_result (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Drain partition
  input  logic         out_valid,
  input  logic [127:0] out_data,
  output logic         out_ready,

  // Result port
  output logic         res_valid_reg,
  output logic [127:0] res_data,
  input  logic         res_ready,

  // Tile sequencer
  output logic         res_pop
);

  localparam int STORE = 5;

  logic         head_load;
  logic         store_empty;
  logic         move;
  logic [2:0]   store_count;
  logic [2:0]   count_stay;
  logic [2:0]   count_move;
  logic [2:0]   read_pointer;
  logic [2:0]   read_pointer_move;
  logic [2:0]   write_pointer;
  logic         ready_stay;
  logic         ready_move;
  logic         head_clk;
  logic [127:0] store_data [STORE];
  logic [127:0] store_head;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // The head register is the port register, and five more entries wait
  // behind it in a circular store. Every pair enters the store, so its gates
  // and write pointer never see res_ready. The port input only selects
  // between next states formed from registers.
  assign head_load   = ~res_valid_reg | res_ready;
  assign store_empty = store_count == 3'd0;
  assign move        = head_load & ~store_empty;

  assign count_stay        = store_count + 3'(out_valid);
  assign count_move        = store_count + 3'(out_valid) - 3'd1;
  assign read_pointer_move = (read_pointer == 3'(STORE - 1)) ? 3'd0 : read_pointer + 3'd1;

  // The drain launches a pair only on its registered copy of out_ready, and
  // up to three pairs can follow once ready falls, so ready is held high
  // only while at most two entries are in use. A move leaves the total
  // unchanged, and a pop without a move lowers it by one.
  assign ready_stay = count_stay + 3'(res_valid_reg) <= 3'd2;
  assign ready_move = count_stay <= 3'd2;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid_reg <= 1'b0;
      res_pop       <= 1'b0;
      out_ready     <= 1'b0;
      store_count   <= 3'd0;
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      res_valid_reg <= head_load ? ~store_empty : 1'b1;
      res_pop       <= res_valid_reg & res_ready;
      out_ready     <= head_load ? ready_move : ready_stay;
      store_count   <= move ? count_move : count_stay;
      if (move) begin
        read_pointer <= read_pointer_move;
      end
      if (out_valid) begin
        write_pointer <= (write_pointer == 3'(STORE - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Store entries
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_data;

    accb_clk_gate u_gate (
      .clk       (core_clk),
      .enable    (out_valid && write_pointer == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= out_data;
    end

    assign store_data[i] = entry_data;
  end

  always_comb begin
    store_head = store_data[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == 3'(i)) begin
        store_head = store_data[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  // The gate opens whenever the store holds a pair, and res_ready then
  // chooses between the next pair and the present one.
  accb_clk_gate u_head_gate (
    .clk       (core_clk),
    .enable    (~store_empty),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= head_load ? store_head : res_data;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks wait for the first reset, because a register's power-up value
  // is not a fault and a gate-level run starts from random states.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  a_no_overflow : assert property (
    @(posedge core_clk) disable iff (!rst_n || !reset_seen)
    store_count <= 3'(STORE) && !(store_count == 3'(STORE) && out_valid && !move)
  );
`endif

endmodule
