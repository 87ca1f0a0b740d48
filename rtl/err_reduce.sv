// ============================================================================
// err_reduce.sv : T6 sum of the sixteen lane errors
// ============================================================================

module err_reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] lane_err,
  input  logic         lane_valid,
  output logic [19:0]  error_sum,
  output logic         error_valid
);

  logic signed [15:0] lane_error [16];
  logic signed [16:0] pair_sum   [8];
  logic signed [17:0] quad_sum   [4];
  logic signed [18:0] octet_sum  [2];
  logic signed [19:0] total_sum;

  // Balanced adder tree
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign lane_error[lane] = lane_err[16*lane +: 16];
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    assign pair_sum[pair] = 17'(lane_error[2*pair]) + 17'(lane_error[2*pair+1]);
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    assign quad_sum[quad] = 18'(pair_sum[2*quad]) + 18'(pair_sum[2*quad+1]);
  end

  for (genvar octet = 0; octet < 2; octet++) begin : g_octet
    assign octet_sum[octet] = 19'(quad_sum[2*octet]) + 19'(quad_sum[2*octet+1]);
  end

  assign total_sum = 20'(octet_sum[0]) + 20'(octet_sum[1]);

  // T6 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sum   <= '0;
      error_valid <= 1'b0;
    end else begin
      error_sum   <= total_sum;
      error_valid <= lane_valid;
    end
  end

endmodule
