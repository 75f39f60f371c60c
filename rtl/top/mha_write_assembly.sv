// Write-beat assembly for one head.
// The IDs of committed writes wait in a queue, and each pair of beats takes the front ID.
// Beat 0 moves from the input register into the low half when beat 1 arrives, and the
// line then waits in both registers until its bank takes it. The pipeline sends the head
// a write's accept only when no other line of the head is waiting here, so no beat can
// arrive while a line waits.
module mha_write_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_reset,

  input  logic         commit_valid,
  input  logic [6:0]   commit_id,

  input  logic         up_wdata_valid,
  input  logic [255:0] up_wdata,

  output logic         line_valid,
  output logic [6:0]   line_id,
  output logic [511:0] line_data,
  input  logic         line_grant
);

  logic         beat_valid;
  logic         second_beat;
  logic         line_held;
  logic [255:0] beat_data;
  logic [255:0] low_half;
  logic         beat_clk;
  logic         low_clk;

  // boundary input register, loaded only with a beat
  mha_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (up_wdata_valid),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= up_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= up_wdata_valid;
    end
  end

  // beat pairing
  mha_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (beat_valid && !second_beat),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      second_beat <= 1'b0;
    end else if (beat_valid) begin
      second_beat <= !second_beat;
    end
  end

  // IDs of committed writes, oldest first
  logic [6:0] id_queue [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (commit_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (line_grant) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, commit_valid} - {3'd0, line_grant};
    end
    if (commit_valid) begin
      id_queue[queue_tail] <= commit_id;
    end
  end

  // assembled line
  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      line_held <= 1'b0;
    end else begin
      line_held <= line_valid && !line_grant;
    end
  end

  assign line_valid = (beat_valid && second_beat) || line_held;
  assign line_id = id_queue[queue_head];
  assign line_data = {beat_data, low_half};

  always_ff @(posedge clk) begin
    if (rst_n && !head_reset) begin
      assert (!(line_held && beat_valid))
        else $error("write assembly: beat arrived while a line waits for its bank write");
      assert (!(line_valid && queue_count == 4'd0))
        else $error("write assembly: beat without a committed write");
      assert (!(commit_valid && !line_grant && queue_count == 4'd8))
        else $error("write assembly: ID queue overflow");
    end
  end

endmodule
