// ============================================================================
// reg_if.sv : register port handshake in the reg_clk domain
// ============================================================================

module reg_if (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    ACK     = 2'd2,
    DONE    = 2'd3
  } state_t;

  state_t state;
  logic   acknowledge_sync;

  cfr_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  logic load;

  assign load = state == IDLE && reg_req && !acknowledge_sync;

  // The held fields are qualified by the request and take no reset, so a
  // port reset leaves them stable while the core's synchronized request can
  // still be set. They change only in IDLE, where the request has been clear
  // for at least one reg_clk period.
  always_ff @(posedge reg_clk) begin
    if (load) begin
      request_write   <= reg_we;
      request_address <= reg_addr;
      request_wdata   <= reg_wdata;
    end
  end

  // The core read data is stable while its acknowledge is set
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state           <= IDLE;
      request         <= 1'b0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            request         <= 1'b1;
            state           <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            reg_rdata <= read_data;
            reg_ack   <= 1'b1;
            state     <= ACK;
          end
        end
        ACK: begin
          if (!reg_req) begin
            request <= 1'b0;
            state   <= DONE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
