// Per-ID state of every transaction between commit and ID free.
// Each ID records its head, direction and phase (before the MC, at the MC, completion
// parked, finishing). From these the table offers the MC port of the ID's bank its work:
// MC issue, retry of a parked completion, or retirement of a transaction whose head was
// reset.
module mha_transaction_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   head_reset,

  input  logic         commit_valid,
  input  logic [6:0]   commit_id,
  input  logic [1:0]   commit_head,
  input  logic         commit_write,
  input  logic         commit_snooped,
  input  logic         commit_sent,

  input  logic         write_ready_valid,
  input  logic [6:0]   write_ready_id,

  input  logic [1:0]   fill_valid,
  input  logic [13:0]  fill_id,

  input  logic [1:0]   launch_valid,
  input  logic [13:0]  launch_id,
  input  logic [1:0]   launch_issue,

  input  logic [1:0]   park_valid,
  input  logic [13:0]  park_id,

  input  logic [1:0]   finish_valid,
  input  logic [13:0]  finish_id,
  input  logic [3:0]   finish_head,

  output logic [127:0] work,
  output logic [255:0] id_head,
  output logic [127:0] id_write,
  output logic [127:0] id_drop,
  output logic [127:0] id_parked,
  output logic [127:0] id_retire,
  output logic [3:0]   head_busy
);

  localparam logic [1:0] BeforeMc = 2'd0;
  localparam logic [1:0] AtMc = 2'd1;
  localparam logic [1:0] Parked = 2'd2;
  localparam logic [1:0] Finishing = 2'd3;

  logic [127:0] busy;
  logic [127:0] ready;
  logic [127:0] filled;
  logic [255:0] phase;

  for (genvar id = 0; id < 128; id++) begin : g_id
    logic       committed;
    logic       launched;
    logic       issued;
    logic       parked;
    logic       finished;
    logic       filled_now;
    logic [1:0] state;
    logic       issue_wanted;

    // events for this ID, all from the port of its bank
    localparam int Port = id % 2;

    assign committed = commit_valid && commit_id == 7'(id);
    assign launched = launch_valid[Port] && launch_id[7*Port +: 7] == 7'(id);
    assign issued = launch_issue[Port];
    assign parked = park_valid[Port] && park_id[7*Port +: 7] == 7'(id);
    assign finished = finish_valid[Port] && finish_id[7*Port +: 7] == 7'(id);
    assign filled_now = fill_valid[Port] && fill_id[7*Port +: 7] == 7'(id);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[id] <= 1'b0;
        phase[2*id +: 2] <= BeforeMc;
        id_drop[id] <= 1'b0;
      end else if (committed) begin
        busy[id] <= 1'b1;
        phase[2*id +: 2] <= commit_sent ? AtMc : BeforeMc;
        id_drop[id] <= head_reset[commit_head];
      end else begin
        if (finished) begin
          busy[id] <= 1'b0;
        end
        if (launched) begin
          phase[2*id +: 2] <= issued ? AtMc : Finishing;
        end else if (parked) begin
          phase[2*id +: 2] <= Parked;
        end
        if (busy[id] && head_reset[id_head[2*id +: 2]]) begin
          id_drop[id] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (committed) begin
        id_head[2*id +: 2] <= commit_head;
        id_write[id] <= commit_write;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || committed) begin
        ready[id] <= committed && !commit_snooped;
        filled[id] <= 1'b0;
      end else begin
        if (write_ready_valid && write_ready_id == 7'(id)) begin
          ready[id] <= 1'b1;
        end
        if (filled_now) begin
          filled[id] <= 1'b1;
        end
      end
    end

    // offered work
    assign state = phase[2*id +: 2];
    assign issue_wanted = busy[id] && state == BeforeMc
                          && (id_write[id] ? filled[id] && ready[id] : !id_drop[id]);
    assign id_parked[id] = busy[id] && state == Parked;
    // A dropped write that snooped keeps its ID, and so its hazard entry and BITag, until
    // its snoop slot has no response outstanding: reused at once, a late BIRsp to the old
    // snoop would clear a bit of the new one.
    assign id_retire[id] = busy[id] && id_drop[id]
                           && ((state == BeforeMc && !(id_write[id] && filled[id]) && (!id_write[id] || ready[id]))
                               || state == Parked);
    assign work[id] = issue_wanted || (id_parked[id] && !id_drop[id]) || id_retire[id];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(committed && busy[id]))
          else $error("transaction table: ID %0d committed while busy", id);
        assert (!(finished && !busy[id]))
          else $error("transaction table: ID %0d freed twice", id);
      end
    end
  end

  // transactions in flight per head
  logic [7:0] head_count [4];

  always_ff @(posedge clk) begin
    for (int head = 0; head < 4; head++) begin
      if (!rst_n) begin
        head_count[head] <= '0;
      end else begin
        head_count[head] <= head_count[head]
                            + 8'(commit_valid && commit_head == 2'(head))
                            - 8'(finish_valid[0] && finish_head[1:0] == 2'(head))
                            - 8'(finish_valid[1] && finish_head[3:2] == 2'(head));
      end
    end
  end

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      head_busy[head] = head_count[head] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int head = 0; head < 4; head++) begin
        assert (head_count[head] <= 8'd128) else $error("transaction table: head %0d count out of range", head);
        assert ((head_count[head] != '0) == ((busy & head_ids(2'(head))) != '0))
          else $error("transaction table: head %0d count disagrees with the busy IDs", head);
        for (int port = 0; port < 2; port++) begin
          assert (!(finish_valid[port] && id_head[2*finish_id[7*port +: 7] +: 2] != finish_head[2*port +: 2]))
            else $error("transaction table: ID %0d finished for the wrong head", finish_id[7*port +: 7]);
        end
      end
    end
  end

  function automatic logic [127:0] head_ids(input logic [1:0] head);
    logic [127:0] ids;
    for (int id = 0; id < 128; id++) begin
      ids[id] = id_head[2*id +: 2] == head;
    end
    return ids;
  endfunction

endmodule
