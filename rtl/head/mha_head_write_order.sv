// Write-order queue. Every write header, good or failing, is kept in arrival order,
// because the rwd FIFO holds the beats of all of them in that order. A claim pointer
// reserves two beats per write as they arrive, and the credit queue offers a good write
// only once it is claimed. At the front a good write waits for its accept and sends its
// beats up, while a failing write drops its beats and then asks for its Err completion.
module mha_head_write_order #(
  parameter int DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          push,
  input  logic          push_good,
  input  logic [15:0]   push_tag,
  output logic          full,

  output logic          write_claimed,
  input  logic          write_accepted,

  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  input  logic [4:0]    beat_level,
  output logic          beat_pop,

  output logic          error_valid,
  output logic [15:0]   error_tag,
  input  logic          error_take,

  output logic          up_wdata_valid,
  output logic [255:0]  up_wdata
);

  localparam int IW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  function automatic logic [IW-1:0] advance(input logic [IW-1:0] index);
    return (index == IW'(DEPTH - 1)) ? '0 : index + IW'(1);
  endfunction

  // storage
  logic [IW-1:0] tail;
  logic [16:0]   entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [16:0] entry_data;

    mha_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == IW'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_good, push_tag};
    end

    assign entry[e] = entry_data;
  end

  // pointers and counts
  logic [IW-1:0] front;
  logic [IW-1:0] claim;
  logic [CW-1:0] count;
  logic [CW-1:0] unclaimed;
  logic [4:0]    reserved;
  logic [CW-1:0] accepted;
  logic          beat_index;
  logic          dropped;

  // claim
  logic claim_now;
  logic claim_good;
  logic [4:0] spare_beats;

  assign spare_beats = beat_level - reserved;
  assign claim_now = (unclaimed != '0) && (spare_beats >= 5'd2);
  assign claim_good = entry[claim][16];
  assign write_claimed = claim_now && claim_good;

  // front
  logic front_claimed;
  logic front_good;
  logic send_beat;
  logic drop_beat;
  logic front_done;

  assign front_claimed = (count != unclaimed);
  assign front_good = entry[front][16];
  // beat_valid only matters in the cycle where the rwd FIFO's read side is already in
  // reset and we are not yet: a claimed beat is otherwise always there.
  assign send_beat = front_claimed && front_good && (accepted != '0) && beat_valid;
  assign drop_beat = front_claimed && !front_good && !dropped && beat_valid;
  assign beat_pop = send_beat || drop_beat;

  assign error_valid = front_claimed && !front_good && dropped;
  assign error_tag = entry[front][15:0];

  assign front_done = (send_beat && beat_index) || (error_valid && error_take);

  assign full = (count == CW'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      front <= '0;
      claim <= '0;
      count <= '0;
      unclaimed <= '0;
      reserved <= '0;
      accepted <= '0;
      beat_index <= 1'b0;
      dropped <= 1'b0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      if (claim_now) begin
        claim <= advance(claim);
      end
      if (front_done) begin
        front <= advance(front);
      end
      count <= count + CW'(push) - CW'(front_done);
      unclaimed <= unclaimed + CW'(push) - CW'(claim_now);
      reserved <= reserved + (claim_now ? 5'd2 : 5'd0) - 5'(beat_pop);
      accepted <= accepted + CW'(write_accepted) - CW'(send_beat && beat_index);
      if (beat_pop) begin
        beat_index <= !beat_index;
      end
      if (drop_beat && beat_index) begin
        dropped <= 1'b1;
      end else if (front_done) begin
        dropped <= 1'b0;
      end
    end
  end

  // beats to the top
  logic wdata_clk;

  mha_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (send_beat),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    up_wdata <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_wdata_valid <= 1'b0;
    end else begin
      up_wdata_valid <= send_beat;
    end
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
      assert (!(push && full))
        else $error("mha_head_write_order: push into a full queue");
      assert (!(beat_pop && !beat_valid))
        else $error("mha_head_write_order: beat pulled from an empty rwd FIFO");
      assert (!(send_beat && !front_good))
        else $error("mha_head_write_order: beat sent for a failing write");
      assert (!(beat_pop && reserved == 5'd0))
        else $error("mha_head_write_order: beat pulled that no write reserved");
    end
  end

endmodule
