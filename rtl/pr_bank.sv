// ============================================================================
// pr_bank.sv : derotated symbol output registers
// ============================================================================

module pr_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_valid,
  input  logic [511:0] tile_data,
  output logic         pr_valid,
  output logic [511:0] pr_data
);

  // PR beside the east pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
      pr_data  <= '0;
    end else begin
      pr_valid <= tile_valid;
      pr_data  <= tile_data;
    end
  end

endmodule
