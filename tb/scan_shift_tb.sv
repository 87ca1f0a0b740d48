// ============================================================================
// scan_shift_tb.sv : scan shift test of a stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

`ifdef SCAN_TOP
  localparam int Chains = 44;
`else
  localparam int Chains = 2;
`endif

  // MaxLength comes from the script, at or above the longest expected chain
  parameter int MaxLength = 500;

  localparam int PatternBits = 128;
  localparam int FlushCycles = MaxLength + 8;
  localparam int Cycles      = MaxLength + PatternBits;
  localparam int HalfPeriod  = 5;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              scan_en;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  always #HalfPeriod clk = ~clk;

`ifdef SCAN_TOP
  // Both clocks shift together, and scan_mode takes the resets to the pins
  cfr_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
    .eq_valid  (1'b0),
    .eq_data   ('0),
    .fb_valid  (),
    .fb_freq   (),
    .pr_valid  (),
    .pr_data   (),
    .fr_burst  (1'b0),
    .fr_source ('0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  cfr_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lane_id        ('0),
    .in_valid       (1'b0),
    .in_data        ('0),
    .out_valid      (),
    .out_data       (),
    .bc_phase       ('0),
    .bc_freq        ('0),
    .bc_freeze      (1'b0),
    .bc_dft_pol     (1'b0),
    .red_valid      (),
    .red_err        (),
    .red_z4         (),
    .red_power      (),
    .link_in_valid  (1'b0),
    .link_in        ('0),
    .link_out_valid (),
    .link_out       (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];

  int errors = 0;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;

    // Flush with zeros, so that every flop holds a known value
    repeat (FlushCycles) @(negedge clk);

    // Pattern, one random bit a cycle on every chain. The output is read on
    // the falling edge, before the next bit is applied.
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      seen[cycle] = scan_out;
      for (int chain = 0; chain < Chains; chain++) begin
        sent[cycle][chain] = 1'($urandom);
      end
      scan_in = sent[cycle];
      @(negedge clk);
    end

    // A chain of L flops shows the zeros of the flush until cycle L, then
    // the pattern L cycles late, inverted when L is odd
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay <= MaxLength && length == 0; delay++) begin
        logic parity;
        logic match;
        parity = 1'(delay & 1);
        match  = 1'b1;
        for (int cycle = 0; cycle < Cycles; cycle++) begin
          if (cycle < delay) begin
            if (seen[cycle][chain] !== parity) match = 1'b0;
          end else begin
            if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ parity)) match = 1'b0;
          end
        end
        if (match) length = delay;
      end

      if (length == 0) begin
        errors++;
        $display("chain %0d broken: the pattern never reaches scan_out[%0d] within %0d cycles",
                 chain, chain, MaxLength);
      end else begin
        $display("chain %0d length %0d", chain, length);
      end
    end

    if (errors == 0) begin
      $display("PASS %0d chains shifted", Chains);
      $finish;
    end else begin
      $fatal(1, "FAIL %0d of %0d chains broken", errors, Chains);
    end
  end

endmodule
