// ============================================================================
// cfr_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module cfr_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= rst_n_pin;
    second_stage <= first_stage;
  end

  // Test bypass, so that scan controls the reset from the pin
  assign rst_n_sync = scan_mode ? rst_n_pin : second_stage;

endmodule
