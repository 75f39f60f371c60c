// Register port handshake and its crossing from cfg_clk into core_clk.
// The request is registered in cfg_clk together with its address and data, then
// synchronized into core_clk, where the access is run once the request is seen
// high. The core-side acknowledge level is synchronized back and the read data is
// taken into cfg_clk in the same cycle as reg_ack rises.
module mha_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_running,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // cfg_clk side
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_level;
  logic        ack_seen;
  logic [31:0] access_result;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= reg_req;
      reg_ack <= ack_seen;
    end
    if (reg_req && !request) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
    if (ack_seen && !reg_ack) begin
      reg_rdata <= access_result;
    end
  end

  mha_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // core_clk side
  typedef enum logic [1:0] {
    Idle,
    Access,
    Acknowledge
  } state_t;

  state_t      state;
  logic        request_seen;

  mha_sync2 #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Address and data have been stable in cfg_clk flops since before the request
  // reached the synchronizer, so they are sampled here without their own sync.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= Idle;
      access_valid <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        Idle: begin
          if (request_seen && cfg_running) begin
            state <= Access;
            access_valid <= 1'b1;
          end
        end
        Access: begin
          if (access_done) begin
            state <= state_t'(cfg_running ? Acknowledge : Idle);
            ack_level <= cfg_running;
          end
        end
        default: begin
          if (!request_seen || !cfg_running) begin
            state <= Idle;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
    if (state == Idle && request_seen) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
    if (access_done) begin
      access_result <= access_rdata;
    end
  end

endmodule
