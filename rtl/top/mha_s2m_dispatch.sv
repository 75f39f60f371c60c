// S2M dispatch for one head: puts read data, completions, BIConflictAck and snoops into
// the head's landing buffer in one committed order, one message per cycle on S2M credits.
// An MC port claims a slot a cycle ahead. A read line is granted only when a credit is
// free for its beat 0 and no other line is being sent, so beat 0 goes out in the delivery
// cycle and only beat 1 is kept. Write completions wait in a short tag queue.
module mha_s2m_dispatch (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           head_reset,

  input  logic [1:0]     claim_line,
  input  logic [1:0]     claim_ndr,
  output logic [1:0]     claim_grant,
  input  logic [1:0]     deliver_line,
  input  logic [1:0]     deliver_ndr,
  input  logic [31:0]    deliver_tag,
  input  logic [1023:0]  deliver_data,

  input  logic           snoop_valid,
  input  logic [7:0]     snoop_bitag,
  input  logic [33:0]    snoop_line,
  output logic           snoop_taken,

  input  logic           up_bicf_valid,
  input  logic [15:0]    up_bicf_tag,
  input  logic           up_s2m_credit,

  output logic           dn_s2m_valid,
  output logic [1:0]     dn_s2m_kind,
  output logic [1:0]     dn_s2m_opcode,
  output logic [15:0]    dn_s2m_tag,
  output logic           dn_s2m_last,
  output logic [255:0]   dn_s2m_data
);

  localparam logic [1:0] KindNdr = 2'd0;
  localparam logic [1:0] KindDrs = 2'd1;
  localparam logic [1:0] KindSnoop = 2'd2;
  localparam logic [1:0] OpcodeCmp = 2'd0;
  localparam logic [1:0] OpcodeConflictAck = 2'd2;

  // boundary input registers
  logic        bicf_in;
  logic [15:0] bicf_tag_in;
  logic        credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bicf_in <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      bicf_in <= up_bicf_valid;
      credit_in <= up_s2m_credit;
    end
    bicf_tag_in <= up_bicf_tag;
  end

  // line in delivery and its second beat
  logic         line_claimed;
  logic         beat_valid;
  logic [15:0]  beat_tag;
  logic [255:0] beat_data;
  logic         beat_clk;
  logic         line_now;

  assign line_now = deliver_line != '0;

  // completion tags
  logic        ndr_valid;
  logic [15:0] ndr_tag;
  logic        ndr_pop;
  logic [2:0]  ndr_count;
  logic [1:0]  ndr_claimed;
  logic        ndr_first;
  logic        ndr_second;

  // BIConflict tags, one per BISnp the host may hold
  logic        bicf_valid;
  logic [15:0] bicf_tag;
  logic        bicf_pop;
  logic [3:0]  bicf_count;

  logic [2:0]  credits;
  logic [2:0]  credits_free;

  // message choice: the line's beats, then completions, acks and snoops
  logic send_beat;
  logic send_ndr;
  logic send_bicf;
  logic send_snoop;
  logic any_send;

  always_comb begin
    send_ndr = 1'b0;
    send_bicf = 1'b0;
    send_snoop = 1'b0;
    send_beat = beat_valid && credits_free != '0;
    if (!line_now && !beat_valid && credits_free != '0 && !head_reset) begin
      if (ndr_valid) begin
        send_ndr = 1'b1;
      end else if (bicf_valid) begin
        send_bicf = 1'b1;
      end else if (snoop_valid && !line_claimed) begin
        send_snoop = 1'b1;
      end
    end
  end

  assign any_send = line_now || send_beat || send_ndr || send_bicf || send_snoop;
  assign snoop_taken = send_snoop;
  assign ndr_pop = send_ndr;
  assign bicf_pop = send_bicf;

  // claims for the next cycle
  logic       claim_turn;
  logic       line_pick;
  logic       line_ok;
  logic [2:0] ndr_room;
  logic [2:0] credits_after;

  assign credits_after = credits_free - 3'(any_send);

  // A line waits for queued completions, since the read it carries may be younger than
  // a write to the same line whose Cmp is still queued.
  assign line_ok = !line_claimed && !(beat_valid && !send_beat) && credits_after != '0 && !head_reset
                   && !ndr_valid;
  assign line_pick = claim_line == 2'b11 ? claim_turn : claim_line[1];
  assign ndr_room = 3'd4 - ndr_count - 3'(ndr_claimed[0]) - 3'(ndr_claimed[1]);

  always_comb begin
    claim_grant = '0;
    if (line_ok && claim_line != '0) begin
      claim_grant[line_pick] = 1'b1;
    end
    if (!head_reset) begin
      if (ndr_room >= 3'd2) begin
        claim_grant = claim_grant | claim_ndr;
      end else if (ndr_room == 3'd1 && claim_ndr != '0) begin
        claim_grant[claim_ndr == 2'b11 ? claim_turn : claim_ndr[1]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      line_claimed <= 1'b0;
      ndr_claimed <= '0;
      claim_turn <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      line_claimed <= (claim_grant & claim_line) != '0;
      ndr_claimed <= claim_grant & claim_ndr;
      if (claim_line == 2'b11 || claim_ndr == 2'b11) begin
        claim_turn <= !claim_turn;
      end
      beat_valid <= line_now || (beat_valid && !send_beat);
    end
  end

  mha_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (line_now),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_tag <= deliver_line[1] ? deliver_tag[31:16] : deliver_tag[15:0];
    beat_data <= ({256{deliver_line[0]}} & deliver_data[511:256])
                 | ({256{deliver_line[1]}} & deliver_data[1023:768]);
  end

  // Both ports can deliver a completion in one cycle, so the queue takes two.
  assign ndr_first = deliver_ndr != '0;
  assign ndr_second = deliver_ndr == 2'b11;

  logic [15:0] ndr_queue [4];
  logic [1:0]  ndr_head;
  logic [1:0]  ndr_tail;

  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      ndr_head <= '0;
      ndr_tail <= '0;
      ndr_count <= '0;
    end else begin
      ndr_head <= ndr_head + 2'(ndr_pop);
      ndr_tail <= ndr_tail + 2'(ndr_first) + 2'(ndr_second);
      ndr_count <= ndr_count + 3'(ndr_first) + 3'(ndr_second) - 3'(ndr_pop);
    end
    if (ndr_first) begin
      ndr_queue[ndr_tail] <= deliver_ndr[0] ? deliver_tag[15:0] : deliver_tag[31:16];
    end
    if (ndr_second) begin
      ndr_queue[ndr_tail + 2'd1] <= deliver_tag[31:16];
    end
  end

  assign ndr_valid = ndr_count != '0;

  always_comb begin
    ndr_tag = '0;
    for (int entry = 0; entry < 4; entry++) begin
      ndr_tag = ndr_tag | ({16{ndr_head == 2'(entry)}} & ndr_queue[entry]);
    end
  end

  // BIConflict queue, one gated clock per entry
  logic [2:0]  bicf_head;
  logic [2:0]  bicf_tail;
  logic [15:0] bicf_queue [8];

  for (genvar entry = 0; entry < 8; entry++) begin : g_bicf
    logic        entry_clk;
    logic [15:0] entry_tag;

    mha_clock_gate u_gate (
      .clk         (clk),
      .enable      (bicf_in && bicf_tail == 3'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag <= bicf_tag_in;
    end

    assign bicf_queue[entry] = entry_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      bicf_head <= '0;
      bicf_tail <= '0;
      bicf_count <= '0;
    end else begin
      bicf_head <= bicf_head + 3'(bicf_pop);
      bicf_tail <= bicf_tail + 3'(bicf_in);
      bicf_count <= bicf_count + 4'(bicf_in) - 4'(bicf_pop);
    end
  end

  assign bicf_valid = bicf_count != '0;

  always_comb begin
    bicf_tag = '0;
    for (int entry = 0; entry < 8; entry++) begin
      bicf_tag = bicf_tag | ({16{bicf_head == 3'(entry)}} & bicf_queue[entry]);
    end
  end

  // S2M credits, all four restored while the head is in reset
  // A returned credit is spent in the cycle it arrives. The loop through the head's
  // landing buffer is then 5 cycles, and 4 credits carry 0.8 messages per cycle, above
  // the 0.625 of a head reading at its link rate.
  assign credits_free = credits + 3'(credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n || head_reset) begin
      credits <= 3'd4;
    end else begin
      credits <= credits_after;
    end
  end

  // Output register. Its sources never meet in one cycle (one port delivers to a head at
  // a time, and never while a beat is held), so each is ANDed with its own select and ORed.
  logic [255:0] data_out;
  logic [15:0]  tag_out;
  logic [255:0] data_n;

  assign data_out = ({256{deliver_line[0]}} & deliver_data[255:0])
                    | ({256{deliver_line[1]}} & deliver_data[767:512])
                    | ({256{send_beat}} & beat_data)
                    | ({256{send_snoop}} & {214'd0, snoop_bitag, snoop_line});
  assign tag_out = ({16{deliver_line[0]}} & deliver_tag[15:0])
                   | ({16{deliver_line[1]}} & deliver_tag[31:16])
                   | ({16{send_beat}} & beat_tag)
                   | ({16{send_ndr}} & ndr_tag)
                   | ({16{send_bicf}} & bicf_tag);

  // The data are kept inverted because the flops we map to (DFFHQN) have only an
  // inverted output, so the flop drives the boundary without an inverter.
  assign dn_s2m_data = ~data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_s2m_valid <= 1'b0;
    end else begin
      dn_s2m_valid <= any_send && !head_reset;
    end
    if (line_now || send_beat) begin
      dn_s2m_kind <= KindDrs;
    end else if (send_snoop) begin
      dn_s2m_kind <= KindSnoop;
    end else begin
      dn_s2m_kind <= KindNdr;
    end
    dn_s2m_opcode <= send_bicf ? OpcodeConflictAck : OpcodeCmp;
    dn_s2m_last <= send_beat;
    dn_s2m_tag <= tag_out;
    data_n <= ~data_out;
  end

  always_ff @(posedge clk) begin
    if (rst_n && !head_reset) begin
      assert (!(any_send && credits_free == '0))
        else $error("S2M dispatch: credit underflow");
      assert (!(credits == 3'd4 && credit_in && !any_send))
        else $error("S2M dispatch: credit returned above four");
      assert (!(line_now && beat_valid))
        else $error("S2M dispatch: line delivered while a beat is pending");
      assert (!(bicf_count == 4'd8 && bicf_in && !bicf_pop))
        else $error("S2M dispatch: BIConflict queue overflow");
      assert (!(ndr_count + 3'(ndr_first) + 3'(ndr_second) - 3'(ndr_pop) > 3'd4))
        else $error("S2M dispatch: completion queue overflow");
      assert (deliver_line != 2'b11)
        else $error("S2M dispatch: two lines delivered in one cycle");
    end
  end

endmodule
