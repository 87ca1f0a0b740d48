// ============================================================================
// lane_power.sv : power of one dual-polarization sample
// ============================================================================

module lane_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample,
  output logic [11:0] power
);

  // Squares
  logic signed [7:0] component [4];
  logic [14:0]       square [4];

  for (genvar index = 0; index < 4; index++) begin : g_square
    assign component[index] = sample[8*index +: 8];
    assign square[index]    = 15'(component[index] * component[index]);
  end

  // Sum and rounding
  logic [16:0] sum;
  logic [11:0] power_next;

  assign sum = 17'(square[0]) + 17'(square[1]) + 17'(square[2]) + 17'(square[3]);

  cfr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (5),
    .OUT_WIDTH (12),
    .SIGNED    (1'b0)
  ) u_round (
    .value  (sum),
    .result (power_next)
  );

  // T1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= power_next;
    end
  end

endmodule
