// ============================================================================
// reg_port_reset_tb.sv : register-port reset over a pending core access
// ============================================================================
// A FREQ write is raised while the core is in reset, so the access is
// pending (interface specification, section 4.1). The register-port reset
// then takes effect at a reg_clk edge E, and the core reset is released so
// that the core's first normal clk edge falls from 1.5 ns before E to 2.5 ns
// after it, one pass for each. The held request fields are qualified by the
// synchronized request (specification, section 5), so the bench asserts that
// they do not change while the core's synchronized request is set. After each
// pass both resets are released and the host reads every configuration
// register back: the pending write may be carried out as written or not at
// all, and no other register may change.
//
// The bench reaches inside the design for the held fields and the core's
// synchronized request. It is a project bench, run by the model tests, and
// not one of the sign-off benches.

`timescale 1ns / 1ps

module reg_port_reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [7:0]  AddressFreq   = 8'h06;
  localparam logic [31:0] FreqWrite     = 32'h0012_3456;
  localparam int          Passes        = 5;
  localparam int          WatchdogNs    = 100000;

  // Reset values of the readable configuration registers
  localparam int          Registers     = 8;
  localparam logic [7:0]  Addresses [Registers] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h07,
                                                    8'h09, 8'h06};
  localparam logic [31:0] ResetValues [Registers] = '{32'h0000_0000, 32'h0000_0100, 32'h7766_5544,
                                                      32'hBA98_8776, 32'h0040_0002, 32'h0000_0000,
                                                      32'h0000_0000, 32'h0000_0000};

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         fb_valid;
  logic [21:0]  fb_freq;
  logic         pr_valid;
  logic [511:0] pr_data;
  logic [43:0]  scan_out;

  cfr_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .eq_valid  (1'b0),
    .eq_data   (512'd0),
    .fb_valid  (fb_valid),
    .fb_freq   (fb_freq),
    .pr_valid  (pr_valid),
    .pr_data   (pr_data),
    .fr_burst  (1'b0),
    .fr_source (8'd0),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (44'd0),
    .scan_out  (scan_out)
  );

  // clk rises at 0.5 ns + k ns, reg_clk at 10 ns + k x 20 ns
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #10;
    forever begin
      reg_clk = 1'b1;
      #10;
      reg_clk = 1'b0;
      #10;
    end
  end

  initial begin
    #(WatchdogNs);
    $display("BENCH FAIL watchdog at %.1f ns", $realtime);
    $finish;
  end

  // ==========================================================================
  // Held fields while the core's synchronized request is set
  // ==========================================================================

  logic        holding = 1'b0;
  logic [40:0] held;
  int          held_edges = 0;

  always @(posedge clk) begin
    if (dut.u_csr.request_sync === 1'b1) begin
      if (!holding) begin
        held = {dut.request_write, dut.request_address, dut.request_wdata};
        holding = 1'b1;
      end else if ({dut.request_write, dut.request_address, dut.request_wdata} !== held) begin
        $display("BENCH FAIL %.1f ns: held fields changed from write %0b address %02h data %08h to write %0b address %02h data %08h while the synchronized request is set",
                 $realtime, held[40], held[39:32], held[31:0], dut.request_write,
                 dut.request_address, dut.request_wdata);
        $finish;
      end
      held_edges++;
    end else begin
      holding = 1'b0;
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  task automatic reg_edges(input int count);
    repeat (count) @(posedge reg_clk);
    #1;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1)
      reg_edges(1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      reg_edges(1);
  endtask

  // ==========================================================================
  // Passes
  // ==========================================================================

  logic [31:0] value;
  realtime     effect;
  realtime     release_time;
  realtime     first_normal;
  int          edges_before;

  initial begin
    for (int pass = 0; pass < Passes; pass++) begin
      // Both resets for six reg_clk periods
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_edges(6);

      // Port out of reset, core still in reset, FREQ write raised
      reg_rst_n = 1'b1;
      reg_edges(4);
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = AddressFreq;
      reg_wdata = FreqWrite;
      while (dut.request !== 1'b1)
        reg_edges(1);
      reg_edges(2);
      if (dut.u_csr.request_sync !== 1'b1 || reg_ack !== 1'b0) begin
        $display("BENCH FAIL pass %0d: the FREQ write is not pending in the core reset", pass);
        $finish;
      end

      // Port reset from the third reg_clk edge after the pin falls, and the
      // core's first normal edge, the third clk edge after rst_n rises, at
      // E - 1.5 ns + pass ns
      reg_rst_n = 1'b0;
      effect = $realtime - 1.0 + 60.0;
      release_time = effect - 4.0 + real'(pass);
      #(release_time - $realtime);
      rst_n = 1'b1;
      first_normal = release_time + 2.5;
      #(effect - $realtime);
      edges_before = held_edges;
      #0.1;
      if (dut.request !== 1'b0) begin
        $display("BENCH FAIL pass %0d: the port reset did not take effect at %.1f ns", pass, $realtime);
        $finish;
      end
      if (dut.u_csr.request_sync !== 1'b1) begin
        $display("BENCH FAIL pass %0d: the synchronized request is clear when the port reset takes effect", pass);
        $finish;
      end
      $display("pass %0d: port reset at %.1f ns, core's first normal edge at %.1f ns", pass,
               effect, first_normal);
      reg_req = 1'b0;
      reg_edges(6);
      if (held_edges - edges_before < 2) begin
        $display("BENCH FAIL pass %0d: the synchronized request was set at %0d clk edges after the port reset",
                 pass, held_edges - edges_before);
        $finish;
      end

      // Read back with both resets released
      reg_rst_n = 1'b1;
      reg_edges(4);
      for (int r = 0; r < Registers; r++) begin
        access(1'b0, Addresses[r], 32'd0, value);
        if (Addresses[r] == AddressFreq) begin
          if (value != 32'd0 && value != {10'd0, FreqWrite[21:0]}) begin
            $display("BENCH FAIL pass %0d: FREQ reads %08h, neither 0 nor the pending write", pass, value);
            $finish;
          end
          $display("pass %0d: FREQ reads %08h", pass, value);
        end else if (value != ResetValues[r]) begin
          $display("BENCH FAIL pass %0d: register %02h reads %08h, its reset value is %08h", pass,
                   Addresses[r], value, ResetValues[r]);
          $finish;
        end
      end
    end
    $display("%0d passes, %0d clk edges with the synchronized request set", Passes, held_edges);
    $display("BENCH PASS");
    $finish;
  end

endmodule
