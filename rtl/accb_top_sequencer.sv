// ============================================================================
// accb_top_sequencer.sv : tile sequencer, fold and drain control
// ============================================================================

module accb_top_sequencer
  import accb_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,

  // Array port
  input  logic       arr_valid,
  input  logic [4:0] arr_row,
  input  logic [3:0] arr_class,
  input  logic       arr_last,
  input  logic       arr_ready_reg,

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

  logic       transfer;
  logic [4:0] class_above;
  logic       class_is_next;
  logic       drop;
  logic       raise;
  logic       fold_armed;
  logic       fold_complete;
  logic [3:0] tile_class_next;
  logic [3:0] fold_base_next;
  logic [3:0] class_span_next;
  logic       fold_pending_next;
  logic       stall_next;
  logic       tile_ended_next;
  logic       marker_pending;
  logic [3:0] written;
  logic       drain_ready;
  logic [8:0] result_count;
  logic       last_result;

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  assign transfer      = arr_valid & arr_ready_reg;
  assign class_above   = {1'b0, tile_class} + 5'd1;
  assign class_is_next = {1'b0, arr_class} == class_above;

  // Classes above 12 are dropped as well, because they would reuse the slot
  // of a class that is still live.
  always_comb begin
    drop = 1'b0;
    if (arr_class < tile_class) begin
      drop = 1'b1;
    end
    if ({1'b0, arr_class} > class_above) begin
      drop = 1'b1;
    end
    if (arr_class > 4'(CLASSES - 1)) begin
      drop = 1'b1;
    end
    if (class_is_next && (arr_row != 5'd0 || fold_req)) begin
      drop = 1'b1;
    end
  end

  assign row_enq = transfer & ~drop;
  assign raise   = row_enq & class_is_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_dropped <= 1'b0;
    end else begin
      row_dropped <= transfer & drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Class and fold base
  // ---------------------------------------------------------------------------

  // A bank holds fold_done until it sees fold_req fall, so a completion is
  // only taken once every fold_done has been seen low since the last one.
  assign fold_complete = fold_req & fold_armed & (&fold_done);

  always_comb begin
    tile_class_next = tile_class;
    fold_base_next  = fold_base;
    if (drain_end) begin
      tile_class_next = 4'd0;
      fold_base_next  = 4'd0;
    end else begin
      if (raise) begin
        tile_class_next = arr_class;
      end
      if (fold_complete) begin
        fold_base_next = fold_base + 4'd1;
      end
    end
  end

  assign class_span_next   = tile_class_next - fold_base_next;
  assign fold_pending_next = (class_span_next == 4'd3) && (tile_class_next <= 4'(CLASSES - 2));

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
      end else if (~|fold_done) begin
        fold_armed <= 1'b1;
      end
    end
  end

  assign fold_class = fold_base;

  // ---------------------------------------------------------------------------
  // Fold stall
  // ---------------------------------------------------------------------------

  assign stall_next = fold_pending_next & (fold_hold | (transfer & (arr_row == 5'd31)));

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

  // Every arr_last transfer, dropped or not, sends one marker after it, so
  // the marker always follows the last update of the tile.
  assign tile_ended_next  = ~drain_end & (tile_ended | (transfer & arr_last));
  assign marker_enq       = marker_pending & lanes_free;
  assign ready_block_next = tile_ended_next | stall_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_ended     <= 1'b0;
      marker_pending <= 1'b0;
      written        <= 4'd0;
    end else begin
      tile_ended <= tile_ended_next;
      if (transfer && arr_last) begin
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

endmodule
