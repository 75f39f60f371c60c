// Shift testbench for the mha_head netlist
`timescale 1ns / 1ps

module mha_head_shift_tb;

  logic       test_clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 test_clk = !test_clk;

  // Functional inputs are left open. With scan_en high every scan flop takes SI, so
  // their X never reaches a chain.
  mha_head dut (
    .core_clk   (test_clk),
    .core_rst_n (1'b1),
    .head_clk   (test_clk),
    .head_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_flush #(.CHAINS(4)) flush (
    .clk      (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
