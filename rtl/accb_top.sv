// ============================================================================
// accb_top.sv : accumulation buffer top level
// ============================================================================

module accb_top
  import accb_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // The flow connects the top's own scan inputs when it stitches its chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Array rows, west
  input  logic                   arr_valid,
  input  logic [4:0]             arr_row,
  input  logic [3:0]             arr_class,
  input  logic                   arr_last,
  input  logic [1023:0]          arr_sum,
  output logic                   arr_ready,

  // Exponents, north
  input  logic                   exp_valid,
  input  logic [5:0]             exp_index,
  input  logic [10:0]            exp_value,
  output logic                   exp_ready,

  // Results, east
  output logic                   res_valid,
  output logic [127:0]           res_data,
  input  logic                   res_ready,

  // Register ring, south
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [3:0]             ring_in_tag,
  input  logic [7:0]             ring_in_addr,
  input  logic [31:0]            ring_in_wdata,
  output logic                   ring_out_valid,
  output logic [3:0]             ring_out_tag,
  output logic [1:0]             ring_out_status,
  output logic [31:0]            ring_out_rdata
);

  localparam int BANK_SCAN_BASE  = TOP_SCAN_CHAINS;
  localparam int DRAIN_SCAN_BASE = TOP_SCAN_CHAINS + 4 * BANK_SCAN_CHAINS;
  localparam int G               = GROUP_BITS;
  localparam int L               = DRAIN_LANES;

  // Resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_rst_ring_n;
  logic ring_rst_core_n;
  logic cross_rst_n;

  // Input staging and sequencer
  logic          arr_ready_reg;
  logic          port_valid;
  logic [4:0]    port_row;
  logic [3:0]    port_class;
  logic          port_last;
  logic          port_valid_next;
  logic [4:0]    port_row_next;
  logic          port_last_next;
  logic          port_take;
  logic          row_enq;
  logic          marker_enq;
  logic          ready_block_next;
  logic          lanes_free;
  logic [3:0]    in_valid;
  logic [3:0]    in_marker;
  logic [19:0]   in_row;
  logic [7:0]    in_slot;
  logic [1023:0] in_sum;
  logic [3:0]    in_ready;
  logic          fold_req;
  logic [3:0]    fold_class;
  logic          fold_hold;
  logic [3:0]    fold_done;
  logic [3:0]    tile_written;
  logic          drain_start;
  logic          drain_end;
  logic [3:0]    drain_base;
  logic          row_dropped;
  logic [3:0]    tile_class;
  logic [3:0]    fold_base;
  logic          drain_active;
  logic          tile_ended;

  // Exponents and results
  logic          exp_ready_reg;
  logic          exp_wr_valid;
  logic [5:0]    exp_wr_index;
  logic [10:0]   exp_wr_value;
  logic          exp_full;
  logic          res_valid_reg;
  logic          res_pop;
  logic          out_valid;
  logic [127:0]  out_data;
  logic          out_ready;

  // Drain buses
  logic          drain_go;
  logic [G-1:0]  drain_resume;
  logic [3:0]    bank_valid;
  logic [4*G-1:0] bank_group;
  logic [7:0]    bank_slot;
  logic [256*L-1:0] bank_data;
  logic [100*L-1:0] bank_rem;

  // Register ring
  logic          ring_out_valid_reg;
  logic          cross_req;
  logic          cross_write;
  logic [7:0]    cross_addr;
  logic [31:0]   cross_wdata;
  logic          cross_ack;
  logic [1:0]    cross_status;
  logic [31:0]   cross_rdata;
  logic          access;
  logic [1:0]    access_status;
  logic [31:0]   access_rdata;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  accb_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_sync_n)
  );

  accb_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_sync_n)
  );

  accb_reset_sync u_core_rst_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_ring_n)
  );

  accb_reset_sync u_ring_rst_core_sync (
    .clk         (core_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_core_n)
  );

  // Either reset clears the core side of the crossing.
  assign cross_rst_n = core_rst_sync_n & ring_rst_core_n;

  // ---------------------------------------------------------------------------
  // Port handshakes
  // ---------------------------------------------------------------------------

  // The reset port masks every ready and valid, so no transfer completes on
  // an edge at which the reset of its domain is asserted.
  assign arr_ready      = arr_ready_reg & core_rst_n;
  assign exp_ready      = exp_ready_reg & core_rst_n;
  assign res_valid      = res_valid_reg & core_rst_n;
  assign ring_out_valid = ring_out_valid_reg & ring_rst_n;

  // ---------------------------------------------------------------------------
  // Input staging
  // ---------------------------------------------------------------------------

  accb_top_input u_input (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .arr_valid        (arr_valid),
    .arr_row          (arr_row),
    .arr_class        (arr_class),
    .arr_last         (arr_last),
    .arr_sum          (arr_sum),
    .arr_ready_reg    (arr_ready_reg),
    .port_valid       (port_valid),
    .port_row         (port_row),
    .port_class       (port_class),
    .port_last        (port_last),
    .port_valid_next  (port_valid_next),
    .port_row_next    (port_row_next),
    .port_last_next   (port_last_next),
    .port_take        (port_take),
    .row_enq          (row_enq),
    .marker_enq       (marker_enq),
    .ready_block_next (ready_block_next),
    .lanes_free       (lanes_free),
    .in_valid         (in_valid),
    .in_marker        (in_marker),
    .in_row           (in_row),
    .in_slot          (in_slot),
    .in_sum           (in_sum),
    .in_ready         (in_ready)
  );

  // ---------------------------------------------------------------------------
  // Tile sequencer
  // ---------------------------------------------------------------------------

  accb_top_sequencer u_sequencer (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .port_valid       (port_valid),
    .port_row         (port_row),
    .port_class       (port_class),
    .port_last        (port_last),
    .port_valid_next  (port_valid_next),
    .port_row_next    (port_row_next),
    .port_last_next   (port_last_next),
    .port_take        (port_take),
    .row_enq          (row_enq),
    .marker_enq       (marker_enq),
    .ready_block_next (ready_block_next),
    .lanes_free       (lanes_free),
    .fold_req         (fold_req),
    .fold_class       (fold_class),
    .fold_hold        (fold_hold),
    .fold_done        (fold_done),
    .tile_written     (tile_written),
    .drain_start      (drain_start),
    .drain_end        (drain_end),
    .drain_base       (drain_base),
    .exp_full         (exp_full),
    .res_pop          (res_pop),
    .row_dropped      (row_dropped),
    .tile_class       (tile_class),
    .fold_base        (fold_base),
    .drain_active     (drain_active),
    .tile_ended       (tile_ended)
  );

  // ---------------------------------------------------------------------------
  // Exponents
  // ---------------------------------------------------------------------------

  accb_top_exponent u_exponent (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .exp_valid     (exp_valid),
    .exp_index     (exp_index),
    .exp_value     (exp_value),
    .exp_ready_reg (exp_ready_reg),
    .exp_wr_valid  (exp_wr_valid),
    .exp_wr_index  (exp_wr_index),
    .exp_wr_value  (exp_wr_value),
    .drain_end     (drain_end),
    .exp_full      (exp_full)
  );

  // ---------------------------------------------------------------------------
  // Result buffer
  // ---------------------------------------------------------------------------

  accb_top_result u_result (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .res_valid_reg (res_valid_reg),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .res_pop       (res_pop)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  accb_ring_ctrl u_ring_ctrl (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .core_rst_n         (core_rst_ring_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_tag        (ring_in_tag),
    .ring_in_addr       (ring_in_addr),
    .ring_in_wdata      (ring_in_wdata),
    .ring_out_valid_reg (ring_out_valid_reg),
    .ring_out_tag       (ring_out_tag),
    .ring_out_status    (ring_out_status),
    .ring_out_rdata     (ring_out_rdata),
    .cross_req          (cross_req),
    .cross_write        (cross_write),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_status       (cross_status),
    .cross_rdata        (cross_rdata)
  );

  accb_ring_cross u_ring_cross (
    .core_clk      (core_clk),
    .rst_n         (cross_rst_n),
    .cross_req     (cross_req),
    .cross_ack     (cross_ack),
    .cross_status  (cross_status),
    .cross_rdata   (cross_rdata),
    .access        (access),
    .access_status (access_status),
    .access_rdata  (access_rdata)
  );

  accb_ring_regs u_ring_regs (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .access        (access),
    .access_write  (cross_write),
    .access_addr   (cross_addr),
    .access_wdata  (cross_wdata),
    .access_status (access_status),
    .access_rdata  (access_rdata),
    .tile_class    (tile_class),
    .fold_base     (fold_base),
    .fold_pending  (fold_req),
    .drain_active  (drain_active),
    .exp_full      (exp_full),
    .tile_ended    (tile_ended),
    .row_dropped   (row_dropped),
    .drain_end     (drain_end)
  );

  // ---------------------------------------------------------------------------
  // Bank partitions
  // ---------------------------------------------------------------------------

  accb_bank u_bank0 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_BASE + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_BASE + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .in_valid     (in_valid[0]),
    .in_marker    (in_marker[0]),
    .in_row       (in_row[4:0]),
    .in_slot      (in_slot[1:0]),
    .in_sum       (in_sum[255:0]),
    .in_ready     (in_ready[0]),
    .fold_req     (fold_req),
    .fold_class   (fold_class),
    .fold_hold    (fold_hold),
    .fold_done    (fold_done[0]),
    .tile_written (tile_written[0]),
    .drain_start  (drain_start),
    .drain_end    (drain_end),
    .drain_go     (drain_go),
    .drain_resume (drain_resume),
    .drain_valid  (bank_valid[0]),
    .drain_group  (bank_group[0 * G +: G]),
    .drain_slot   (bank_slot[1:0]),
    .drain_data   (bank_data[0 * 64 * L +: 64 * L]),
    .drain_rem    (bank_rem[0 * 25 * L +: 25 * L])
  );

  accb_bank u_bank1 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_BASE + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_BASE + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .in_valid     (in_valid[1]),
    .in_marker    (in_marker[1]),
    .in_row       (in_row[9:5]),
    .in_slot      (in_slot[3:2]),
    .in_sum       (in_sum[511:256]),
    .in_ready     (in_ready[1]),
    .fold_req     (fold_req),
    .fold_class   (fold_class),
    .fold_hold    (fold_hold),
    .fold_done    (fold_done[1]),
    .tile_written (tile_written[1]),
    .drain_start  (drain_start),
    .drain_end    (drain_end),
    .drain_go     (drain_go),
    .drain_resume (drain_resume),
    .drain_valid  (bank_valid[1]),
    .drain_group  (bank_group[1 * G +: G]),
    .drain_slot   (bank_slot[3:2]),
    .drain_data   (bank_data[1 * 64 * L +: 64 * L]),
    .drain_rem    (bank_rem[1 * 25 * L +: 25 * L])
  );

  accb_bank u_bank2 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_BASE + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_BASE + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .in_valid     (in_valid[2]),
    .in_marker    (in_marker[2]),
    .in_row       (in_row[14:10]),
    .in_slot      (in_slot[5:4]),
    .in_sum       (in_sum[767:512]),
    .in_ready     (in_ready[2]),
    .fold_req     (fold_req),
    .fold_class   (fold_class),
    .fold_hold    (fold_hold),
    .fold_done    (fold_done[2]),
    .tile_written (tile_written[2]),
    .drain_start  (drain_start),
    .drain_end    (drain_end),
    .drain_go     (drain_go),
    .drain_resume (drain_resume),
    .drain_valid  (bank_valid[2]),
    .drain_group  (bank_group[2 * G +: G]),
    .drain_slot   (bank_slot[5:4]),
    .drain_data   (bank_data[2 * 64 * L +: 64 * L]),
    .drain_rem    (bank_rem[2 * 25 * L +: 25 * L])
  );

  accb_bank u_bank3 (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[BANK_SCAN_BASE + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out     (scan_out[BANK_SCAN_BASE + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .in_valid     (in_valid[3]),
    .in_marker    (in_marker[3]),
    .in_row       (in_row[19:15]),
    .in_slot      (in_slot[7:6]),
    .in_sum       (in_sum[1023:768]),
    .in_ready     (in_ready[3]),
    .fold_req     (fold_req),
    .fold_class   (fold_class),
    .fold_hold    (fold_hold),
    .fold_done    (fold_done[3]),
    .tile_written (tile_written[3]),
    .drain_start  (drain_start),
    .drain_end    (drain_end),
    .drain_go     (drain_go),
    .drain_resume (drain_resume),
    .drain_valid  (bank_valid[3]),
    .drain_group  (bank_group[3 * G +: G]),
    .drain_slot   (bank_slot[7:6]),
    .drain_data   (bank_data[3 * 64 * L +: 64 * L]),
    .drain_rem    (bank_rem[3 * 25 * L +: 25 * L])
  );

  // ---------------------------------------------------------------------------
  // Drain partition
  // ---------------------------------------------------------------------------

  accb_drain u_drain (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[DRAIN_SCAN_BASE +: DRAIN_SCAN_CHAINS]),
    .scan_out     (scan_out[DRAIN_SCAN_BASE +: DRAIN_SCAN_CHAINS]),
    .exp_wr_valid (exp_wr_valid),
    .exp_wr_index (exp_wr_index),
    .exp_wr_value (exp_wr_value),
    .drain_start  (drain_start),
    .drain_base   (drain_base),
    .bank_valid   (bank_valid),
    .bank_group   (bank_group),
    .bank_slot    (bank_slot),
    .bank_data    (bank_data),
    .bank_rem     (bank_rem),
    .drain_go     (drain_go),
    .drain_resume (drain_resume),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains are stitched by the flow.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks wait for the first reset of their domain, because a register's
  // power-up value is not a fault and a gate-level run starts from random
  // states. These checks judge the reset itself, so they stay live while it
  // is asserted.
  logic core_reset_seen;
  logic ring_reset_seen;

  initial core_reset_seen = 1'b0;
  initial ring_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    core_reset_seen <= core_reset_seen | !core_rst_sync_n;
  end

  always @(posedge ring_clk) begin
    ring_reset_seen <= ring_reset_seen | !ring_rst_sync_n;
  end

  // The synchronized resets are held longer than the ports, so these also
  // cover the release cycles.
  a_arr_reset : assert property (
    @(posedge core_clk) disable iff (!core_reset_seen)
    !core_rst_sync_n |-> !(arr_valid && arr_ready)
  );

  a_exp_reset : assert property (
    @(posedge core_clk) disable iff (!core_reset_seen)
    !core_rst_sync_n |-> !(exp_valid && exp_ready)
  );

  a_res_reset : assert property (
    @(posedge core_clk) disable iff (!core_reset_seen)
    !core_rst_sync_n |-> !(res_valid && res_ready)
  );

  a_ring_reset : assert property (
    @(posedge ring_clk) disable iff (!ring_reset_seen)
    !ring_rst_sync_n |-> !ring_out_valid
  );
`endif

endmodule
