// Head register block: HDM decoders, pool permission bitmap and error counter
module mha_head_regs (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          dn_reg_valid,
  input  logic          dn_reg_write,
  input  logic [9:0]    dn_reg_addr,
  input  logic [31:0]   dn_reg_wdata,
  output logic          up_reg_ack,
  output logic [31:0]   up_reg_rdata,

  input  logic          error_done,

  output logic [95:0]   dec_base,
  output logic [95:0]   dec_size,
  output logic [47:0]   dec_dpa,
  output logic [255:0]  permit
);

  // request flops
  logic        access;
  logic        access_write;
  logic [7:0]  access_word;
  logic [31:0] access_wdata;

  logic        aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= dn_reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= dn_reg_write;
    aligned <= (dn_reg_addr[1:0] == 2'b00);
    access_word <= dn_reg_addr[9:2];
    access_wdata <= dn_reg_wdata;
  end

  // word decode
  logic       in_decoders;
  logic [1:0] decoder;
  logic [1:0] field;
  logic       in_permit;
  logic [2:0] permit_word;
  logic       is_errors;

  // A misaligned address is treated as unmapped.
  assign in_decoders = aligned && (access_word[7:4] == 4'h0);
  assign decoder = access_word[3:2];
  assign field = access_word[1:0];
  assign in_permit = aligned && (access_word[7:3] == 5'b01000);
  assign permit_word = access_word[2:0];
  assign is_errors = aligned && (access_word == 8'h80);

  // storage
  // Fields are kept as arrays and indexed whole, so every tool reads the same writes.
  logic [15:0] errors;
  logic [23:0] base_field [4];
  logic [23:0] size_field [4];
  logic [11:0] dpa_field [4];
  logic [31:0] permit_field [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        base_field[d] <= '0;
        size_field[d] <= '0;
        dpa_field[d] <= '0;
      end
      for (int w = 0; w < 8; w++) begin
        permit_field[w] <= '0;
      end
    end else if (access && access_write) begin
      for (int d = 0; d < 4; d++) begin
        if (in_decoders && decoder == 2'(d) && field == 2'd0) begin
          base_field[d] <= access_wdata[23:0];
        end
        if (in_decoders && decoder == 2'(d) && field == 2'd1) begin
          size_field[d] <= access_wdata[23:0];
        end
        if (in_decoders && decoder == 2'(d) && field == 2'd2) begin
          dpa_field[d] <= access_wdata[11:0];
        end
      end
      for (int w = 0; w < 8; w++) begin
        if (in_permit && permit_word == 3'(w)) begin
          permit_field[w] <= access_wdata;
        end
      end
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_decoder
    assign dec_base[d*24 +: 24] = base_field[d];
    assign dec_size[d*24 +: 24] = size_field[d];
    assign dec_dpa[d*12 +: 12] = dpa_field[d];
  end

  for (genvar w = 0; w < 8; w++) begin : g_permit
    assign permit[w*32 +: 32] = permit_field[w];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (error_done) begin
      errors <= errors + 16'd1;
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (in_decoders) begin
      case (field)
        2'd0: read_data = {8'h00, base_field[decoder]};
        2'd1: read_data = {8'h00, size_field[decoder]};
        2'd2: read_data = {20'h00000, dpa_field[decoder]};
        default: read_data = '0;
      endcase
    end else if (in_permit) begin
      read_data = permit_field[permit_word];
    end else if (is_errors) begin
      read_data = {16'h0000, errors};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_reg_ack <= 1'b0;
      up_reg_rdata <= '0;
    end else begin
      up_reg_ack <= access;
      if (access && !access_write) begin
        up_reg_rdata <= read_data;
      end else if (access) begin
        up_reg_rdata <= '0;
      end
    end
  end

endmodule
