// ============================================================================
// burst_ctx.sv : burst announcement sequence and context memory
// ============================================================================

module burst_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fr_burst,
  input  logic [7:0]  fr_source,
  input  logic [21:0] integrator,
  input  logic [2:0]  gear,
  input  logic        peak_valid,
  input  logic        ctx_request,
  input  logic        ctx_write,
  input  logic [7:0]  ctx_index,
  input  logic [31:0] ctx_wdata,
  output logic        ctx_done,
  output logic [31:0] ctx_rdata,
  output logic        restore,
  output logic [21:0] restore_freq,
  output logic [2:0]  restore_gear,
  output logic        dft_load,
  output logic        burst_start,
  output logic        hold,
  output logic        acquired,
  output logic        busy,
  output logic        active_valid,
  output logic [7:0]  active_src
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WRITE = 2'd1,
    READ  = 2'd2,
    APPLY = 2'd3
  } state_t;

  state_t state;
  logic   loaded;

  // --------------------------------------------------------------------------
  // Announcement registers beside the north pins (F0)
  // --------------------------------------------------------------------------

  logic       announce;
  logic [7:0] announce_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce        <= 1'b0;
      announce_source <= '0;
    end else begin
      announce        <= fr_burst;
      announce_source <= fr_source;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [7:0] target;
  logic       pending;
  logic [7:0] pending_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      target         <= '0;
      pending        <= 1'b0;
      pending_source <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (announce) begin
            target  <= announce_source;
            pending <= 1'b0;
            state   <= WRITE;
          end else if (pending) begin
            target  <= pending_source;
            pending <= 1'b0;
            state   <= WRITE;
          end
        end
        WRITE: begin
          state <= READ;
        end
        READ: begin
          state <= APPLY;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Newest announcement during a sequence waits
      if (state != IDLE && announce) begin
        pending        <= 1'b1;
        pending_source <= announce_source;
      end
    end
  end

  assign busy        = (state != IDLE);
  assign burst_start = (state == APPLY);

  // --------------------------------------------------------------------------
  // Context memory and valid flops
  // --------------------------------------------------------------------------

  logic         save;
  logic         fetch;
  logic         serve;
  logic         ctx_reading;
  logic         context_enable;
  logic         context_write;
  logic [7:0]   context_address;
  logic [31:0]  context_write_data;
  logic [31:0]  context_read_data;
  logic [255:0] entry_valid;
  logic         valid_write;
  logic         valid_value;
  logic         valid_clk;

  // Register access only in an IDLE cycle that starts no sequence
  assign save  = (state == WRITE) && active_valid;
  assign fetch = (state == READ);
  assign serve = rst_n && (state == IDLE) && !announce && !pending && ctx_request && !ctx_reading;

  assign context_enable     = rst_n && (save || fetch || serve);
  assign context_write      = save || (serve && ctx_write);
  assign context_address    = (state == WRITE) ? active_src : (state == READ) ? target : ctx_index;
  assign context_write_data = (state == WRITE) ? {7'd0, gear, integrator} : {7'd0, ctx_wdata[24:0]};

  cfr_sram_256x32 u_context_ram (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  assign valid_write = save || (serve && ctx_write);
  assign valid_value = (state == WRITE) ? loaded : ctx_wdata[31];

  cfr_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[context_address] <= valid_value;
    end
  end

  // Register read completes in the cycle after the SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_reading <= 1'b0;
    end else begin
      ctx_reading <= serve && !ctx_write;
    end
  end

  assign ctx_done  = (serve && ctx_write) || ctx_reading;
  assign ctx_rdata = {entry_valid[ctx_index], 6'd0, context_read_data[24:0]};

  // --------------------------------------------------------------------------
  // Restore, pull-in and source state
  // --------------------------------------------------------------------------

  assign restore      = (state == APPLY) && entry_valid[target];
  assign restore_freq = context_read_data[21:0];
  assign restore_gear = context_read_data[24:22];

  // A new source at APPLY supersedes a DFT result in the same cycle
  assign dft_load = hold && peak_valid && (state != APPLY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold         <= 1'b0;
      acquired     <= 1'b0;
      loaded       <= 1'b0;
      active_valid <= 1'b0;
      active_src   <= '0;
    end else if (state == APPLY) begin
      hold         <= !entry_valid[target];
      acquired     <= entry_valid[target];
      loaded       <= entry_valid[target];
      active_valid <= 1'b1;
      active_src   <= target;
    end else if (dft_load) begin
      hold         <= 1'b0;
      acquired     <= 1'b1;
      loaded       <= 1'b1;
    end
  end

endmodule
