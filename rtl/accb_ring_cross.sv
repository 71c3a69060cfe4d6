// ============================================================================
// accb_ring_cross.sv : core side of the four-phase register crossing
// ============================================================================

module accb_ring_cross (
  input  logic        core_clk,
  input  logic        rst_n,

  // Ring side, qualified by the request and acknowledge levels
  input  logic        cross_req,
  output logic        cross_ack,
  output logic [1:0]  cross_status,
  output logic [31:0] cross_rdata,

  // Register file
  output logic        access,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_rdata
);

  logic request;
  logic done;

  accb_sync2 u_req_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (cross_req),
    .sync_out (request)
  );

  // ---------------------------------------------------------------------------
  // Access and acknowledge
  // ---------------------------------------------------------------------------

  // The response is loaded one edge before the acknowledge rises and is not
  // reset, so it stays stable for the ring side even through a core reset.
  assign access = request & ~done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done      <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      done      <= request;
      cross_ack <= request & done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      cross_status <= access_status;
      cross_rdata  <= access_rdata;
    end
  end

endmodule
