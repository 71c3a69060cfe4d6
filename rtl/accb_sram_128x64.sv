// ============================================================================
// accb_sram_128x64.sv : 128 x 64 two-port register file wrapper
// ============================================================================

module accb_sram_128x64 (
  input  logic        clk,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  // Both ports run on the core clock, and every write is a full word.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
