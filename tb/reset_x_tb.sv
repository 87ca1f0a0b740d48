// ============================================================================
// reset_x_tb.sv : unknown-state reset test of the top level
// ============================================================================

`timescale 1ps / 1ps

module reset_x_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int ClockHalf    = 500;
  localparam int RegClockHalf = 10000;

  // Both resets for the minimum of four reg_clk periods
  localparam int ResetTime    = 8 * RegClockHalf;

  localparam int UnknownTime  = 30000;
  localparam int CheckCycles  = 3000;
  localparam int AckTimeout   = 40;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  typedef enum {UNKNOWN, RESET, RUN} phase_t;
  phase_t phase = UNKNOWN;

  // Both clocks are unknown and stopped until reset, so that every register
  // still holds its power-up X when the resets arrive. reg_clk starts out
  // of phase with clk, as it is asynchronous to it.
  initial begin
    clk = 1'bx;
    wait (phase == RESET);
    clk = 1'b0;
    forever #ClockHalf clk = ~clk;
  end

  initial begin
    reg_clk = 1'bx;
    wait (phase == RESET);
    reg_clk = 1'b0;
    #3300;
    forever #RegClockHalf reg_clk = ~reg_clk;
  end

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
  // Stimulus
  // ==========================================================================

  // Data inputs, unknown until reset and then random every clk cycle
  initial begin
    eq_valid  = 1'bx;
    eq_data   = 'x;
    fr_burst  = 1'bx;
    fr_source = 'x;
  end

  always @(negedge clk) begin
    if (phase != UNKNOWN) begin
      eq_valid <= 1'($urandom);
      for (int word = 0; word < 16; word++) begin
        eq_data[32*word +: 32] <= $urandom;
      end
      fr_burst  <= ($urandom % 97) == 0;
      fr_source <= 8'($urandom % 12);
    end
  end

  // Register port, unknown until reset, random in reset, and then a legal
  // four-phase host reading registers
  int          reads = 0;
  logic [7:0]  read_address;

  initial begin
    reg_req   = 1'bx;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    wait (phase == RESET);
    while (phase != RUN) begin
      reg_req   = 1'($urandom);
      reg_we    = 1'($urandom);
      reg_addr  = 8'($urandom);
      reg_wdata = $urandom;
      @(negedge reg_clk);
    end

    reg_req = 1'b0;
    reg_we  = 1'b0;
    forever begin
      @(negedge reg_clk);
      // Every register but CTX_DATA, whose unwritten words read undefined
      read_address = 8'($urandom % 12);
      if (read_address == 8'h0A) read_address = 8'h0B;
      reg_addr  = read_address;
      reg_wdata = $urandom;
      reg_req   = 1'b1;
      wait_ack(1'b1);
      if ($isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata is %h after a read of address %h", reg_rdata, read_address));
      end
      reads++;
      reg_req = 1'b0;
      wait_ack(1'b0);
    end
  end

  task automatic wait_ack(input logic level);
    int cycles;
    cycles = 0;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > AckTimeout) begin
        fail($sformatf("reg_ack not %b after %0d reg_clk cycles", level, AckTimeout));
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ps: %s", $time, message);
    if (errors >= 20) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
  endtask

  task automatic check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown after reset (%0h)", name, value));
    end
  endtask

  // Control outputs and the design's own valid and busy flags
  task automatic check_controls;
    check_known("pr_valid",                pr_valid);
    check_known("fb_valid",                fb_valid);
    check_known("reg_ack",                 reg_ack);
    check_known("tile_out_valid",          dut.tile_out_valid);
    check_known("tile_red_valid",          dut.tile_red_valid);
    check_known("tile_link_out_valid",     dut.tile_link_out_valid);
    check_known("e0_valid",                dut.e0_valid);
    check_known("e1_valid",                dut.e1_valid);
    check_known("wrap_loaded",             dut.wrap_loaded);
    check_known("error_valid",             dut.error_valid);
    check_known("sample_valid",            dut.sample_valid);
    check_known("window_full",             dut.window_full);
    check_known("peak_valid",              dut.peak_valid);
    check_known("burst_start",             dut.burst_start);
    check_known("restore",                 dut.restore);
    check_known("dft_load",                dut.dft_load);
    check_known("hold",                    dut.hold);
    check_known("acquired",                dut.acquired);
    check_known("busy",                    dut.busy);
    check_known("active_valid",            dut.active_valid);
    check_known("frozen",                  dut.frozen);
    check_known("gear",                    dut.gear);
    check_known("request",                 dut.request);
    check_known("acknowledge",             dut.acknowledge);
    check_known("ctx_request",             dut.ctx_request);
    check_known("ctx_done",                dut.ctx_done);
    check_known("freq_write",              dut.freq_write);
    check_known("gear_write",              dut.gear_write);
  endtask

  initial begin
    rst_n     = 1'bx;
    reg_rst_n = 1'bx;
    scan_en   = 1'bx;
    scan_mode = 1'bx;
    scan_in   = 'x;

    // Both resets together, scan off, random traffic
    #UnknownTime;
    phase     = RESET;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = {$urandom, $urandom};
    #ResetTime;

    // Outputs the interface specification gives as zero in reset
    if (pr_valid !== 1'b0 || fb_valid !== 1'b0 || pr_data !== '0 || fb_freq !== '0) begin
      fail($sformatf("in reset pr_valid %b fb_valid %b pr_data %s fb_freq %h, zero expected",
                     pr_valid, fb_valid, $isunknown(pr_data) ? "unknown" : "nonzero", fb_freq));
    end
    if (reg_ack !== 1'b0 || reg_rdata !== '0) begin
      fail($sformatf("in reset reg_ack %b reg_rdata %h, zero expected", reg_ack, reg_rdata));
    end
    check_controls();

    phase     = RUN;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    repeat (CheckCycles) begin
      @(posedge clk);
      #1;
      check_controls();
      if ($isunknown(pr_data) || $isunknown(fb_freq)) begin
        fail("pr_data or fb_freq unknown after reset");
      end
    end

    if (reads < 4) begin
      fail($sformatf("only %0d register reads completed", reads));
    end
    if (errors == 0) begin
      $display("PASS no control output unknown in %0d cycles after reset, %0d register reads",
               CheckCycles, reads);
      $finish;
    end else begin
      $fatal(1, "FAIL %0d errors", errors);
    end
  end

endmodule
