// Reset synchronizer for a domain's own reset
module mha_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  // async assert, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // In test mode the reset comes straight from the port, so the tester controls it.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
