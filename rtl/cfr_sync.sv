// ============================================================================
// cfr_sync.sv : two-flop synchronizer for one bit
// ============================================================================

module cfr_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // No reset, so the chain has nothing but the two flops. Both resets last at
  // least four reg_clk periods, which flushes it.
  always_ff @(posedge clk) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
