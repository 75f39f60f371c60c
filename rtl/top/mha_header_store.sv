// Transaction headers by ID, stored twice so that each MC port has its own read port
module mha_header_store (
  input  logic         clk,

  input  logic         write_enable,
  input  logic [6:0]   write_id,
  input  logic [1:0]   write_head,
  input  logic [15:0]  write_tag,
  input  logic         write_write,
  input  logic [33:0]  write_line,
  input  logic [7:0]   write_entry,

  input  logic [1:0]   read_enable,
  input  logic [13:0]  read_id,
  output logic [121:0] read_data
);

  logic [63:0] header;

  assign header = {3'd0, write_head, write_tag, write_write, write_line, write_entry};

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    // The top three bits of every word are spare and written as zero.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] word;
    /* verilator lint_on UNUSEDSIGNAL */

    mha_rf_128x64 u_copy (
      .clk           (clk),
      .read_enable   (read_enable[copy]),
      .read_address  (read_id[7*copy +: 7]),
      .read_data     (word),
      .write_enable  (write_enable),
      .write_address (write_id),
      .write_data    (header)
    );

    assign read_data[61*copy +: 61] = word[60:0];
  end

endmodule
