// Dual-clock FIFO with Gray pointers and a reset handshake between its two sides.
// Each side raises a hold flag as soon as its own reset asserts and keeps it until the
// other side echoes it back, and a side clears its pointers only while the other side
// is known to be blocked. The handshake flops are reset asynchronously like the
// synchronizers and stay out of scan.
module mha_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  scan_en,

  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_open,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic                  wr_in_reset,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_pop,
  output logic [DEPTH_LOG2:0]   rd_level,
  output logic                  rd_in_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
    logic [PW-1:0] result;
    result[PW-1] = value[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // reset handshake, write side
  logic wr_hold;
  logic wr_done;
  logic wr_ack;
  logic wr_seen;
  logic wr_ack_in;
  logic wr_block;
  logic wr_running;
  logic wr_clear;

  // reset handshake, read side
  logic rd_hold;
  logic rd_done;
  logic rd_ack;
  logic rd_seen;
  logic rd_ack_in;
  logic rd_block;
  logic rd_running;
  logic rd_clear;

  mha_sync2 #(.WIDTH(2)) u_sync_to_wr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({rd_hold, rd_ack}),
    .q     ({wr_seen, wr_ack_in})
  );

  mha_sync2 #(.WIDTH(2)) u_sync_to_rd (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({wr_hold, wr_ack}),
    .q     ({rd_seen, rd_ack_in})
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_hold <= 1'b1;
      wr_done <= 1'b0;
      wr_ack <= 1'b0;
    end else begin
      wr_ack <= wr_seen;
      if (wr_hold && wr_ack_in) begin
        wr_hold <= 1'b0;
        wr_done <= 1'b1;
      end else if (wr_done && !wr_ack_in) begin
        wr_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_hold <= 1'b1;
      rd_done <= 1'b0;
      rd_ack <= 1'b0;
    end else begin
      rd_ack <= rd_seen;
      if (rd_hold && rd_ack_in) begin
        rd_hold <= 1'b0;
        rd_done <= 1'b1;
      end else if (rd_done && !rd_ack_in) begin
        rd_done <= 1'b0;
      end
    end
  end

  // A side clears its pointers only when the other side is blocked: either the other
  // side holds its own request, or it has echoed ours while we still hold it.
  assign wr_block = wr_hold || wr_done || wr_seen;
  assign rd_block = rd_hold || rd_done || rd_seen;
  assign wr_clear = wr_seen || (wr_hold && wr_ack_in);
  assign rd_clear = rd_seen || (rd_hold && rd_ack_in);
  assign wr_in_reset = wr_block;
  assign rd_in_reset = rd_block;

  always_ff @(posedge wr_clk) begin
    wr_running <= !wr_block;
  end

  always_ff @(posedge rd_clk) begin
    rd_running <= !rd_block;
  end

  // write pointer
  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_bin_next;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] rd_gray_at_wr;
  logic [PW-1:0] rd_bin_at_wr;
  logic          wr_push;

  assign wr_push = wr_valid && wr_ready;
  assign wr_bin_next = wr_clear ? '0 : wr_bin + PW'(wr_push);

  always_ff @(posedge wr_clk) begin
    wr_bin <= wr_bin_next;
    wr_gray <= to_gray(wr_bin_next);
  end

  // Both pointer synchronizers are held clear while their side is blocked, so that a
  // pointer value from before the reset is never compared after it.
  mha_sync2 #(.WIDTH(PW)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_running),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);

  // The ready flop promises room for one more push after this edge. It is masked by the
  // hold and seen flops so that ready drops in the same cycle as a reset, including an
  // asynchronous assertion of our own reset.
  logic wr_ready_q;

  always_ff @(posedge wr_clk) begin
    if (wr_block) begin
      wr_ready_q <= 1'b0;
    end else begin
      wr_ready_q <= wr_open && ((wr_bin_next - rd_bin_at_wr) < PW'(DEPTH));
    end
  end

  assign wr_ready = wr_ready_q && !wr_hold && !wr_seen;

  // storage
  logic [WIDTH-1:0] memory [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    mha_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push && (wr_bin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign memory[entry] = entry_data;
  end

  // read pointer
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_bin_next;
  logic [PW-1:0] wr_gray_at_rd;
  logic [PW-1:0] wr_bin_at_rd;
  logic          rd_empty;

  mha_sync2 #(.WIDTH(PW)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_running),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign wr_bin_at_rd = from_gray(wr_gray_at_rd);
  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign rd_valid = !rd_empty && !rd_block;
  assign rd_level = rd_block ? '0 : wr_bin_at_rd - rd_bin;
  assign rd_data = memory[rd_bin[DEPTH_LOG2-1:0]];
  assign rd_bin_next = rd_clear ? '0 : rd_bin + PW'(rd_pop && rd_valid);

  always_ff @(posedge rd_clk) begin
    rd_bin <= rd_bin_next;
    rd_gray <= to_gray(rd_bin_next);
  end

  // checks
  // A reset that is low from the start makes no falling edge in simulation, so the
  // handshake flops keep their start values until the first edge of their clock.
  // Nothing is judged on a side before its reset has been low at an edge.
  logic rd_reset_seen = 1'b0;
  logic wr_reset_seen = 1'b0;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_reset_seen <= 1'b1;
    end
    if (rd_reset_seen && !rd_block) begin
      assert (!rd_pop || rd_valid)
        else $error("mha_async_fifo: pop from an empty FIFO");
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_reset_seen <= 1'b1;
    end
    if (wr_reset_seen && !wr_block) begin
      assert (!wr_push || ((wr_bin - rd_bin_at_wr) < PW'(DEPTH)))
        else $error("mha_async_fifo: push into a full FIFO");
    end
  end

endmodule
