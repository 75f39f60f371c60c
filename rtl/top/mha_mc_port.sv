// One memory-controller port with its own write-buffer bank (IDs with ID[0] equal to
// the MC). Committed reads go to the MC at once or through a two-entry read queue.
// Responses and picked work items share one header read per cycle (stage A) and finish
// a cycle later (stage B). A write issue reads its line from the bank at B and goes to
// the MC from stage C. Read data that its head cannot take at B is spilled into the
// read's own buffer line, and a write completion that finds no room is parked; both are
// retried later. Only this port spills into its bank, so a spill always gets the bank.
module mha_mc_port #(
  parameter logic BANK = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,

  output logic          mc_req_valid,
  output logic          mc_req_write,
  output logic [6:0]    mc_req_id,
  output logic [33:0]   mc_req_addr,
  output logic [511:0]  mc_req_data,
  input  logic          mc_req_credit,
  input  logic          mc_rsp_valid,
  input  logic          mc_rsp_write,
  input  logic [6:0]    mc_rsp_id,
  input  logic [511:0]  mc_rsp_data,
  output logic          mc_rsp_credit,

  input  logic          commit_read,
  input  logic [6:0]    commit_id,
  input  logic [33:0]   commit_line,
  output logic          commit_sent,

  input  logic [127:0]  work,
  input  logic [255:0]  id_head,
  input  logic [127:0]  id_write,
  input  logic [127:0]  id_drop,
  input  logic [127:0]  id_parked,
  input  logic [127:0]  id_retire,
  output logic          launch_valid,
  output logic [6:0]    launch_id,
  output logic          launch_issue,
  output logic          park_valid,
  output logic [6:0]    park_id,
  output logic          finish_valid,
  output logic [6:0]    finish_id,
  output logic [1:0]    finish_head,

  output logic          header_read_enable,
  output logic [6:0]    header_read_address,
  input  logic [60:0]   header_read_data,

  output logic          read_valid,
  output logic [5:0]    read_index,
  output logic          retry_valid,
  output logic [5:0]    retry_index,
  input  logic          retry_grant,
  input  logic [511:0]  bank_data,
  output logic          spill_valid,
  output logic [5:0]    spill_index,
  output logic [511:0]  spill_data,

  output logic          claim_line,
  output logic          claim_ndr,
  output logic [1:0]    claim_head,
  input  logic          claim_grant,
  output logic          deliver_line,
  output logic          deliver_ndr,
  output logic [1:0]    deliver_head,
  output logic [15:0]   deliver_tag,
  output logic [511:0]  deliver_data,

  output logic          free_valid,
  output logic [6:0]    free_id,
  output logic          release_valid,
  output logic [7:0]    release_entry
);

  typedef enum logic [1:0] {
    Response,
    Issue,
    Retry,
    Retire
  } kind_t;

  // The table only offers IDs of this bank, so ID[0] is not searched.
  logic [63:0] own_work;
  logic [63:0] own_write;
  logic [63:0] own_drop;
  logic [63:0] own_parked;
  logic [63:0] own_retire;

  for (genvar index = 0; index < 64; index++) begin : g_own
    assign own_work[index] = work[2*index + int'(BANK)];
    assign own_write[index] = id_write[2*index + int'(BANK)];
    assign own_drop[index] = id_drop[2*index + int'(BANK)];
    assign own_parked[index] = id_parked[2*index + int'(BANK)];
    assign own_retire[index] = id_retire[2*index + int'(BANK)];
  end

  // response input register
  logic         response_valid;
  logic         response_write;
  logic [6:0]   response_id;
  logic [511:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= mc_rsp_valid;
    end
    response_write <= mc_rsp_write;
    response_id <= mc_rsp_id;
    response_data <= mc_rsp_data;
  end

  // Every response is taken at stage A, so its credit goes back at once.
  logic [3:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'd8;
      mc_rsp_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + {3'd0, response_valid} - {3'd0, credits_owed != 4'd0};
      mc_rsp_credit <= credits_owed != 4'd0;
    end
  end

  // request credits
  logic       credit_in;
  logic [4:0] request_credits;
  logic       issue_launch;
  logic       read_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      request_credits <= '0;
    end else begin
      credit_in <= mc_req_credit;
      request_credits <= request_credits + {4'd0, credit_in}
                         - {4'd0, issue_launch} - {4'd0, read_send};
    end
  end

  // work pick, round robin over the bank's 64 IDs
  logic        pick_valid;
  logic [5:0]  pick_index;
  logic [5:0]  pick_pointer;
  logic [63:0] candidates;
  logic [63:0] upper;
  logic        upper_found;
  logic [5:0]  upper_index;
  logic        any_found;
  logic [5:0]  any_index;

  always_comb begin
    candidates = own_work;
    if (pick_valid) begin
      candidates[pick_index] = 1'b0;
    end
    upper = candidates & ({64{1'b1}} << pick_pointer);
  end

  mha_first_set #(.WIDTH(64)) u_upper (
    .bits  (upper),
    .found (upper_found),
    .index (upper_index)
  );

  mha_first_set #(.WIDTH(64)) u_any (
    .bits  (candidates),
    .found (any_found),
    .index (any_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_pointer <= '0;
    end else begin
      pick_valid <= any_found;
      if (any_found) begin
        pick_pointer <= (upper_found ? upper_index : any_index) + 6'd1;
      end
    end
    pick_index <= upper_found ? upper_index : any_index;
  end

  // The picked item is looked up by the pick register alone, so the response register
  // reaches the bank request through one gate only.
  logic  pick_write;
  logic  pick_parked;
  kind_t pick_kind;

  assign pick_write = own_write[pick_index];
  assign pick_parked = own_parked[pick_index];

  always_comb begin
    if (own_retire[pick_index]) begin
      pick_kind = Retire;
    end else if (pick_parked) begin
      pick_kind = Retry;
    end else begin
      pick_kind = Issue;
    end
  end

  // stage A
  logic       item;
  logic [6:0] stage_id;
  logic [5:0] stage_index;
  logic [1:0] stage_head;
  logic       stage_write;
  logic       stage_drop;
  kind_t      stage_kind;
  logic       stage_go;
  logic       can_issue;

  assign item = !response_valid && pick_valid;
  assign stage_index = response_valid ? response_id[6:1] : pick_index;
  assign stage_id = {stage_index, BANK};
  assign stage_head = id_head[2*stage_id +: 2];
  assign stage_write = response_valid ? response_write : pick_write;
  assign stage_drop = own_drop[stage_index];
  assign can_issue = request_credits != '0;

  always_comb begin
    if (response_valid) begin
      stage_kind = Response;
    end else begin
      stage_kind = pick_kind;
    end
  end

  assign header_read_enable = response_valid || pick_valid;
  assign header_read_address = stage_id;

  // A retried line is read at once and may lose its bank, while a write issue reads its
  // line in stage B, where its registered request always gets the bank. The retry is
  // found from one selected bit, which keeps the kind selects off the bank request.
  logic [63:0] retry_read;

  assign retry_read = own_parked & ~own_retire & ~own_write;
  assign retry_valid = item && retry_read[pick_index];
  assign retry_index = pick_index;

  assign claim_head = stage_head;
  // A retried line claims its head slot before the bank answers, so the bank arbiter is
  // kept off the claim path. It claims only while the bank has no spill or write-issue
  // read, the two accesses ahead of it, because a claim that loses the bank costs the
  // head a dispatch cycle.
  assign claim_line = (response_valid && !stage_drop && !stage_write)
                      || (item && stage_kind == Retry && !stage_write && !spill_valid && !read_valid);
  assign claim_ndr = (response_valid && !stage_drop && stage_write)
                     || (item && stage_kind == Retry && stage_write);

  always_comb begin
    case (stage_kind)
      Retire:  stage_go = 1'b1;
      Retry:   stage_go = claim_grant && (stage_write || retry_grant);
      Issue:   stage_go = can_issue;
      default: stage_go = 1'b0;
    endcase
  end

  assign launch_valid = item && stage_go;
  assign launch_id = stage_id;
  assign launch_issue = stage_kind == Issue;
  assign issue_launch = item && stage_kind == Issue && can_issue;

  // stage B
  logic         b_valid;
  kind_t        b_kind;
  logic [6:0]   b_id;
  logic [1:0]   b_head;
  logic         b_write;
  logic         b_drop;
  logic         b_direct;
  logic         b_stored;
  logic [511:0] b_data;
  logic [511:0] b_data_n;
  logic         b_issue;
  logic         b_finish;

  // The bank requests of stage B get flops of their own, so the buffer's line choice
  // starts from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      read_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      b_valid <= response_valid || launch_valid;
      read_valid <= issue_launch && stage_write;
      spill_valid <= response_valid && !stage_drop && !stage_write && !claim_grant;
    end
    b_kind <= stage_kind;
    b_id <= stage_id;
    b_head <= stage_head;
    b_write <= stage_write;
    b_drop <= stage_drop;
    b_direct <= claim_grant;
    b_stored <= !response_valid;
    b_data_n <= ~response_data;
  end

  // The line is kept inverted because the flops we map to (DFFHQN) have only an
  // inverted output, so no inverter is needed on either side of this register.
  assign b_data = ~b_data_n;

  assign deliver_head = b_head;
  assign deliver_tag = header_read_data[58:43];
  assign deliver_line = b_valid && !b_write && b_direct && (b_kind == Response || b_kind == Retry)
                        && !(b_kind == Response && b_drop);
  assign deliver_ndr = b_valid && b_write && b_direct && (b_kind == Response || b_kind == Retry)
                       && !(b_kind == Response && b_drop);
  assign deliver_data = ({512{!b_stored}} & b_data) | ({512{b_stored}} & bank_data);

  assign b_issue = b_valid && b_kind == Issue;
  assign read_index = b_id[6:1];

  // Undelivered read data goes into the read's own line, which no one else uses.
  assign spill_index = b_id[6:1];
  assign spill_data = b_data;

  assign park_valid = b_valid && b_kind == Response && !b_drop && !b_direct;
  assign park_id = b_id;

  always_comb begin
    b_finish = 1'b0;
    if (b_valid) begin
      case (b_kind)
        Response: b_finish = b_drop || b_direct;
        Retry:    b_finish = 1'b1;
        Retire:   b_finish = 1'b1;
        default:  b_finish = 1'b0;
      endcase
    end
  end

  assign finish_valid = b_finish;
  assign finish_id = b_id;
  assign finish_head = b_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      free_valid <= b_finish;
      // The hazard entry goes with the ID. A parked write completion keeps it until
      // the retry delivers the Cmp, or a younger request of its head to the same line
      // could be committed and complete first.
      release_valid <= b_finish;
    end
    free_id <= b_id;
    release_entry <= header_read_data[7:0];
  end

  // Stage C, where a write issue has its line from the bank. Its ID is free_id, which is
  // loaded from b_id every cycle.
  logic        c_issue;
  logic        c_write;
  logic [33:0] c_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_issue <= 1'b0;
    end else begin
      c_issue <= b_issue;
    end
    c_write <= b_write;
    c_line <= header_read_data[41:8];
  end

  // Committed reads wait here while a write issue holds the request register. A read
  // that finds both entries taken is offered again through the table.
  // Packed, because Yosys makes a memory of a small unpacked array and then names its
  // flops by merged word.
  logic [1:0][40:0] read_queue;
  logic [1:0]  queue_count;
  logic        send_commit;
  logic        push_commit;
  logic        request_free;

  assign request_free = !c_issue && request_credits > {4'd0, issue_launch};
  assign send_commit = commit_read && queue_count == 2'd0 && request_free;
  assign read_send = send_commit || (queue_count != 2'd0 && request_free);
  assign push_commit = commit_read && !send_commit && (queue_count != 2'd2 || read_send);
  assign commit_sent = send_commit || push_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push_commit) - 2'(read_send && !send_commit);
    end
    if (read_send && !send_commit) begin
      read_queue[0] <= read_queue[1];
    end
    if (push_commit) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && read_send)) begin
        read_queue[0] <= {commit_id, commit_line};
      end else begin
        read_queue[1] <= {commit_id, commit_line};
      end
    end
  end

  // MC request register, write data kept inverted like the B register
  logic [511:0] request_data_n;

  assign mc_req_data = ~request_data_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_req_valid <= 1'b0;
    end else begin
      mc_req_valid <= c_issue || read_send;
    end
    mc_req_write <= c_issue && c_write;
    if (c_issue) begin
      mc_req_id <= free_id;
      mc_req_addr <= c_line;
    end else if (send_commit) begin
      mc_req_id <= commit_id;
      mc_req_addr <= commit_line;
    end else begin
      {mc_req_id, mc_req_addr} <= read_queue[0];
    end
    request_data_n <= ~({512{c_issue && c_write}} & bank_data);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (request_credits <= 5'd16)
        else $error("MC port: more than 16 request credits");
      assert (!(b_valid && b_kind != Issue && header_read_data[60:59] != b_head))
        else $error("MC port: header and table disagree on the head");
      assert (!(b_valid && b_kind == Response && header_read_data[42] != b_write))
        else $error("MC port: response direction differs from the request");
      assert (!(response_valid && response_id[0] != BANK))
        else $error("MC port: response ID outside this port's bank");
      assert (!(commit_read && commit_id[0] != BANK))
        else $error("MC port: read committed with an ID of the other bank");
      assert (credits_owed <= 4'd8)
        else $error("MC port: response credit count above 8");
      assert (read_valid == (b_issue && b_write))
        else $error("MC port: bank read flop differs from stage B");
      assert (spill_valid == (b_valid && b_kind == Response && !b_drop && !b_write && !b_direct))
        else $error("MC port: spill flop differs from stage B");
    end
  end

endmodule
