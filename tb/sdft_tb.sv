// ============================================================================
// sdft_tb.sv : sliding DFT of 12 bins under a listed stream of samples
// ============================================================================
// The bench keeps the window of the specification (section 4.3) itself: the
// last 256 decimated samples, with dold taken from 256 samples back once the
// window is full, and zero before. One sample enters every second cycle. After
// every block of Block samples the stream pauses until the peak stage has
// registered the last one, and the bench prints the peak index and the
// magnitude of every bin.

`timescale 1ns / 1ps

module sdft_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int Bins      = 12;
  localparam int MaxWords  = 1 << 20;
  localparam int Block     = 1000;
  localparam int DrainIdle = 6;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [31:0] sample = '0;
  logic [31:0] old_sample = '0;
  logic        window_full = 1'b0;
  logic        peak_valid;
  logic [3:0]  peak_bin;

  sdft #(
    .DFT_BINS (Bins)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sample_valid (sample_valid),
    .sample       (sample),
    .old_sample   (old_sample),
    .window_full  (window_full),
    .clear        (1'b0),
    .peak_valid   (peak_valid),
    .peak_bin     (peak_bin)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Stimulus and trace
  // ==========================================================================
  // Each stimulus word is one decimated sample, Q in bits 31:16 and I in bits
  // 15:0. A trace line gives the number of samples in, the peak index as a
  // signed number and the magnitudes of bins 0 to 11.

  logic [31:0] stimulus [MaxWords];
  logic [31:0] window [256];
  string       file_name;
  int          count;
  int          fill;
  int          address;
  string       line;

  task automatic trace(input int samples);
    line = $sformatf("TRACE %0d %0d", samples, $signed(peak_bin));
    for (int b = 0; b < Bins; b++)
      line = {line, $sformatf(" %0d", dut.magnitude[b])};
    $display("%s", line);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", file_name) || !$value$plusargs("count=%d", count)) begin
      $display("BENCH FAIL no +stimulus file or +count");
      $finish;
    end
    if (count < 1 || count > MaxWords) begin
      $display("BENCH FAIL count %0d outside 1 to %0d", count, MaxWords);
      $finish;
    end
    stimulus[count - 1] = 32'hxxxxxxxx;
    $readmemh(file_name, stimulus, 0, count - 1);
    if ($isunknown(stimulus[count - 1])) begin
      $display("BENCH FAIL %s holds fewer than %0d words", file_name, count);
      $finish;
    end

    fill = 0;
    address = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int n = 0; n < count; n++) begin
      sample       = stimulus[n];
      old_sample   = fill == 256 ? window[address] : 32'd0;
      window[address] = stimulus[n];
      address      = (address + 1) % 256;
      fill         = fill < 256 ? fill + 1 : 256;
      window_full  = fill == 256;
      sample_valid = 1'b1;
      @(negedge clk);
      sample_valid = 1'b0;
      @(negedge clk);
      if ((n + 1) % Block == 0 || n + 1 == count) begin
        repeat (DrainIdle) @(negedge clk);
        trace(n + 1);
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
