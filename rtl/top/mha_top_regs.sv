// Top register block: identification, head link enables and status
module mha_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [11:0] address,
  input  logic [3:0]  write_data,
  output logic [31:0] read_data,

  input  logic [3:0]  head_in_reset,
  input  logic        core_ready,
  input  logic [3:0]  head_in_flight,
  input  logic [7:0]  free_count,
  output logic [3:0]  link_control
);

  localparam logic [31:0] Identity = 32'h4D48_4131;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_control <= '0;
    end else if (write_valid && address == 12'h004) begin
      link_control <= write_data;
    end
  end

  always_comb begin
    case (address)
      12'h000: read_data = Identity;
      12'h004: read_data = {28'd0, link_control};
      12'h008: read_data = {20'd0, head_in_flight, 3'd0, core_ready, head_in_reset};
      12'h00C: read_data = {24'd0, free_count};
      default: read_data = '0;
    endcase
  end

endmodule
