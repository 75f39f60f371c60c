// Write-beat assembly for one head.
// The IDs of committed writes wait in a queue, and each pair of beats takes the front ID.
// Beat 0 lands in a staging register and moves into the line register with beat 1. If the
// line register still holds a line that waits for its bank, beat 1 is parked in a spare and
// the staged line moves in when the bank takes the waiting line. The pipeline holds a
// write's accept while two earlier lines of the head are unwritten, so no beat lands on a
// line that still waits.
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
  output logic         line_bank,
  output logic [511:0] line_data,
  input  logic         line_grant
);

  logic         high_next;
  logic         line_held;
  logic         spare_full;
  logic         line_free;
  logic         beat_first;
  logic         beat_second;
  logic         load_line;
  logic [255:0] staged_low;
  logic [255:0] spare_high;
  logic [255:0] low_half;
  logic [255:0] high_half;

  assign beat_first = up_wdata_valid && !high_next;
  assign beat_second = up_wdata_valid && high_next;
  assign line_free = !line_held || line_grant;
  assign load_line = line_free && (spare_full || beat_second);

  // beat registers
  // The line register's high half takes the spare or the arriving beat, so the line goes
  // to the buffer straight from flops and the 512-bit choice stays inside the buffer.
  logic staged_clk;
  logic spare_clk;
  logic line_clk;

  mha_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (beat_first),
    .test_enable (scan_en),
    .gclk        (staged_clk)
  );

  mha_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (beat_second && !line_free),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  mha_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (load_line),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_low <= up_wdata;
  end

  always_ff @(posedge spare_clk) begin
    spare_high <= up_wdata;
  end

  always_ff @(posedge line_clk) begin
    low_half <= staged_low;
    high_half <= spare_full ? spare_high : up_wdata;
  end

  // beat pairing and line states
  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      high_next <= 1'b0;
      line_held <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      if (up_wdata_valid) begin
        high_next <= !high_next;
      end
      line_held <= load_line || (line_held && !line_grant);
      spare_full <= (spare_full && !line_free) || (beat_second && !line_free);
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

  // The front ID's bank has a flop of its own, so the buffer's line choice starts from a
  // register and not from the queue select.
  logic next_bank;

  always_comb begin
    next_bank = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      next_bank = next_bank | (queue_head + 3'd1 == 3'(entry) && id_queue[entry][0]);
    end
  end

  always_ff @(posedge clk) begin
    if (line_grant && queue_count > 4'd1) begin
      line_bank <= next_bank;
    end else if (commit_valid && queue_count == 4'(line_grant)) begin
      line_bank <= commit_id[0];
    end
  end

  // line offered to its bank
  assign line_valid = line_held;

  always_comb begin
    line_id = '0;
    for (int entry = 0; entry < 8; entry++) begin
      line_id = line_id | ({7{queue_head == 3'(entry)}} & id_queue[entry]);
    end
  end
  assign line_data = {high_half, low_half};

  always_ff @(posedge clk) begin
    if (rst_n && !head_reset) begin
      assert (!(up_wdata_valid && spare_full && !line_free))
        else $error("write assembly: beat arrived while a staged line waits for the line register");
      assert (!(beat_second && spare_full))
        else $error("write assembly: second beat arrived while the spare is full");
      assert (!(line_valid && queue_count == 4'd0))
        else $error("write assembly: beat without a committed write");
      assert (!(queue_count != 4'd0 && line_bank != line_id[0]))
        else $error("write assembly: bank flop differs from the front ID");
      assert (!(commit_valid && !line_grant && queue_count == 4'd8))
        else $error("write assembly: ID queue overflow");
    end
  end

endmodule
