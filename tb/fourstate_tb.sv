// ============================================================================
// fourstate_tb.sv : unknown control outputs after reset, Icarus
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF  = 0.4444;
  localparam real RING_HALF  = 5.0;
  localparam real RESET_NS   = 30.0;
  localparam int  ROWS       = 32;
  localparam int  RESULTS    = 512;
  localparam real TIMEOUT_NS = 5000.0;

  // Written back from Yosys, the RTL carries no package, so the chain count
  // of accb_pkg (12 top, 4 x 29 bank, 18 drain) is repeated here.
  localparam int  SCAN_CHAINS = 146;

  logic           core_clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           core_rst_n;
  logic           ring_rst_n;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic           arr_valid;
  logic [4:0]     arr_row;
  logic [3:0]     arr_class;
  logic           arr_last;
  logic [1023:0]  arr_sum;
  logic           arr_ready;
  logic           exp_valid;
  logic [5:0]     exp_index;
  logic [10:0]    exp_value;
  logic           exp_ready;
  logic           res_valid;
  logic [127:0]   res_data;
  logic           res_ready = 1'b1;
  logic           ring_in_valid;
  logic           ring_in_write;
  logic [3:0]     ring_in_tag;
  logic [7:0]     ring_in_addr;
  logic [31:0]    ring_in_wdata;
  logic           ring_out_valid;
  logic [3:0]     ring_out_tag;
  logic [1:0]     ring_out_status;
  logic [31:0]    ring_out_rdata;

  accb_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .arr_valid       (arr_valid),
    .arr_row         (arr_row),
    .arr_class       (arr_class),
    .arr_last        (arr_last),
    .arr_sum         (arr_sum),
    .arr_ready       (arr_ready),
    .exp_valid       (exp_valid),
    .exp_index       (exp_index),
    .exp_value       (exp_value),
    .exp_ready       (exp_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_tag     (ring_in_tag),
    .ring_in_addr    (ring_in_addr),
    .ring_in_wdata   (ring_in_wdata),
    .ring_out_valid  (ring_out_valid),
    .ring_out_tag    (ring_out_tag),
    .ring_out_status (ring_out_status),
    .ring_out_rdata  (ring_out_rdata)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Unknown checks
  // ---------------------------------------------------------------------------

  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_cycles  = 0;
  int ring_cycles  = 0;
  int unknowns     = 0;

  task automatic report_unknown(string name);
    unknowns++;
    if (unknowns <= 20) begin
      $display("FAIL %0.3f ns: %0s is unknown", $realtime, name);
    end
  endtask

  // Checked from the first edge after each reset port is released, a
  // stricter window than the synchronizers alone would need.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_checked <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      ring_checked <= 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown(arr_ready)) report_unknown("arr_ready");
      if ($isunknown(exp_ready)) report_unknown("exp_ready");
      if ($isunknown(res_valid)) report_unknown("res_valid");
      if (res_valid === 1'b1 && $isunknown(res_data)) report_unknown("res_data");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid))  report_unknown("ring_out_valid");
      if ($isunknown(ring_out_tag))    report_unknown("ring_out_tag");
      if ($isunknown(ring_out_status)) report_unknown("ring_out_status");
      if ($isunknown(ring_out_rdata))  report_unknown("ring_out_rdata");
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic counts
  // ---------------------------------------------------------------------------

  int rows_taken    = 0;
  int results_taken = 0;

  always @(posedge core_clk) begin
    if (arr_valid === 1'b1 && arr_ready === 1'b1) rows_taken++;
    if (res_valid === 1'b1 && res_ready === 1'b1) results_taken++;
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  // Payloads are left unknown while their valid is low, so that nothing
  // reaches a control output from a field that the design must not read.
  task automatic send_row(int row, bit last);
    @(negedge core_clk);
    arr_valid = 1'b1;
    arr_row   = 5'(row);
    arr_class = 4'd0;
    arr_last  = last;
    for (int column = 0; column < 32; column++) begin
      arr_sum[32 * column +: 32] = 32'($urandom_range(0, 255)) * 32'(row + 1);
    end
    @(posedge core_clk);
    while (arr_ready !== 1'b1) @(posedge core_clk);
    @(negedge core_clk);
    arr_valid = 1'b0;
    arr_row   = 'x;
    arr_class = 'x;
    arr_last  = 1'bx;
    arr_sum   = 'x;
  endtask

  task automatic send_exponent(int index);
    @(negedge core_clk);
    exp_valid = 1'b1;
    exp_index = 6'(index);
    exp_value = 11'd1023;
    @(posedge core_clk);
    while (exp_ready !== 1'b1) @(posedge core_clk);
    @(negedge core_clk);
    exp_valid = 1'b0;
    exp_index = 'x;
    exp_value = 'x;
  endtask

  // One request, repeated while the core side answers BUSY
  task automatic ring_read(logic [7:0] address, logic [3:0] tag, output logic [1:0] status,
                           output logic [31:0] data);
    status = 2'd1;
    for (int attempt = 0; attempt < 20 && status == 2'd1; attempt++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_write = 1'b0;
      ring_in_tag   = tag;
      ring_in_addr  = address;
      ring_in_wdata = 32'd0;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_write = 1'bx;
      ring_in_tag   = 'x;
      ring_in_addr  = 'x;
      ring_in_wdata = 'x;
      while (!(ring_out_valid === 1'b1 && ring_out_tag === tag)) @(negedge ring_clk);
      status = ring_out_status;
      data   = ring_out_rdata;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [1:0]  status;
  logic [31:0] data;
  int          failures = 0;

  initial begin
    {arr_valid, exp_valid, ring_in_valid} = '0;

    // Both resets together, at their minimum length, from an unknown start
    #2.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // One tile of class 0, its exponents and its drain, beside a ring read
    fork
      begin
        for (int row = 0; row < ROWS; row++) begin
          send_row(row, row == ROWS - 1);
        end
      end
      begin
        for (int index = 0; index < 64; index++) begin
          send_exponent(index);
        end
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_read(8'h00, 4'd5, status, data);
        if (status !== 2'd0 || data !== 32'hACCB_0001) begin
          failures++;
          $display("FAIL ID read gave status %b, data %h", status, data);
        end
      end
    join

    while (results_taken < RESULTS) @(posedge core_clk);
    ring_read(8'h03, 4'd9, status, data);
    if (status !== 2'd0 || data !== 32'd1) begin
      failures++;
      $display("FAIL TILES read gave status %b, data %h", status, data);
    end
    repeat (4) @(posedge ring_clk);

    $display("checked %0d core cycles and %0d ring cycles: %0d rows, %0d result transfers, 2 ring reads",
             core_cycles, ring_cycles, rows_taken, results_taken);
    if (unknowns == 0 && failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown outputs, %0d other failures", unknowns, failures);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("checked %0d core cycles and %0d ring cycles: %0d rows, %0d result transfers",
             core_cycles, ring_cycles, rows_taken, results_taken);
    $display("FOURSTATE FAIL: time-out at %0.3f ns, %0d unknown outputs", $realtime, unknowns);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Kit clock gate
// ----------------------------------------------------------------------------

// The RTL instantiates the kit cell, whose own model Icarus can't read. The
// latch opens while the clock is low, so a changing enable can't cut a high
// phase short.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
