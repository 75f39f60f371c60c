// Link input sample on the falling edge of head_clk
module mha_link_capture #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(negedge clk) begin
    q <= d;
  end

endmodule
