// ============================================================================
// cfr_tile_tb.sv : vector testbench of one lane tile
// ============================================================================

`timescale 1ps / 1ps

module cfr_tile_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int MaxLines      = 1 << 16;
  localparam int WatchdogLines = 1000;
  localparam int Lanes         = 16;

  // Lines from in_valid to each valid output (T1, T3 and T5)
  localparam int OutLatency    = 2;
  localparam int LinkLatency   = 4;
  localparam int ReduceLatency = 6;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic [3:0]  lane_id;
  logic        in_valid;
  logic [31:0] in_data;
  logic        out_valid;
  logic [31:0] out_data;
  logic [21:0] bc_phase;
  logic [21:0] bc_freq;
  logic        bc_freeze;
  logic        bc_dft_pol;
  logic        red_valid;
  logic [15:0] red_err;
  logic [23:0] red_z4;
  logic [11:0] red_power;
  logic        link_in_valid;
  logic [47:0] link_in;
  logic        link_out_valid;
  logic [47:0] link_out;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  cfr_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_id        (lane_id),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .bc_phase       (bc_phase),
    .bc_freq        (bc_freq),
    .bc_freeze      (bc_freeze),
    .bc_dft_pol     (bc_dft_pol),
    .red_valid      (red_valid),
    .red_err        (red_err),
    .red_z4         (red_z4),
    .red_power      (red_power),
    .link_in_valid  (link_in_valid),
    .link_in        (link_in),
    .link_out_valid (link_out_valid),
    .link_out       (link_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Vectors and run state
  // ==========================================================================

  logic [135:0] stimulus [MaxLines];
  logic [135:0] expected [MaxLines];
  logic [31:0]  length_word [1];

  string        test_name;
  int           lines;
  int           watchdog_lines;
  longint       period_ps;
  bit           failed;
  int           checked;
  int           rst_high_lines;
  int           lane_checked [Lanes];

  // ==========================================================================
  // Failure
  // ==========================================================================

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%s", message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic mismatch(input int line, input string field, input logic [63:0] want,
                          input logic [63:0] got);
    fail($sformatf("line %0d: %s expected %0h actual %0h", line, field, want, got));
  endtask

  // ==========================================================================
  // Vector files
  // ==========================================================================

  task automatic load_vectors();
    string base;

    base = {"tests/cases/tile_", test_name};
    length_word[0] = '0;
    $readmemh({base, ".len"}, length_word);
    lines = int'(length_word[0]);
    if (lines < 1 || lines > MaxLines) begin
      fail($sformatf("%s.len gives %0d lines, outside 1 to %0d", base, lines, MaxLines));
      return;
    end

    // The padding bits of the last line stay set if a file is short
    stimulus[lines - 1] = '1;
    expected[lines - 1] = '1;
    $readmemh({base, ".in"}, stimulus, 0, lines - 1);
    $readmemh({base, ".out"}, expected, 0, lines - 1);
    if (stimulus[lines - 1][135:133] != 3'b000)
      fail($sformatf("%s.in holds fewer than %0d lines", base, lines));
    if (expected[lines - 1] == '1)
      fail($sformatf("%s.out holds fewer than %0d lines", base, lines));
  endtask

  // ==========================================================================
  // Line application and checks
  // ==========================================================================

  task automatic apply(input int line);
    in_data       = stimulus[line][31:0];
    in_valid      = stimulus[line][32];
    bc_phase      = stimulus[line][54:33];
    bc_freq       = stimulus[line][76:55];
    bc_freeze     = stimulus[line][77];
    bc_dft_pol    = stimulus[line][78];
    link_in       = stimulus[line][126:79];
    link_in_valid = stimulus[line][127];
    lane_id       = stimulus[line][131:128];
    rst_n         = stimulus[line][132];
  endtask

  task automatic compare(input int line);
    logic [135:0] want;

    want = expected[line];
    if (!want[135])
      return;

    checked++;
    if (line > 0)
      lane_checked[stimulus[line - 1][131:128]]++;
    if (out_data !== want[31:0])
      mismatch(line, "out_data", 64'(want[31:0]), 64'(out_data));
    if (out_valid !== want[32])
      mismatch(line, "out_valid", 64'(want[32]), 64'(out_valid));
    if (link_out !== want[80:33])
      mismatch(line, "link_out", 64'(want[80:33]), 64'(link_out));
    if (link_out_valid !== want[81])
      mismatch(line, "link_out_valid", 64'(want[81]), 64'(link_out_valid));
    if (red_err !== want[97:82])
      mismatch(line, "red_err", 64'(want[97:82]), 64'(red_err));
    if (red_valid !== want[98])
      mismatch(line, "red_valid", 64'(want[98]), 64'(red_valid));
    if (red_power !== want[110:99])
      mismatch(line, "red_power", 64'(want[110:99]), 64'(red_power));
    if (red_z4 !== want[134:111])
      mismatch(line, "red_z4", 64'(want[134:111]), 64'(red_z4));
  endtask

  // Each valid output follows the applied in_valid through its stages
  task automatic check_valid(input int line, input string field, input logic actual,
                             input int latency);
    if (expected[line][135] && rst_high_lines >= latency && line >= latency
        && actual !== stimulus[line - latency][32])
      fail($sformatf("line %0d: %s is %0b but in_valid of line %0d was %0b", line, field, actual,
                     line - latency, stimulus[line - latency][32]));
  endtask

  task automatic check_lane_coverage();
    int missing;

    missing = 0;
    for (int lane = 0; lane < Lanes; lane++)
      if (lane_checked[lane] == 0)
        missing++;
    $display("lane_id values checked: %0d of %0d", Lanes - missing, Lanes);
    if (missing != 0 && (test_name == "lanes" || test_name == "extremes"))
      fail($sformatf("run %s checks no line for %0d lane_id values", test_name, missing));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    failed = 1'b0;
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checked = 0;
    rst_high_lines = 0;
    lines = 0;
    for (int lane = 0; lane < Lanes; lane++)
      lane_checked[lane] = 0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
    end
    begin
      real period_ns;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.0;
      period_ps = longint'(period_ns * 1000.0);
    end
    if (!failed && period_ps < 2)
      fail($sformatf("clock period of %0d ps is too short", period_ps));

    if (!failed)
      load_vectors();
    apply(0);
    watchdog_lines = lines + WatchdogLines;

    // Clock and watchdog
    fork
      begin : core_clock
        for (int cycle = 1; ; cycle++) begin
          #(longint'(cycle) * period_ps - $time);
          clk = 1'b1;
          #(longint'(cycle) * period_ps + period_ps / 2 - $time);
          clk = 1'b0;
        end
      end
      begin : watchdog
        #(longint'(watchdog_lines) * period_ps - $time);
        fail($sformatf("watchdog: run %s passed its %0d lines by %0d cycles", test_name, lines,
                       WatchdogLines));
      end
    join_none

    // Outputs of line n are judged just before its inputs are applied. The
    // loop stays outside any if, because Verilator 5.046 loses the counts made
    // in a timed loop nested in an if.
    for (int line = 0; line < lines && !failed; line++) begin
      #(longint'(line) * period_ps + period_ps / 2 - $time);
      compare(line);
      check_valid(line, "out_valid", out_valid, OutLatency);
      check_valid(line, "link_out_valid", link_out_valid, LinkLatency);
      check_valid(line, "red_valid", red_valid, ReduceLatency);
      apply(line);
      rst_high_lines = stimulus[line][132] ? rst_high_lines + 1 : 0;
    end

    if (!failed && checked == 0)
      fail($sformatf("run %s checks no line", test_name));
    if (!failed)
      check_lane_coverage();
    if (!failed) begin
      $display("run %s: %0d lines, %0d checked, period %0d ps, end at %0d ps", test_name, lines,
               checked, period_ps, $time);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
