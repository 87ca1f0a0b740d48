// ============================================================================
// csr.sv : core side of the register port and register map
// ============================================================================

module csr #(
  parameter int DFT_BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Request from the register port, held by reg_if
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Configuration
  output logic        dft_pol,
  output logic [15:0] gear_dwell,
  output logic [31:0] gear_kp,
  output logic [31:0] gear_ki,
  output logic [3:0]  threshold_shift,
  output logic [15:0] hold_cycles,
  output logic        freq_write,
  output logic [21:0] freq_wdata,
  output logic        gear_write,
  output logic [2:0]  gear_wdata,

  // Context memory access
  output logic        ctx_request,
  output logic        ctx_write,
  output logic [7:0]  ctx_index,
  output logic [31:0] ctx_wdata,
  input  logic        ctx_done,
  input  logic [31:0] ctx_rdata,

  // Status
  input  logic [21:0] freq,
  input  logic [2:0]  gear,
  input  logic        acquired,
  input  logic        frozen,
  input  logic        busy,
  input  logic        hold,
  input  logic        active_valid,
  input  logic [7:0]  active_src,
  input  logic [3:0]  peak_bin,
  input  logic [15:0] short_average,
  input  logic [15:0] long_average
);

  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0] ADDRESS_GEAR_DWELL = 8'h02;
  localparam logic [7:0] ADDRESS_GEAR_KP    = 8'h03;
  localparam logic [7:0] ADDRESS_GEAR_KI    = 8'h04;
  localparam logic [7:0] ADDRESS_FREEZE     = 8'h05;
  localparam logic [7:0] ADDRESS_FREQ       = 8'h06;
  localparam logic [7:0] ADDRESS_GEAR       = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h08;
  localparam logic [7:0] ADDRESS_CTX_INDEX  = 8'h09;
  localparam logic [7:0] ADDRESS_CTX_DATA   = 8'h0A;
  localparam logic [7:0] ADDRESS_POWER      = 8'h0B;

  localparam logic [31:0] IDENTITY = {24'h434652, 8'(DFT_BINS)};

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic request_sync;
  logic access;
  logic context_access;
  logic complete;
  logic write_strobe;

  cfr_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The held fields are stable while the synchronized request is set
  assign access         = rst_n && request_sync && !acknowledge;
  assign context_access = (request_address == ADDRESS_CTX_DATA);
  assign complete       = access && (!context_access || ctx_done);
  assign write_strobe   = complete && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (complete) begin
      acknowledge <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] register_value;
  logic [31:0] status;

  assign status = {12'd0, peak_bin, active_src, active_valid, hold, busy, frozen, acquired, gear};

  always_comb begin
    case (request_address)
      ADDRESS_ID:         register_value = IDENTITY;
      ADDRESS_CONTROL:    register_value = {31'd0, dft_pol};
      ADDRESS_GEAR_DWELL: register_value = {16'd0, gear_dwell};
      ADDRESS_GEAR_KP:    register_value = gear_kp;
      ADDRESS_GEAR_KI:    register_value = gear_ki;
      ADDRESS_FREEZE:     register_value = {hold_cycles, 12'd0, threshold_shift};
      ADDRESS_FREQ:       register_value = {{10{freq[21]}}, freq};
      ADDRESS_GEAR:       register_value = {29'd0, gear};
      ADDRESS_STATUS:     register_value = status;
      ADDRESS_CTX_INDEX:  register_value = {24'd0, ctx_index};
      ADDRESS_CTX_DATA:   register_value = ctx_rdata;
      ADDRESS_POWER:      register_value = {long_average, short_average};
      default:            register_value = 32'd0;
    endcase
  end

  // Not reset, so an access acknowledged just before a core reset still
  // returns its data
  always_ff @(posedge clk) begin
    if (complete) begin
      read_data <= request_write ? 32'd0 : register_value;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic dwell_clk;
  logic kp_clk;
  logic ki_clk;
  logic freeze_clk;
  logic index_clk;

  // One bit, so an enable instead of a gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dft_pol <= 1'b0;
    end else if (write_strobe && request_address == ADDRESS_CONTROL) begin
      dft_pol <= request_wdata[0];
    end
  end

  cfr_clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      ((write_strobe && request_address == ADDRESS_GEAR_DWELL) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dwell_clk)
  );

  always_ff @(posedge dwell_clk) begin
    if (!rst_n) begin
      gear_dwell <= 16'h0100;
    end else begin
      gear_dwell <= request_wdata[15:0];
    end
  end

  cfr_clock_gate u_kp_gate (
    .clk         (clk),
    .enable      ((write_strobe && request_address == ADDRESS_GEAR_KP) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (kp_clk)
  );

  always_ff @(posedge kp_clk) begin
    if (!rst_n) begin
      gear_kp <= 32'h7766_5544;
    end else begin
      gear_kp <= request_wdata;
    end
  end

  cfr_clock_gate u_ki_gate (
    .clk         (clk),
    .enable      ((write_strobe && request_address == ADDRESS_GEAR_KI) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ki_clk)
  );

  always_ff @(posedge ki_clk) begin
    if (!rst_n) begin
      gear_ki <= 32'hBA98_8776;
    end else begin
      gear_ki <= request_wdata;
    end
  end

  cfr_clock_gate u_freeze_gate (
    .clk         (clk),
    .enable      ((write_strobe && request_address == ADDRESS_FREEZE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (freeze_clk)
  );

  always_ff @(posedge freeze_clk) begin
    if (!rst_n) begin
      threshold_shift <= 4'd2;
      hold_cycles     <= 16'h0040;
    end else begin
      threshold_shift <= request_wdata[3:0];
      hold_cycles     <= request_wdata[31:16];
    end
  end

  cfr_clock_gate u_index_gate (
    .clk         (clk),
    .enable      ((write_strobe && request_address == ADDRESS_CTX_INDEX) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      ctx_index <= '0;
    end else begin
      ctx_index <= request_wdata[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Loop writes and context access
  // --------------------------------------------------------------------------

  assign freq_write = write_strobe && (request_address == ADDRESS_FREQ);
  assign freq_wdata = request_wdata[21:0];
  assign gear_write = write_strobe && (request_address == ADDRESS_GEAR);
  assign gear_wdata = request_wdata[2:0];

  assign ctx_request = access && context_access;
  assign ctx_write   = request_write;
  assign ctx_wdata   = request_wdata;

endmodule
