// Credit queue of decoded requests, kept until the top accepts them.
// Entries are offered to the top in order (a write only once its beats are claimed),
// sent on grants from the send pointer, and freed from the front on accepts. A refusal
// rewinds the send pointer to the front and flips the epoch, so the requests are sent
// again in the same order. A grant that arrives with a refusal is served first.
module mha_head_credit_queue #(
  parameter int CREDIT_DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          push,
  input  logic          push_write,
  input  logic [33:0]   push_line,
  input  logic [15:0]   push_tag,
  output logic          full,

  input  logic          write_claimed,
  output logic          write_accepted,

  input  logic          dn_grant,
  input  logic          dn_accept,
  input  logic          dn_refuse,

  output logic          up_req_push,
  output logic          up_req_valid,
  output logic          up_req_epoch,
  output logic          up_req_write,
  output logic [33:0]   up_req_line,
  output logic [15:0]   up_req_tag
);

  localparam int IW = $clog2(CREDIT_DEPTH);
  localparam int CW = $clog2(CREDIT_DEPTH + 1);

  function automatic logic [IW-1:0] advance(input logic [IW-1:0] index);
    return (index == IW'(CREDIT_DEPTH - 1)) ? '0 : index + IW'(1);
  endfunction

  // boundary input flops
  logic grant;
  logic accept;
  logic refuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      accept <= 1'b0;
      refuse <= 1'b0;
    end else begin
      grant <= dn_grant;
      accept <= dn_accept;
      refuse <= dn_refuse;
    end
  end

  // storage
  logic [IW-1:0] tail;
  logic [50:0]   entry [CREDIT_DEPTH];

  for (genvar e = 0; e < CREDIT_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [50:0] entry_data;

    mha_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == IW'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_write, push_line, push_tag};
    end

    assign entry[e] = entry_data;
  end

  // pointers and counts
  logic [IW-1:0] front;
  logic [IW-1:0] offer;
  logic [IW-1:0] send;
  logic [CW-1:0] count;
  logic [CW-1:0] unoffered;
  logic [CW-1:0] in_flight;
  logic [CW-1:0] claimed;
  logic          epoch;
  logic          offer_now;
  logic          offer_is_write;
  logic          front_is_write;

  assign full = (count == CW'(CREDIT_DEPTH));
  assign offer_is_write = entry[offer][50];
  assign front_is_write = entry[front][50];
  assign offer_now = (unoffered != '0) && (!offer_is_write || claimed != '0);
  assign write_accepted = accept && front_is_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      front <= '0;
      offer <= '0;
      send <= '0;
      count <= '0;
      unoffered <= '0;
      in_flight <= '0;
      claimed <= '0;
      epoch <= 1'b0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      if (offer_now) begin
        offer <= advance(offer);
      end
      if (accept) begin
        front <= advance(front);
      end
      count <= count + CW'(push) - CW'(accept);
      unoffered <= unoffered + CW'(push) - CW'(offer_now);
      claimed <= claimed + CW'(write_claimed) - CW'(offer_now && offer_is_write);

      // the refused request is the front one, so the next grant sends it again
      if (refuse) begin
        send <= front;
        in_flight <= '0;
        epoch <= !epoch;
      end else begin
        if (grant) begin
          send <= advance(send);
        end
        in_flight <= in_flight + CW'(grant) - CW'(accept);
      end
    end
  end

  // outputs to the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_req_push <= 1'b0;
      up_req_valid <= 1'b0;
    end else begin
      up_req_push <= offer_now;
      up_req_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      up_req_epoch <= epoch;
      {up_req_write, up_req_line, up_req_tag} <= entry[send];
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
        else $error("mha_head_credit_queue: push into a full queue");
      assert (!(grant && (count - unoffered - in_flight == '0)))
        else $error("mha_head_credit_queue: grant without an offered unsent request");
      assert (!(accept && in_flight == '0))
        else $error("mha_head_credit_queue: accept without a sent request");
      assert (!(accept && refuse))
        else $error("mha_head_credit_queue: accept and refuse in one cycle");
    end
  end

endmodule
