// ============================================================================
// accb_top_sequencer.sv : tile sequencer, fold and drain control
// ============================================================================

module accb_top_sequencer
  import accb_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,

  // Port register
  input  logic       port_valid,
  input  logic [4:0] port_row,
  input  logic [3:0] port_class,
  input  logic       port_last,
  input  logic       port_valid_next,
  input  logic [4:0] port_row_next,
  input  logic       port_last_next,
  output logic       port_take,

  // Input staging
  output logic       row_enq,
  output logic       marker_enq,
  output logic       ready_block_next,
  input  logic       lanes_free,

  // Banks
  output logic       fold_req,
  output logic [3:0] fold_class,
  output logic       fold_hold,
  input  logic [3:0] fold_done,
  input  logic [3:0] tile_written,
  output logic       drain_start,
  output logic       drain_end,
  output logic [3:0] drain_base,

  // Exponents and results
  input  logic       exp_full,
  input  logic       res_pop,

  // Register file
  output logic       row_dropped,
  output logic [3:0] tile_class,
  output logic [3:0] fold_base,
  output logic       drain_active,
  output logic       tile_ended
);

  logic [4:0] class_above;
  logic       class_is_next;
  logic       drop;
  logic       raise;
  logic [3:0] fold_done_reg;
  logic       fold_armed;
  logic       fold_complete;
  logic [3:0] tile_class_next;
  logic [3:0] fold_base_next;
  logic       pending_raise;
  logic       fold_pending_next;
  logic       stall_next;
  logic       port_block_next;
  logic       tile_ended_next;
  logic       marker_pending;
  logic [3:0] written;
  logic       drain_ready;
  logic [8:0] result_count;
  logic       last_result;

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  // The row in the port register is taken whenever every lane has room and
  // neither the fold stall nor the tile end holds it.
  assign port_take     = port_valid & lanes_free & ~fold_hold & ~tile_ended;
  assign class_above   = {1'b0, tile_class} + 5'd1;
  assign class_is_next = {1'b0, port_class} == class_above;

  // Classes above 12 are dropped as well, because they would reuse the slot
  // of a class that is still live.
  always_comb begin
    drop = 1'b0;
    if (port_class < tile_class) begin
      drop = 1'b1;
    end
    if ({1'b0, port_class} > class_above) begin
      drop = 1'b1;
    end
    if (port_class > 4'(CLASSES - 1)) begin
      drop = 1'b1;
    end
    if (class_is_next && (port_row != 5'd0 || fold_req)) begin
      drop = 1'b1;
    end
  end

  assign row_enq = port_take & ~drop;
  assign raise   = row_enq & class_is_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_dropped <= 1'b0;
    end else begin
      row_dropped <= port_take & drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Class and fold base
  // ---------------------------------------------------------------------------

  // fold_done is registered before use, because it arrives late from the
  // banks. A bank holds it until it sees fold_req fall, so a completion is
  // only taken once every copy has been seen low since the last one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fold_done_reg <= 4'd0;
    end else begin
      fold_done_reg <= fold_done;
    end
  end

  assign fold_complete = fold_req & fold_armed & (&fold_done_reg);

  always_comb begin
    tile_class_next = tile_class;
    fold_base_next  = fold_base;
    if (drain_end) begin
      tile_class_next = 4'd0;
      fold_base_next  = 4'd0;
    end else begin
      if (raise) begin
        tile_class_next = port_class;
      end
      if (fold_complete) begin
        fold_base_next = fold_base + 4'd1;
      end
    end
  end

  // The pending flag is formed from registers, and the late raise only
  // selects it. The span never exceeds 3, so a completion always ends the
  // pending fold, and fold_req holds the flag of the present state.
  assign pending_raise     = (port_class - fold_base == 4'd3) && (port_class <= 4'(CLASSES - 2));
  assign fold_pending_next = ~drain_end & (raise ? pending_raise : (fold_req & ~fold_complete));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_class <= 4'd0;
      fold_base  <= 4'd0;
      fold_req   <= 1'b0;
      fold_armed <= 1'b0;
    end else begin
      tile_class <= tile_class_next;
      fold_base  <= fold_base_next;
      fold_req   <= fold_pending_next;
      if (fold_complete) begin
        fold_armed <= 1'b0;
      end else if (~|fold_done_reg) begin
        fold_armed <= 1'b1;
      end
    end
  end

  assign fold_class = fold_base;

  // ---------------------------------------------------------------------------
  // Fold stall
  // ---------------------------------------------------------------------------

  assign stall_next = fold_pending_next & (fold_hold | (port_take & (port_row == 5'd31)));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fold_hold <= 1'b0;
    end else begin
      fold_hold <= stall_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile end and marker
  // ---------------------------------------------------------------------------

  // Every row with arr_last, dropped or not, sends one marker after it, so
  // the marker always follows the last update of the tile.
  assign tile_ended_next = ~drain_end & (tile_ended | (port_take & port_last));
  assign marker_enq      = marker_pending & lanes_free;

  // A row that ends the tile, or a chunk while a fold is pending, blocks
  // ready from the edge that puts it in the port register, so that no row
  // follows it in before the sequencer has taken it.
  assign port_block_next  = port_valid_next & (port_last_next | ((port_row_next == 5'd31) & fold_pending_next));
  assign ready_block_next = tile_ended_next | stall_next | port_block_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_ended     <= 1'b0;
      marker_pending <= 1'b0;
      written        <= 4'd0;
    end else begin
      tile_ended <= tile_ended_next;
      if (port_take && port_last) begin
        marker_pending <= 1'b1;
      end else if (marker_enq) begin
        marker_pending <= 1'b0;
      end
      if (drain_end) begin
        written <= 4'd0;
      end else begin
        written <= written | tile_written;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain control
  // ---------------------------------------------------------------------------

  assign drain_ready = tile_ended & (&written) & ~fold_req & exp_full & ~drain_active;
  assign last_result = drain_active & res_pop & (result_count == 9'd511);
  assign drain_base  = fold_base;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_start  <= 1'b0;
      drain_end    <= 1'b0;
      drain_active <= 1'b0;
      result_count <= 9'd0;
    end else begin
      drain_start <= drain_ready;
      drain_end   <= last_result;
      if (drain_ready) begin
        drain_active <= 1'b1;
      end else if (drain_end) begin
        drain_active <= 1'b0;
      end
      if (drain_start) begin
        result_count <= 9'd0;
      end else if (drain_active && res_pop) begin
        result_count <= result_count + 9'd1;
      end
    end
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

  a_fold_span : assert property (
    @(posedge core_clk) disable iff (!rst_n || !reset_seen)
    4'(tile_class - fold_base) <= 4'd3
    && fold_req == ((4'(tile_class - fold_base) == 4'd3) && (tile_class <= 4'(CLASSES - 2)))
  );

  // A row waits in the port register only for a full skid entry.
  a_port_wait : assert property (
    @(posedge core_clk) disable iff (!rst_n || !reset_seen)
    port_valid |-> !fold_hold && !tile_ended
  );
`endif

endmodule
