// ============================================================================
// accb_ring_regs.sv : ring-visible register file in the core domain
// ============================================================================

module accb_ring_regs
  import accb_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // Access from the crossing
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [1:0]  access_status,
  output logic [31:0] access_rdata,

  // Tile sequencer and exponents
  input  logic [3:0]  tile_class,
  input  logic [3:0]  fold_base,
  input  logic        fold_pending,
  input  logic        drain_active,
  input  logic        exp_full,
  input  logic        tile_ended,
  input  logic        row_dropped,
  input  logic        drain_end
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_PROTO_ERRORS = 8'h02;
  localparam logic [7:0] ADDR_TILES        = 8'h03;
  localparam logic [7:0] ADDR_SCRATCH      = 8'h04;

  logic [15:0] proto_errors;
  logic [15:0] tiles;
  logic [31:0] scratch;
  logic        write_errors;
  logic        write_scratch;
  logic        known;
  logic [31:0] read_data;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  assign write_errors  = access & access_write & (access_addr == ADDR_PROTO_ERRORS);
  assign write_scratch = access & access_write & (access_addr == ADDR_SCRATCH);

  // A clearing write wins over a drop counted on the same edge.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      proto_errors <= 16'd0;
    end else if (write_errors) begin
      proto_errors <= 16'd0;
    end else if (row_dropped && proto_errors != 16'hFFFF) begin
      proto_errors <= proto_errors + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tiles <= 16'd0;
    end else if (drain_end) begin
      tiles <= tiles + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (write_scratch) begin
      scratch <= access_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read and response
  // ---------------------------------------------------------------------------

  always_comb begin
    known     = 1'b1;
    read_data = 32'd0;
    case (access_addr)
      ADDR_ID:           read_data = BLOCK_ID;
      ADDR_STATUS:       read_data = {20'd0, tile_ended, exp_full, drain_active, fold_pending, fold_base, tile_class};
      ADDR_PROTO_ERRORS: read_data = {16'd0, proto_errors};
      ADDR_TILES:        read_data = {16'd0, tiles};
      ADDR_SCRATCH:      read_data = scratch;
      default:           known     = 1'b0;
    endcase
  end

  assign access_status = known ? RING_OK : RING_BAD_ADDR;
  assign access_rdata  = (known && !access_write) ? read_data : 32'd0;

endmodule
