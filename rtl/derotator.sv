// ============================================================================
// derotator.sv : complex derotation of one polarization
// ============================================================================

module derotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       symbol,
  input  logic signed [8:0] cosine,
  input  logic signed [8:0] sine,
  output logic [15:0]       derotated
);

  logic signed [7:0] in_i;
  logic signed [7:0] in_q;

  assign in_i = symbol[7:0];
  assign in_q = symbol[15:8];

  // Products and sums
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  assign sum_i = 17'(in_i * cosine) + 17'(in_q * sine);
  assign sum_q = 17'(in_q * cosine) - 17'(in_i * sine);

  // Rounding
  logic [7:0] out_i;
  logic [7:0] out_q;

  cfr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (8),
    .OUT_WIDTH (8),
    .SIGNED    (1'b1)
  ) u_round_i (
    .value  (sum_i),
    .result (out_i)
  );

  cfr_round_sat #(
    .IN_WIDTH  (17),
    .SHIFT     (8),
    .OUT_WIDTH (8),
    .SIGNED    (1'b1)
  ) u_round_q (
    .value  (sum_q),
    .result (out_q)
  );

  // T1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derotated <= '0;
    end else begin
      derotated <= {out_q, out_i};
    end
  end

endmodule
