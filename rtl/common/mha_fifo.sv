// Single-clock FIFO, one clock gate per entry
module mha_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    front_data,
  output logic                empty,
  output logic                full,
  output logic [DEPTH_LOG2:0] count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2-1:0] write_index;
  logic [DEPTH_LOG2-1:0] read_index;
  logic [WIDTH-1:0]      memory [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + DEPTH_LOG2'(push);
      read_index <= read_index + DEPTH_LOG2'(pop);
      count <= count + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);
    end
  end

  assign empty = (count == '0);
  assign full = (count == (DEPTH_LOG2 + 1)'(DEPTH));
  assign front_data = memory[read_index];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    mha_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == DEPTH_LOG2'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign memory[entry] = entry_data;
  end

  // checks
  // rst_n can be a register without a reset of its own, which holds its start value at
  // the first edge, so nothing is judged before rst_n has been low at an edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(push && full && !pop))
        else $error("mha_fifo: push into a full FIFO");
      assert (!(pop && empty))
        else $error("mha_fifo: pop from an empty FIFO");
    end
  end

endmodule
