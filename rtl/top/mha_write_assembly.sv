// Write-beat assembly for one head.
// The IDs of committed writes wait in a queue, and each pair of beats takes the front ID.
// Beats go from the boundary straight into two line slots, taken in turn, and a line
// waits in its slot until its bank takes it, oldest first. The pipeline holds a write's
// accept while two earlier lines of the head are unwritten, so a beat never lands in a
// slot whose line still waits.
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
  logic         fill_slot;
  logic         offer_slot;
  logic [1:0]   slot_full;
  logic [511:0] slot_line [2];

  // boundary input registers, one for each beat of each slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [255:0] low_half;
    logic [255:0] high_half;
    logic         low_clk;
    logic         high_clk;

    mha_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (up_wdata_valid && !high_next && fill_slot == slot[0]),
      .test_enable (scan_en),
      .gclk        (low_clk)
    );

    mha_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (up_wdata_valid && high_next && fill_slot == slot[0]),
      .test_enable (scan_en),
      .gclk        (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_half <= up_wdata;
    end

    always_ff @(posedge high_clk) begin
      high_half <= up_wdata;
    end

    assign slot_line[slot] = {high_half, low_half};
  end

  // beat pairing and slot turns
  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      high_next <= 1'b0;
      fill_slot <= 1'b0;
      offer_slot <= 1'b0;
    end else begin
      if (up_wdata_valid) begin
        high_next <= !high_next;
      end
      if (up_wdata_valid && high_next) begin
        fill_slot <= !fill_slot;
      end
      if (line_grant) begin
        offer_slot <= !offer_slot;
      end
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

  // assembled lines, offered oldest first
  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      slot_full <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_full[slot] <= (slot_full[slot] && !(line_grant && offer_slot == 1'(slot)))
                           || (up_wdata_valid && high_next && fill_slot == 1'(slot));
      end
    end
  end

  assign line_valid = slot_full[offer_slot];

  always_comb begin
    line_id = '0;
    for (int entry = 0; entry < 8; entry++) begin
      line_id = line_id | ({7{queue_head == 3'(entry)}} & id_queue[entry]);
    end
  end
  assign line_data = slot_line[offer_slot];

  always_ff @(posedge clk) begin
    if (rst_n && !head_reset) begin
      assert (!(up_wdata_valid && slot_full[fill_slot] && !(line_grant && offer_slot == fill_slot)))
        else $error("write assembly: beat arrived in a slot whose line waits for its bank write");
      assert (!(line_valid && queue_count == 4'd0))
        else $error("write assembly: beat without a committed write");
      assert (!(queue_count != 4'd0 && line_bank != line_id[0]))
        else $error("write assembly: bank flop differs from the front ID");
      assert (!(commit_valid && !line_grant && queue_count == 4'd8))
        else $error("write assembly: ID queue overflow");
    end
  end

endmodule
