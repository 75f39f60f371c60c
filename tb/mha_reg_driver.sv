// Management controller on the register port
module mha_reg_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import mha_tb_pkg::*;

  localparam int TIMEOUT = 400;
  localparam int RESET_GRACE = 2;

  bit busy;
  int reset_edges;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    busy = 1'b0;
    reset_edges = 0;
  end

  // ack only answers a request, and stays low in reset
  always @(posedge clk) begin
    if (env != null) begin
      if (!rst_n)
        reset_edges++;
      else
        reset_edges = 0;
      if (!rst_n && reset_edges > RESET_GRACE && reg_ack)
        env.fail("reg_ack high while cfg_rst_n is low");
      if (rst_n && !busy && reg_ack)
        env.fail("reg_ack high with no access");
      if (rst_n && $isunknown(reg_ack))
        env.fail("reg_ack unknown");
    end
  end

  // Four-phase access. ok is 0 when a cfg reset cut it short. Every drive
  // and sample is made 1 ns after the clock edge to keep clear of the DUT's flops.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int waited;
    rdata = '0;
    ok = 1'b0;
    busy = 1'b1;
    @(posedge clk);
    #1.0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge clk);
      #1.0;
      waited++;
    end while (rst_n && !reg_ack && waited < TIMEOUT);
    if (!rst_n) begin
      reg_req = 1'b0;
      busy = 1'b0;
      return;
    end
    if (!reg_ack) begin
      env.fail($sformatf("register access to %h not acknowledged", addr));
      reg_req = 1'b0;
      busy = 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      #1.0;
      waited++;
    end while (rst_n && reg_ack && waited < TIMEOUT);
    if (rst_n && reg_ack)
      env.fail($sformatf("reg_ack for %h does not fall", addr));
    ok = rst_n;
    busy = 1'b0;
  endtask

endmodule
