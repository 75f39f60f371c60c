// Spare write line, shared by the heads. The pipeline lends it to one head at a time,
// for a write whose head still has a line in its own assembly registers, so that a head
// streaming writes keeps two lines on their way. The spare takes that head's beats and,
// with the last one, its front ID, and the line then waits until its bank takes it.
module mha_write_spare (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    head_reset,

  input  logic [3:0]    beat_valid,
  input  logic [3:0]    beat_last,
  input  logic [27:0]   beat_id,
  input  logic [1023:0] up_wdata,

  output logic          line_valid,
  output logic [6:0]    line_id,
  output logic          line_bank,
  output logic [511:0]  line_data,
  input  logic          line_grant
);

  logic         any_beat;
  logic         last_beat;
  logic [255:0] beat;
  logic [6:0]   id;
  logic [1:0]   holder;
  logic         line_done;
  logic         line_held;
  logic [255:0] low_half;
  logic [255:0] high_half;
  logic         low_clk;
  logic         high_clk;

  // Only the head that holds the spare sends beats to it, so the beats are ORed.
  always_comb begin
    beat = '0;
    id = '0;
    for (int head = 0; head < 4; head++) begin
      beat = beat | ({256{beat_valid[head]}} & up_wdata[256*head +: 256]);
      id = id | ({7{beat_valid[head]}} & beat_id[7*head +: 7]);
    end
  end

  assign any_beat = beat_valid != '0;
  assign last_beat = (beat_valid & beat_last) != '0;

  mha_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (any_beat && !last_beat),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  mha_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (last_beat),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= beat;
  end

  always_ff @(posedge high_clk) begin
    high_half <= beat;
  end

  // The line is dropped when the head it belongs to is reset.
  logic [1:0] beat_head;

  always_comb begin
    beat_head = '0;
    for (int head = 0; head < 4; head++) begin
      if (beat_valid[head]) begin
        beat_head = 2'(head);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder <= '0;
    end else if (last_beat) begin
      holder <= beat_head;
    end
    if (last_beat) begin
      line_id <= id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done <= 1'b0;
      line_held <= 1'b0;
    end else begin
      line_done <= last_beat && !head_reset[beat_head];
      line_held <= line_valid && !line_grant && !head_reset[holder];
    end
  end

  assign line_valid = line_done || line_held;
  assign line_bank = line_id[0];
  assign line_data = {high_half, low_half};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((beat_valid & (beat_valid - 4'd1)) == '0)
        else $error("write spare: beats from two heads in one cycle");
      assert (!(any_beat && line_valid && !line_grant))
        else $error("write spare: beat arrived while the spare line waits for its bank write");
    end
  end

endmodule
