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
  logic         from_store;
  logic         from_input;
  logic         store_write;
  logic         head_valid_next;
  logic [2:0]   store_count;
  logic [2:0]   store_count_next;
  logic [2:0]   total_next;
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic         head_clk;
  logic [127:0] store_data [STORE];
  logic [127:0] store_head;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // The head register is the port register, and five more entries wait
  // behind it in a circular store.
  assign res_pop     = res_valid_reg & res_ready;
  assign head_load   = ~res_valid_reg | res_ready;
  assign store_empty = store_count == 3'd0;
  assign from_store  = head_load & ~store_empty;
  assign from_input  = head_load & store_empty & out_valid;
  assign store_write = out_valid & ~from_input;

  always_comb begin
    store_count_next = store_count;
    if (store_write && !from_store) begin
      store_count_next = store_count + 3'd1;
    end else if (from_store && !store_write) begin
      store_count_next = store_count - 3'd1;
    end
  end

  assign head_valid_next = head_load ? (from_store | from_input) : 1'b1;
  assign total_next      = store_count_next + {2'd0, head_valid_next};

  // The drain launches a pair only on its registered copy of out_ready, and
  // up to three pairs can follow once ready falls, so ready is held high
  // only while at most two entries are in use.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid_reg <= 1'b0;
      out_ready     <= 1'b0;
      store_count   <= 3'd0;
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      res_valid_reg <= head_valid_next;
      out_ready     <= total_next <= 3'd2;
      store_count   <= store_count_next;
      if (from_store) begin
        read_pointer <= (read_pointer == 3'(STORE - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (store_write) begin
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
      .enable    (store_write && write_pointer == 3'(i)),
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

  accb_clk_gate u_head_gate (
    .clk       (core_clk),
    .enable    (from_store | from_input),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= store_empty ? out_data : store_head;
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
    store_count <= 3'(STORE)
  );
`endif

endmodule
