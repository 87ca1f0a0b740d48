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
  logic signed [17:0] group_next [4];
  logic signed [17:0] group_sum  [4];
  logic               group_valid;
  logic signed [18:0] half_sum   [2];
  logic signed [19:0] total_sum;

  // T6a partial sums
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign lane_error[lane] = lane_err[16*lane +: 16];
  end

  // Each group takes the lanes of two adjacent tile rows (row r holds lanes
  // r and 15-r), so that the wires into a partial sum stay within its rows.
  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_next[group] = 18'(lane_error[2*group])
                             + 18'(lane_error[2*group+1])
                             + 18'(lane_error[14-2*group])
                             + 18'(lane_error[15-2*group]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_sum[group] <= '0;
      end else begin
        group_sum[group] <= group_next[group];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= lane_valid;
    end
  end

  // T6b error sum
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_sum[half] = 19'(group_sum[2*half]) + 19'(group_sum[2*half+1]);
  end

  assign total_sum = 20'(half_sum[0]) + 20'(half_sum[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sum   <= '0;
      error_valid <= 1'b0;
    end else begin
      error_sum   <= total_sum;
      error_valid <= group_valid;
    end
  end

endmodule
