// Shift testbench for the mha_top netlist with its heads
`timescale 1ns / 1ps

module mha_top_shift_tb;

  logic        test_clk = 1'b0;
  logic [22:0] scan_in;
  logic [22:0] scan_out;

  always #5 test_clk = !test_clk;

  // Functional inputs are left open. With scan_en high every scan flop takes SI, so
  // their X never reaches a chain.
  mha_top dut (
    .core_clk     (test_clk),
    .core_rst_n   (1'b1),
    .head_clk_0   (test_clk),
    .head_clk_1   (test_clk),
    .head_clk_2   (test_clk),
    .head_clk_3   (test_clk),
    .head_rst_n_0 (1'b1),
    .head_rst_n_1 (1'b1),
    .head_rst_n_2 (1'b1),
    .head_rst_n_3 (1'b1),
    .cfg_clk      (test_clk),
    .cfg_rst_n    (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_flush #(.CHAINS(23)) flush (
    .clk      (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
