// ============================================================================
// loop_filter_tb.sv : integrator of loop_filter under listed inputs
// ============================================================================

`timescale 1ns / 1ps

module loop_filter_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int Cycles = 100000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] error_sum = '0;
  logic        error_valid = 1'b0;
  logic        freq_write = 1'b0;
  logic [21:0] freq_wdata = '0;
  logic        gear_write = 1'b0;
  logic [2:0]  gear_wdata = '0;
  logic [31:0] gear_ki = '0;
  logic [21:0] integrator;
  logic [21:0] proportional;
  logic [2:0]  gear;

  loop_filter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .error_sum    (error_sum),
    .error_valid  (error_valid),
    .freeze       (1'b0),
    .hold         (1'b0),
    .restore      (1'b0),
    .restore_freq (22'd0),
    .restore_gear (3'd0),
    .dft_load     (1'b0),
    .peak_bin     (4'd0),
    .freq_write   (freq_write),
    .freq_wdata   (freq_wdata),
    .gear_write   (gear_write),
    .gear_wdata   (gear_wdata),
    .gear_dwell   (16'd0),
    .gear_kp      (32'h77665544),
    .gear_ki      (gear_ki),
    .integrator   (integrator),
    .proportional (proportional),
    .gear         (gear)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Stimulus and trace
  // ==========================================================================
  // Each stimulus word holds, from bit 0: error_sum (20), error_valid,
  // freq_write, freq_wdata (22), gear_write, gear_wdata (3), gear_ki (32).
  // Each trace line gives the integrator and the gear before the word's edge.

  logic [79:0] stimulus [Cycles];
  string       file_name;

  initial begin
    if (!$value$plusargs("stimulus=%s", file_name)) begin
      $display("BENCH FAIL no +stimulus file");
      $finish;
    end
    $readmemh(file_name, stimulus);

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int line = 0; line < Cycles; line++) begin
      $display("TRACE %0d %0d", dut.integrator_value, gear);
      {gear_ki, gear_wdata, gear_write, freq_wdata, freq_write, error_valid, error_sum} = stimulus[line];
      @(negedge clk);
    end
    $display("TRACE %0d %0d", dut.integrator_value, gear);
    $display("BENCH PASS");
    $finish;
  end

endmodule
