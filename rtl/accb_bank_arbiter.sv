// ============================================================================
// accb_bank_arbiter.sv : read port grant and input ready
// ============================================================================

module accb_bank_arbiter (
  input  logic core_clk,
  input  logic reset_n,

  // Requesters
  input  logic in_valid,
  input  logic drain_request,
  input  logic merge_request,

  // Input handshake and S1 state
  output logic in_ready,
  output logic load_s1,
  output logic load_skid,
  output logic s1_from_skid,
  output logic gate_s1,
  output logic gate_skid,

  // Grants, at most one per cycle
  output logic grant_drain,
  output logic grant_s1,
  output logic grant_merge
);

  logic s1_valid;
  logic skid_valid;
  logic transfer;
  logic s1_free;
  logic s1_valid_next;
  logic skid_valid_next;

  // ==========================================================================
  // Grant: drain read, then S1, then merge
  // ==========================================================================

  assign grant_drain = drain_request;
  assign grant_s1    = s1_valid && !drain_request;
  assign grant_merge = merge_request && !drain_request && !s1_valid;

  // ==========================================================================
  // S1 and skid occupancy
  // ==========================================================================

  assign transfer     = in_valid && in_ready;
  assign s1_free      = !s1_valid || grant_s1;
  assign s1_from_skid = skid_valid;
  assign load_s1      = s1_free && (skid_valid || transfer);
  assign load_skid    = !s1_free && transfer;

  // The data registers' clock gates open on free space alone, without
  // in_valid, because a port-to-gate path leaves too little of the input
  // budget once the gate is clocked ahead of its registers. A load without
  // a transfer is never marked valid.
  assign gate_s1      = s1_free;
  assign gate_skid    = !s1_free && !skid_valid;

  assign s1_valid_next   = s1_free ? (skid_valid || transfer) : 1'b1;
  assign skid_valid_next = s1_free ? 1'b0 : (skid_valid || transfer);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s1_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      s1_valid   <= s1_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // ==========================================================================
  // Ready path
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !skid_valid_next;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks wait for the first reset, because a register's power-up value
  // is not a fault and a gate-level run starts from random states.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= reset_seen | !reset_n;
  end

  always @(posedge core_clk) begin
    if (reset_seen && reset_n) begin
      one_requester: assert ((32'(grant_drain) + 32'(grant_s1) + 32'(grant_merge)) <= 1);
      skid_free_on_transfer: assert (!(transfer && skid_valid));
    end
    if (reset_seen && reset_n && $past(reset_n)) begin
      s1_wait_one_cycle: assert (!$past(s1_valid && !grant_s1) || grant_s1);
    end
  end
`endif

endmodule
