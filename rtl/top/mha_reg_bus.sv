// Register bus: one access at a time, either to the top block or to a head block.
// A head access is a one-cycle request on that head's dn_reg port and ends with
// its up_reg_ack. Unmapped addresses finish at once and read as zero.
module mha_reg_bus (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  output logic         top_write,
  output logic [11:0]  top_address,
  output logic [3:0]   top_write_data,
  input  logic [31:0]  top_read_data,

  output logic [3:0]   dn_reg_valid,
  output logic         dn_reg_write,
  output logic [9:0]   dn_reg_addr,
  output logic [31:0]  dn_reg_wdata,
  input  logic [3:0]   up_reg_ack,
  input  logic [127:0] up_reg_rdata
);

  logic [3:0]   head_ack;
  logic [127:0] head_rdata;
  logic         waiting;
  logic [3:0]   block;
  logic         head_block;

  // boundary input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ack <= '0;
    end else begin
      head_ack <= up_reg_ack;
    end
    head_rdata <= up_reg_rdata;
  end

  assign block = access_addr[15:12];
  assign head_block = block >= 4'd1 && block <= 4'd4 && access_addr[11:10] == 2'd0;

  assign top_write = access_valid && access_write && block == 4'd0;
  assign top_address = access_addr[11:0];
  assign top_write_data = access_wdata[3:0];

  // head request and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_reg_valid <= '0;
      waiting <= 1'b0;
      access_done <= 1'b0;
    end else begin
      dn_reg_valid <= '0;
      access_done <= 1'b0;
      if (access_valid && head_block) begin
        dn_reg_valid[2'(block - 4'd1)] <= 1'b1;
        waiting <= 1'b1;
      end else if (access_valid) begin
        access_done <= 1'b1;
      end
      if (waiting && head_ack != '0) begin
        waiting <= 1'b0;
        access_done <= 1'b1;
      end
    end
    if (access_valid) begin
      dn_reg_write <= access_write;
      dn_reg_addr <= access_addr[9:0];
      dn_reg_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= block == 4'd0 && !access_write ? top_read_data : '0;
    end else if (waiting) begin
      for (int head = 0; head < 4; head++) begin
        if (head_ack[head]) begin
          access_rdata <= access_write ? '0 : head_rdata[32*head +: 32];
        end
      end
    end
  end

endmodule
