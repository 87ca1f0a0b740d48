// ============================================================================
// eq_bank.sv : equalizer input registers E0 and E1
// ============================================================================

module eq_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eq_valid,
  input  logic [511:0] eq_data,
  output logic         e0_valid,
  output logic         e1_valid,
  output logic [511:0] e1_data
);

  logic [511:0] e0_data;

  // E0 beside the west pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_data  <= '0;
    end else begin
      e0_valid <= eq_valid;
      e0_data  <= eq_data;
    end
  end

  // E1 at the west edge of the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_data  <= '0;
    end else begin
      e1_valid <= e0_valid;
      e1_data  <= e0_data;
    end
  end

endmodule
