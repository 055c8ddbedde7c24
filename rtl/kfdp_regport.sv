module kfdp_regport (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_we,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    ACKED
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   ack_q;

  // acknowledge level from the core
  // the level is reset in its own domain, so this synchronizer takes no reset
  kfdp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .d(ack_level),
    .q(ack_seen)
  );

  // four-phase handshake
  // a new request waits until the core has dropped the previous acknowledge
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      req_level <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !ack_seen) begin
            req_level <= 1'b1;
            state <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (ack_seen) begin
            req_level <= 1'b0;
            ack_q <= 1'b1;
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields, held while req_level is high
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && reg_req && !ack_seen) begin
      req_we <= reg_we;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // read data, stable in the core while its acknowledge is high
  always_ff @(posedge cfg_clk) begin
    if (state == WAIT_CORE && ack_seen) begin
      reg_rdata <= ack_rdata;
    end
  end

  // the acknowledge falls with the asynchronous reset assertion
  assign reg_ack = ack_q & cfg_rst_n;

endmodule
