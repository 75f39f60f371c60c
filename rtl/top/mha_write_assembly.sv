// Write-beat assembly for one head.
// The IDs of committed writes wait in a queue, and each pair of beats takes the front ID
// with its last beat. A line goes into this head's own registers or into the shared spare
// line, as the pipeline chose with the write's accept, and each beat goes from the
// boundary straight into its half. The pipeline sends an accept only to a place with no
// line waiting, so no beat can arrive while a line waits there.
module mha_write_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_reset,

  input  logic         commit_valid,
  input  logic [6:0]   commit_id,
  input  logic         accept_valid,
  input  logic         accept_spare,

  input  logic         up_wdata_valid,
  input  logic [255:0] up_wdata,

  output logic         line_valid,
  output logic [6:0]   line_id,
  output logic         line_bank,
  output logic [511:0] line_data,
  input  logic         line_grant,

  output logic         spare_beat,
  output logic         spare_last,
  output logic [6:0]   front_id
);

  logic         high_next;
  logic         line_done;
  logic         line_held;
  logic         to_spare;
  logic         own_beat;
  logic         last_beat;
  logic [255:0] low_half;
  logic [255:0] high_half;
  logic         low_clk;
  logic         high_clk;

  assign own_beat = up_wdata_valid && !to_spare;
  assign last_beat = up_wdata_valid && high_next;

  // boundary input registers, one for each beat of a line
  mha_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (own_beat && !high_next),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  mha_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (own_beat && high_next),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= up_wdata;
  end

  always_ff @(posedge high_clk) begin
    high_half <= up_wdata;
  end

  // beat pairing
  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      high_next <= 1'b0;
      line_done <= 1'b0;
    end else begin
      if (up_wdata_valid) begin
        high_next <= !high_next;
      end
      line_done <= last_beat && !to_spare;
    end
  end

  // places of accepted lines whose beats are still to come, oldest first
  logic [1:0] place_count;
  logic       place_second;

  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      place_count <= '0;
    end else begin
      place_count <= place_count + 2'(accept_valid) - 2'(last_beat);
    end
    if (last_beat) begin
      to_spare <= place_second;
    end
    if (accept_valid) begin
      if (place_count == 2'd0 || (place_count == 2'd1 && last_beat)) begin
        to_spare <= accept_spare;
      end else begin
        place_second <= accept_spare;
      end
    end
  end

  assign spare_beat = up_wdata_valid && to_spare;
  assign spare_last = high_next;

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
      if (last_beat) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, commit_valid} - {3'd0, last_beat};
    end
    if (commit_valid) begin
      id_queue[queue_tail] <= commit_id;
    end
  end

  always_comb begin
    front_id = '0;
    for (int entry = 0; entry < 8; entry++) begin
      front_id = front_id | ({7{queue_head == 3'(entry)}} & id_queue[entry]);
    end
  end

  // assembled line, with its ID in a flop so that the buffer's choice starts from registers
  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      line_held <= 1'b0;
    end else begin
      line_held <= line_valid && !line_grant;
    end
    if (last_beat && !to_spare) begin
      line_id <= front_id;
    end
  end

  assign line_valid = line_done || line_held;
  assign line_bank = line_id[0];
  assign line_data = {high_half, low_half};

  always_ff @(posedge clk) begin
    if (rst_n && !head_reset) begin
      assert (!(own_beat && line_valid && !line_grant))
        else $error("write assembly: beat arrived while a line waits for its bank write");
      assert (!(up_wdata_valid && (queue_count == 4'd0 || place_count == 2'd0)))
        else $error("write assembly: beat without a committed and accepted write");
      assert (!(commit_valid && !last_beat && queue_count == 4'd8))
        else $error("write assembly: ID queue overflow");
      assert (!(accept_valid && !last_beat && place_count == 2'd2))
        else $error("write assembly: more than two lines on their way");
    end
  end

endmodule
