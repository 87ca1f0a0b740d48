// ============================================================================
// cfr_top_tb.sv : vector testbench of the recovery unit top level
// ============================================================================

`timescale 1ps / 1ps

module cfr_top_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int MaxLines       = 1 << 16;
  localparam int WatchdogLines  = 1000;
  localparam int Lanes          = 16;
  localparam int RegClockLines  = 20;
  localparam int LatencyLimit   = 22;
  localparam int StepQuietLines = 30;

  // Lines from an eq line to pr_data. E0 captures the inputs of line M at
  // edge M+1 and T0 at M+3. The phasor registered at edge e derotates the
  // sample in T0 at e, which reaches pr_data at e+2 through T1 and PR.
  localparam int InputLines     = 3;
  localparam int DerotatorLines = 2;
  localparam int DataLatency    = InputLines + DerotatorLines;

  // The specification's latencies: the data path from E0 to PR, and the
  // loop from T0 to the phasor register of every lane
  localparam int DataPathCycles = 4;
  localparam int LoopLatency    = 11;

  // A sample reaches pr_valid unharmed only if no core reset acted on the
  // two synchronizer flops or the five pipeline registers behind it.
  localparam int CoreQuietLines = 7;

  // reg_rst_n clears reg_ack regardless of reg_req, so the handshake order is
  // judged only once the port has been out of reset for four reg_clk periods.
  localparam int RegQuietLines  = 4 * RegClockLines;

  // Shortest reset of the interface specification, ahead of each latency pass
  localparam int MinResetLines  = 4 * RegClockLines;

  // Loop timing seen from the ports. The group applied on eq line M is
  // derotated with the frequency that fb_freq shows on line M+2, and the
  // error of that group reaches fb_freq on line M+13.
  localparam int FreqLeadLines    = 2;
  localparam int ErrorToFreqLines = 13;
  localparam int PeriodicMinimum  = 40;
  localparam int AddressFreq      = 8'h06;

  // Angle error of one phasor in degrees: half a table step, and the largest
  // error of the rounded quarter-wave table entries
  localparam real TableHalfStep   = 180.0 / 1024.0;
  localparam real TableRounding   = 0.141;
  localparam real Pi              = 3.14159265358979;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         eq_valid;
  logic [511:0] eq_data;
  logic         fb_valid;
  logic [21:0]  fb_freq;
  logic         pr_valid;
  logic [511:0] pr_data;
  logic         fr_burst;
  logic [7:0]   fr_source;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [43:0]  scan_in;
  logic [43:0]  scan_out;

  cfr_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .eq_valid  (eq_valid),
    .eq_data   (eq_data),
    .fb_valid  (fb_valid),
    .fb_freq   (fb_freq),
    .pr_valid  (pr_valid),
    .pr_data   (pr_data),
    .fr_burst  (fr_burst),
    .fr_source (fr_source),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Vectors and run state
  // ==========================================================================

  logic [567:0] stimulus [MaxLines];
  logic [575:0] expected [MaxLines];
  logic [31:0]  length_word [1];

  bit           core_quiet [MaxLines];
  bit           pr_valid_seen [MaxLines];
  bit           pr_data_changed [MaxLines];
  logic [511:0] pr_data_seen [MaxLines];
  logic [21:0]  fb_freq_seen [MaxLines];

  string        test_name;
  int           lines;
  int           segment_end;
  int           latency_first;
  int           watchdog_lines;
  longint       period_ps;
  bit           failed;
  int           clk_checked;
  int           reg_checked;
  int           rst_high_lines;
  int           reg_rst_high_lines;
  logic         last_reg_ack;
  logic [511:0] last_pr_data;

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

  task automatic load_case(input string name, input int first, output int count);
    string base;

    base = {"tests/cases/top_", name};
    length_word[0] = '0;
    $readmemh({base, ".len"}, length_word);
    count = int'(length_word[0]);
    if (count < 1 || first + count > MaxLines) begin
      fail($sformatf("%s.len gives %0d lines, outside 1 to %0d", base, count, MaxLines - first));
      return;
    end

    // The padding bits of the last line stay set if a file is short
    stimulus[first + count - 1] = '1;
    expected[first + count - 1] = '1;
    $readmemh({base, ".in"}, stimulus, first, first + count - 1);
    $readmemh({base, ".out"}, expected, first, first + count - 1);
    if (stimulus[first + count - 1][567:566] != 2'b00)
      fail($sformatf("%s.in holds fewer than %0d lines", base, count));
    if (expected[first + count - 1][575:574] != 2'b00
        || expected[first + count - 1][571:569] != 3'b000)
      fail($sformatf("%s.out holds fewer than %0d lines", base, count));
  endtask

  // The workload run goes on with the latency probes from a reg_clk period
  // boundary. The lines between repeat the probes' first line, in reset.
  task automatic load_vectors();
    int count;

    load_case(test_name, 0, count);
    lines = count;
    segment_end = count;
    latency_first = count;
    if (failed || test_name != "workload")
      return;
    latency_first = (lines + RegClockLines - 1) / RegClockLines * RegClockLines;
    load_case("latency", latency_first, count);
    for (int line = lines; line < latency_first; line++) begin
      stimulus[line] = stimulus[latency_first];
      expected[line] = '0;
    end
    lines = latency_first + count;
  endtask

  // ==========================================================================
  // Line application and checks
  // ==========================================================================

  task automatic apply(input int line);
    eq_data   = stimulus[line][511:0];
    eq_valid  = stimulus[line][512];
    reg_wdata = stimulus[line][544:513];
    reg_addr  = stimulus[line][552:545];
    reg_we    = stimulus[line][553];
    reg_req   = stimulus[line][554];
    fr_source = stimulus[line][562:555];
    fr_burst  = stimulus[line][563];
    reg_rst_n = stimulus[line][564];
    rst_n     = stimulus[line][565];
  endtask

  task automatic compare(input int line);
    logic [575:0] want;

    want = expected[line];

    // clk outputs
    if (want[572]) begin
      clk_checked++;
      for (int lane = 0; lane < Lanes; lane++)
        if (pr_data[32*lane +: 32] !== want[32*lane +: 32])
          mismatch(line, $sformatf("pr_data lane %0d", lane), 64'(want[32*lane +: 32]),
                   64'(pr_data[32*lane +: 32]));
      if (pr_valid !== want[512])
        mismatch(line, "pr_valid", 64'(want[512]), 64'(pr_valid));
      if (fb_freq !== want[534:513])
        mismatch(line, "fb_freq", 64'(want[534:513]), 64'(fb_freq));
      if (fb_valid !== want[535])
        mismatch(line, "fb_valid", 64'(want[535]), 64'(fb_valid));
    end

    // reg_clk outputs
    if (want[573]) begin
      reg_checked++;
      if (reg_rdata !== want[567:536])
        mismatch(line, "reg_rdata", 64'(want[567:536]), 64'(reg_rdata));
      if (reg_ack !== want[568])
        mismatch(line, "reg_ack", 64'(want[568]), 64'(reg_ack));
    end
  endtask

  task automatic check_protocol(input int line);
    bit reg_watched;

    // pr_valid follows the applied eq_valid
    core_quiet[line] = rst_high_lines >= CoreQuietLines;
    if (core_quiet[line] && expected[line][572] && line >= DataLatency
        && pr_valid !== stimulus[line - DataLatency][512])
      fail($sformatf("line %0d: pr_valid is %0b but eq_valid of line %0d was %0b", line,
                     pr_valid, line - DataLatency, stimulus[line - DataLatency][512]));

    // Handshake order
    reg_watched = line > 0 && expected[line][573] && expected[line - 1][573];
    if (reg_watched && !last_reg_ack && reg_ack === 1'b1 && !stimulus[line - 1][554])
      fail($sformatf("line %0d: reg_ack rose while reg_req was low", line));
    if (reg_watched && last_reg_ack && reg_ack === 1'b0 && stimulus[line - 1][554]
        && reg_rst_high_lines >= RegQuietLines)
      fail($sformatf("line %0d: reg_ack fell while reg_req was high", line));
    last_reg_ack = reg_ack;

    // Records for the figures and the loop checks
    pr_valid_seen[line] = pr_valid;
    pr_data_seen[line] = pr_data;
    fb_freq_seen[line] = fb_freq;
    pr_data_changed[line] = line > 0 && pr_data !== last_pr_data;
    last_pr_data = pr_data;
  endtask

  task automatic count_reset_lines(input int line);
    rst_high_lines = stimulus[line][565] ? rst_high_lines + 1 : 0;
    reg_rst_high_lines = stimulus[line][564] ? reg_rst_high_lines + 1 : 0;
  endtask

  // ==========================================================================
  // Throughput
  // ==========================================================================

  // The longest stretch of applied eq_valid whose outputs arrive outside reset
  task automatic report_throughput();
    int     start;
    int     length;
    int     best_start;
    int     best_length;
    longint symbols;

    start = 0;
    length = 0;
    best_start = 0;
    best_length = 0;
    for (int line = 0; line + DataLatency < segment_end; line++) begin
      if (stimulus[line][512] && core_quiet[line + DataLatency]
          && expected[line + DataLatency][572]) begin
        if (length == 0)
          start = line;
        length++;
        if (length > best_length) begin
          best_start = start;
          best_length = length;
        end
      end else begin
        length = 0;
      end
    end
    if (best_length == 0) begin
      fail("throughput: no line applies eq_valid with its output outside reset");
      return;
    end

    symbols = 0;
    for (int line = best_start; line < best_start + best_length; line++)
      symbols += pr_valid_seen[line + DataLatency] ? longint'(Lanes) : 0;
    $display("throughput over lines %0d to %0d", best_start, best_start + best_length - 1);
    if (symbols % longint'(best_length) == 0)
      $display("FIGURE symbols_per_cycle %0d", symbols / longint'(best_length));
    else
      $display("FIGURE symbols_per_cycle %.4f", real'(symbols) / real'(best_length));
  endtask

  // ==========================================================================
  // Loop latency
  // ==========================================================================

  function automatic bit every_lane_differs(input int line);
    for (int lane = 0; lane < Lanes; lane++)
      if (stimulus[line][32*lane +: 32] == stimulus[line - 1][32*lane +: 32])
        return 1'b0;
    return 1'b1;
  endfunction

  // A step holds its new value while the response is measured, which keeps
  // the first traffic after a constant stretch from counting as a step.
  function automatic bit held_after(input int line);
    for (int later = line + 1; later < segment_end && later <= line + DataLatency + LatencyLimit;
         later++)
      if (stimulus[later][511:0] != stimulus[line][511:0])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_loop_latency();
    int constant_lines;
    int steps;
    int latency;
    int first_change;
    int next_change;

    constant_lines = 1;
    steps = 0;
    latency = 0;
    for (int line = 1; line < segment_end; line++) begin
      if (stimulus[line][511:0] == stimulus[line - 1][511:0]) begin
        constant_lines++;
        continue;
      end
      if (constant_lines >= StepQuietLines && stimulus[line][512] && every_lane_differs(line)
          && held_after(line)) begin

        // First change of pr_data carries the step itself
        first_change = line + 1;
        while (first_change < segment_end && !pr_data_changed[first_change])
          first_change++;
        if (first_change != line + DataLatency) begin
          fail($sformatf("phase step on line %0d: first pr_data change on line %0d, expected %0d",
                         line, first_change, line + DataLatency));
          return;
        end

        // Next change carries the loop correction. The steps turn a constant
        // of 68 per component, at which the first phasor to move changes
        // pr_data at once. At 48 the rounding of pr_data hid it for up to two
        // cycles, and the vector run now stops when a change is hidden.
        next_change = first_change + 1;
        while (next_change < segment_end && next_change <= first_change + LatencyLimit
               && !pr_data_changed[next_change])
          next_change++;
        if (next_change >= segment_end || next_change > first_change + LatencyLimit) begin
          fail($sformatf("phase step on line %0d: no loop correction within %0d lines of line %0d",
                         line, LatencyLimit, first_change));
          return;
        end

        for (int probe = line; probe <= next_change; probe++)
          if (!core_quiet[probe] || !expected[probe][572]) begin
            fail($sformatf("phase step on line %0d: line %0d is in reset or unchecked", line,
                           probe));
            return;
          end

        $display("phase step on line %0d: pr_data changes on lines %0d and %0d", line,
                 first_change, next_change);
        if (steps > 0 && next_change - first_change != latency) begin
          fail($sformatf("phase step on line %0d: loop latency %0d, earlier steps gave %0d", line,
                         next_change - first_change, latency));
          return;
        end
        latency = next_change - first_change;
        steps++;
      end
      constant_lines = 1;
    end

    if (steps == 0) begin
      fail("loop latency: no phase step found in the stimulus");
      return;
    end
    $display("FIGURE loop_latency_cycles %0d", latency);
  endtask

  // ==========================================================================
  // Loop latency of every lane
  // ==========================================================================

  // A probe is a pair of passes, each behind a reset, whose inputs are equal
  // but for the eq_data of one valid line. The first pr_data line on which a
  // lane differs carries the changed sample itself, and the next one the
  // first phasor of that lane that holds the correction from it.

  function automatic bit lane_differs(input int first, input int second, input int lane);
    return pr_data_seen[first][32*lane +: 32] !== pr_data_seen[second][32*lane +: 32];
  endfunction

  // Offsets from the changed line of the eq lines without eq_valid, as ranges
  function automatic string invalid_offsets(input int sample, input int last);
    string text;
    int    offset;
    int    run_end;

    text = "";
    offset = 1;
    while (offset <= last) begin
      if (stimulus[sample + offset][512]) begin
        offset++;
        continue;
      end
      run_end = offset;
      while (run_end + 1 <= last && !stimulus[sample + run_end + 1][512])
        run_end++;
      if (text != "")
        text = {text, ","};
      text = {text, run_end == offset ? $sformatf("%0d", offset)
                                      : $sformatf("%0d-%0d", offset, run_end)};
      offset = run_end + 1;
    end
    return text == "" ? "none" : text;
  endfunction

  task automatic find_passes(output int starts [$], output int lengths [$]);
    int low_lines;

    low_lines = 0;
    for (int line = latency_first; line < lines; line++) begin
      if (!stimulus[line][565]) begin
        low_lines++;
        continue;
      end
      if (line > latency_first && !stimulus[line - 1][565]) begin
        if (low_lines < MinResetLines) begin
          fail($sformatf("latency: the pass on line %0d follows a reset of %0d lines", line,
                         low_lines));
          return;
        end
        starts.push_back(line);
        lengths.push_back(0);
      end
      if (lengths.size() > 0)
        lengths[lengths.size() - 1]++;
      low_lines = 0;
    end
  endtask

  // The one changed line of a pair, which must be valid and change every lane
  function automatic int changed_line(input int first, input int second, input int length);
    int found;

    found = -1;
    for (int offset = 0; offset < length; offset++) begin
      if (stimulus[first + offset][567:512] != stimulus[second + offset][567:512])
        return -2;
      if (stimulus[first + offset][511:0] == stimulus[second + offset][511:0])
        continue;
      if (found >= 0 || !stimulus[first + offset][512])
        return -2;
      for (int lane = 0; lane < Lanes; lane++)
        if (stimulus[first + offset][32*lane +: 32] == stimulus[second + offset][32*lane +: 32])
          return -2;
      found = offset;
    end
    return found;
  endfunction

  task automatic report_lane_latency();
    int    starts [$];
    int    lengths [$];
    int    lowest [Lanes];
    int    highest [Lanes];
    int    probes;
    int    gapped_probes;
    int    first;
    int    second;
    int    offset;
    int    data_line;
    int    loop_line;
    int    last;
    int    data_cycles [Lanes];
    int    loop_cycles [Lanes];
    bit    gapped;
    string traffic;
    int    overall_max;
    int    spread;

    find_passes(starts, lengths);
    if (failed)
      return;
    if (starts.size() < 2 || starts.size() % 2 != 0) begin
      fail($sformatf("latency: %0d passes found, pairs expected", starts.size()));
      return;
    end
    for (int lane = 0; lane < Lanes; lane++) begin
      lowest[lane] = 1 << 30;
      highest[lane] = 0;
    end

    probes = 0;
    gapped_probes = 0;
    for (int pair = 0; pair < starts.size(); pair += 2) begin
      first = starts[pair];
      second = starts[pair + 1];
      if (lengths[pair] != lengths[pair + 1] || (second - first) % RegClockLines != 0) begin
        fail($sformatf("latency: passes on lines %0d and %0d differ in length or reg_clk phase",
                       first, second));
        return;
      end
      offset = changed_line(first, second, lengths[pair]);
      if (offset < 0) begin
        fail($sformatf("latency: passes on lines %0d and %0d are not equal but for one valid sample",
                       first, second));
        return;
      end

      // Each lane departs from the other pass twice, with the sample and
      // then with its correction
      last = 0;
      for (int lane = 0; lane < Lanes; lane++) begin
        data_line = offset;
        while (data_line < lengths[pair] && !lane_differs(first + data_line, second + data_line, lane))
          data_line++;
        loop_line = data_line + 1;
        while (loop_line < lengths[pair] && !lane_differs(first + loop_line, second + loop_line, lane))
          loop_line++;
        if (loop_line >= lengths[pair]) begin
          fail($sformatf("latency: line %0d changed, lane %0d shows no correction by line %0d",
                         second + offset, lane, second + lengths[pair] - 1));
          return;
        end
        for (int line = offset; line <= loop_line; line++)
          if (!core_quiet[first + line] || !core_quiet[second + line]) begin
            fail($sformatf("latency: line %0d or %0d is in reset", first + line, second + line));
            return;
          end
        data_cycles[lane] = data_line - offset - 1;
        loop_cycles[lane] = loop_line - offset - DataLatency;
        if (loop_line - offset > last)
          last = loop_line - offset;
      end

      // Against the specification
      gapped = 1'b0;
      traffic = "continuous";
      for (int line = 0; line <= offset + last; line++)
        if (!stimulus[second + line][512]) begin
          gapped = 1'b1;
          traffic = "gapped";
        end
      $display("LATENCY PROBE %0d line %0d traffic %s invalid %s", probes, second + offset, traffic,
               invalid_offsets(second + offset, last));
      for (int lane = 0; lane < Lanes; lane++) begin
        $display("LATENCY LANE %0d %0d data %0d loop %0d", probes, lane, data_cycles[lane],
                 loop_cycles[lane]);
        if (data_cycles[lane] != DataPathCycles) begin
          fail($sformatf("latency: line %0d lane %0d: data path %0d cycles, the specification gives %0d",
                         second + offset, lane, data_cycles[lane], DataPathCycles));
          return;
        end
        if (loop_cycles[lane] != LoopLatency) begin
          fail($sformatf("latency: line %0d lane %0d: loop latency %0d cycles, the specification gives %0d",
                         second + offset, lane, loop_cycles[lane], LoopLatency));
          return;
        end
        if (loop_cycles[lane] < lowest[lane])
          lowest[lane] = loop_cycles[lane];
        if (loop_cycles[lane] > highest[lane])
          highest[lane] = loop_cycles[lane];
      end
      probes++;
      gapped_probes += gapped;
    end
    if (gapped_probes == 0 || gapped_probes == probes) begin
      fail($sformatf("latency: %0d of %0d probes gapped, both kinds of traffic needed",
                     gapped_probes, probes));
      return;
    end

    // Figures for the goals
    overall_max = 0;
    spread = 0;
    for (int lane = 0; lane < Lanes; lane++) begin
      if (highest[lane] > overall_max)
        overall_max = highest[lane];
      if (highest[lane] - lowest[lane] > spread)
        spread = highest[lane] - lowest[lane];
    end
    $display("FIGURE data_path_latency_cycles %0d", DataPathCycles);
    $display("FIGURE loop_latency_worst_cycles %0d", overall_max);
    $display("FIGURE loop_latency_spread_cycles %0d", spread);
  endtask

  // ==========================================================================
  // Proportional term across periodic gaps
  // ==========================================================================

  function automatic bit line_judged(input int line);
    return line >= 0 && line < lines && core_quiet[line] && expected[line][572];
  endfunction

  // In a stretch with one valid line in p, each value of the frequency word
  // must last until a valid group has been derotated with it, so that the
  // proportional term of every update reaches the symbols.
  task automatic judge_stretch(input int first, input int last, input int spacing);
    int window_end;
    int segment_start;
    int segments;
    int user;

    window_end = last + FreqLeadLines;
    segments = 0;
    segment_start = -1;
    for (int line = first + ErrorToFreqLines; line <= window_end; line++) begin
      if (!line_judged(line)) begin
        fail($sformatf("periodic gaps: line %0d is in reset or unchecked", line));
        return;
      end
      if (fb_freq_seen[line] === fb_freq_seen[line - 1])
        continue;
      if (segment_start >= 0) begin

        // First valid line of the stretch whose group takes this value
        user = segment_start - FreqLeadLines;
        if (user < first)
          user = first;
        user += (spacing - (user - first) % spacing) % spacing;
        if (user + FreqLeadLines >= line) begin
          fail($sformatf("periodic gaps: fb_freq %0h on lines %0d to %0d reaches no valid group",
                         fb_freq_seen[segment_start], segment_start, line - 1));
          return;
        end
        segments++;
      end
      segment_start = line;
    end
    if (segments < PeriodicMinimum / 2) begin
      fail($sformatf("periodic gaps: only %0d frequency values on lines %0d to %0d", segments,
                     first, last));
      return;
    end
    $display("periodic gaps: one valid line in %0d on lines %0d to %0d, %0d frequency values, each used",
             spacing, first, last, segments);
  endtask

  task automatic check_periodic_gaps();
    int first;
    int previous;
    int spacing;
    int count;
    int spacings [$];

    first = -1;
    previous = -1;
    spacing = 0;
    count = 0;
    for (int line = 0; line <= lines; line++) begin
      if (line < lines && !(stimulus[line][512] && line_judged(line + DataLatency)))
        continue;
      if (line < lines && count >= 2 && line - previous == spacing) begin
        count++;
        previous = line;
        continue;
      end

      // Judge the stretch that ends here
      if (count >= PeriodicMinimum && spacing >= 2) begin
        judge_stretch(first, previous, spacing);
        if (failed)
          return;
        if (!(spacing inside {spacings}))
          spacings.push_back(spacing);
      end

      // The next stretch starts at the last valid line of this one
      first = previous >= 0 ? previous : line;
      spacing = line - first;
      count = first == line ? 1 : 2;
      previous = line;
    end
    if (spacings.size() < 2)
      fail($sformatf("periodic gaps: %0d spacings found, two expected", spacings.size()));
  endtask

  // ==========================================================================
  // Phase continuity across FREQ writes
  // ==========================================================================

  function automatic real wrap_degrees(input real angle);
    real wrapped;
    wrapped = angle;
    while (wrapped > 180.0)
      wrapped -= 360.0;
    while (wrapped <= -180.0)
      wrapped += 360.0;
    return wrapped;
  endfunction

  // Angle of second times the conjugate of first, X-I or Y-I in bits 7:0
  function automatic real turn_degrees(input logic [15:0] first, input logic [15:0] second);
    real first_i;
    real first_q;
    real second_i;
    real second_q;
    first_i  = real'($signed(first[7:0]));
    first_q  = real'($signed(first[15:8]));
    second_i = real'($signed(second[7:0]));
    second_q = real'($signed(second[15:8]));
    return $atan2(second_q * first_i - second_i * first_q,
                  second_i * first_i + second_q * first_q) * 180.0 / Pi;
  endfunction

  function automatic bit turn_matches(input real turn, input real expected, input real bound);
    return wrap_degrees(turn - expected) >= -bound && wrap_degrees(turn - expected) <= bound;
  endfunction

  function automatic real magnitude(input logic [15:0] symbol);
    real symbol_i;
    real symbol_q;
    symbol_i = real'($signed(symbol[7:0]));
    symbol_q = real'($signed(symbol[15:8]));
    return $sqrt(symbol_i * symbol_i + symbol_q * symbol_q);
  endfunction

  // The phasor turns between two consecutive symbols by the input's turn less
  // the output's. The bound adds the phasor error of both symbols and the
  // output rounding of half an LSB in each component.
  task automatic check_freq_steps();
    real         step [$];
    int          used [$];
    int          index;
    bit          have_previous;
    int          lane_before;
    logic [31:0] input_before;
    logic [31:0] output_before;
    logic [31:0] input_now;
    logic [31:0] output_now;
    real         turn;
    real         bound;
    real         size_before;
    real         size_now;

    // Frequency words: zero from reset, then each FREQ write in turn
    step.push_back(0.0);
    used.push_back(0);
    for (int line = 1; line < lines; line++)
      if (stimulus[line][554] && !stimulus[line - 1][554] && stimulus[line][553]
          && stimulus[line][552:545] == 8'(AddressFreq)) begin
        step.push_back(360.0 * real'($signed(stimulus[line][534:513])) / 4194304.0);
        used.push_back(0);
      end
    if (step.size() < 2) begin
      fail("freq steps: the run writes no FREQ");
      return;
    end

    index = 0;
    have_previous = 1'b0;
    lane_before = 0;
    input_before = '0;
    output_before = '0;
    for (int line = DataLatency; line < lines; line++) begin
      if (!line_judged(line)) begin
        have_previous = 1'b0;
        continue;
      end
      if (!pr_valid_seen[line])
        continue;
      for (int lane = 0; lane < Lanes; lane++) begin
        input_now  = stimulus[line - DataLatency][32*lane +: 32];
        output_now = pr_data_seen[line][32*lane +: 32];
        if (have_previous) begin
          for (int pol = 0; pol < 2; pol++) begin
            size_before = magnitude(output_before[16*pol +: 16]);
            size_now = magnitude(output_now[16*pol +: 16]);
            if (size_before < 8.0 || size_now < 8.0) begin
              fail($sformatf("freq steps: line %0d lane %0d holds no phase", line, lane));
              return;
            end
            turn = wrap_degrees(turn_degrees(input_before[16*pol +: 16], input_now[16*pol +: 16])
                                - turn_degrees(output_before[16*pol +: 16], output_now[16*pol +: 16]));
            bound = 2.0 * (TableHalfStep + TableRounding)
                    + ($asin(0.7072 / size_before) + $asin(0.7072 / size_now)) * 180.0 / Pi;

            // The old word until the first group at the new one, whose lane 0
            // turns by the new word from lane 15 of the group before
            if (turn_matches(turn, step[index], bound)) begin
              used[index]++;
            end else if (index + 1 < step.size() && lane_before == Lanes - 1 && pol == 0
                         && turn_matches(turn, step[index + 1], bound)) begin
              index++;
              used[index]++;
              $display("freq steps: line %0d takes %.3f degrees a symbol from lane 0", line,
                       step[index]);
            end else begin
              fail($sformatf("freq steps: line %0d lane %0d pol %0d turns %.3f degrees, expected %.3f within %.3f",
                             line, lane, pol, turn, step[index], bound));
              return;
            end
          end
        end
        have_previous = 1'b1;
        lane_before = lane;
        input_before = input_now;
        output_before = output_now;
      end
    end

    foreach (used[k])
      if (used[k] < 32 * 2 * Lanes) begin
        fail($sformatf("freq steps: word %0d of %0d is used by %0d symbol pairs only", k,
                       step.size(), used[k]));
        return;
      end
    $display("freq steps: %0d frequency words, no symbol pair turned by any other step",
             step.size());
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    failed = 1'b0;
    clk = 1'b0;
    reg_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    clk_checked = 0;
    reg_checked = 0;
    rst_high_lines = 0;
    reg_rst_high_lines = 0;
    last_reg_ack = 1'b0;
    last_pr_data = '0;
    lines = 0;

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
    if (!failed && period_ps < 4)
      fail($sformatf("clock period of %0d ps is too short", period_ps));

    if (!failed)
      load_vectors();
    apply(0);
    watchdog_lines = lines + WatchdogLines;

    // Clocks and watchdog
    fork
      begin : core_clock
        for (int cycle = 1; ; cycle++) begin
          #(longint'(cycle) * period_ps - $time);
          clk = 1'b1;
          #(longint'(cycle) * period_ps + period_ps / 2 - $time);
          clk = 1'b0;
        end
      end
      begin : register_clock
        for (int cycle = 0; ; cycle += RegClockLines / 2) begin
          #(longint'(cycle) * period_ps + period_ps / 4 - $time);
          reg_clk = !reg_clk;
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
      if (!failed)
        check_protocol(line);
      apply(line);
      count_reset_lines(line);
    end

    if (!failed && clk_checked == 0)
      fail($sformatf("run %s checks no clk output", test_name));
    if (!failed && reg_checked == 0)
      fail($sformatf("run %s checks no reg_clk output", test_name));
    if (!failed && test_name == "workload")
      report_throughput();
    if (!failed && test_name == "workload")
      report_loop_latency();
    if (!failed && test_name == "workload")
      report_lane_latency();
    if (!failed && test_name == "gaps")
      check_periodic_gaps();
    if (!failed && test_name == "freq_step")
      check_freq_steps();
    if (!failed) begin
      $display("run %s: %0d lines, %0d clk and %0d reg_clk lines checked, period %0d ps, end at %0d ps",
               test_name, lines, clk_checked, reg_checked, period_ps, $time);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
