// Core reset of mha_head in traffic, judged at its boundary toward the top
`timescale 1ns / 1ps

module mha_head_reset_tb;

  // clocks
  // head_clk starts off the core_clk grid, since the two are asynchronous.
  logic core_clk = 1'b0;
  logic head_clk = 1'b0;

  always #0.625 core_clk = !core_clk;
  initial #0.37 forever #1.0 head_clk = !head_clk;

  logic core_rst_n = 1'b0;
  logic head_rst_n = 1'b0;

  // link
  logic         m2s_req_valid = 1'b0;
  logic         m2s_req_ready;
  logic         m2s_req_write = 1'b0;
  logic [45:0]  m2s_req_addr = '0;
  logic [15:0]  m2s_req_tag = '0;
  logic         m2s_rwd_valid = 1'b0;
  logic         m2s_rwd_ready;
  logic [255:0] m2s_rwd_data = '0;
  logic         m2s_birsp_valid = 1'b0;
  logic         m2s_birsp_ready;
  logic [7:0]   m2s_birsp_bitag = '0;
  logic         m2s_bicf_valid = 1'b0;
  logic         m2s_bicf_ready;
  logic [15:0]  m2s_bicf_tag = '0;
  logic         s2m_ndr_valid;
  logic         s2m_ndr_ready = 1'b1;
  logic [1:0]   s2m_ndr_opcode;
  logic [15:0]  s2m_ndr_tag;
  logic         s2m_drs_valid;
  logic         s2m_drs_ready = 1'b1;
  logic [15:0]  s2m_drs_tag;
  logic [255:0] s2m_drs_data;
  logic         s2m_drs_last;
  logic         s2m_bisnp_valid;
  logic         s2m_bisnp_ready = 1'b1;
  logic [7:0]   s2m_bisnp_bitag;
  logic [45:0]  s2m_bisnp_addr;

  // boundary, head to top
  logic         up_req_push;
  logic         up_req_valid;
  logic         up_req_epoch;
  logic         up_req_write;
  logic [33:0]  up_req_line;
  logic [15:0]  up_req_tag;
  logic         up_wdata_valid;
  logic [255:0] up_wdata;
  logic         up_birsp_valid;
  logic [7:0]   up_birsp_bitag;
  logic         up_bicf_valid;
  logic [15:0]  up_bicf_tag;
  logic         up_s2m_credit;
  logic         up_reg_ack;
  logic [31:0]  up_reg_rdata;
  logic         up_in_reset;

  // boundary, top to head
  logic         dn_grant = 1'b0;
  logic         dn_accept = 1'b0;
  logic         dn_refuse = 1'b0;
  logic         dn_s2m_valid = 1'b0;
  logic [1:0]   dn_s2m_kind = '0;
  logic [1:0]   dn_s2m_opcode = '0;
  logic [15:0]  dn_s2m_tag = '0;
  logic         dn_s2m_last = 1'b0;
  logic [255:0] dn_s2m_data = '0;
  logic         dn_reg_valid = 1'b0;
  logic         dn_reg_write = 1'b0;
  logic [9:0]   dn_reg_addr = '0;
  logic [31:0]  dn_reg_wdata = '0;
  logic         dn_link_enable = 1'b0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  mha_head dut (.*);

  int failures = 0;
  string case_name = "power-on";
  bit link_judging = 1'b0;
  int link_edges = 0;

  task automatic fail(input string message);
    if (failures < 40) begin
      $display("HEAD_RESET FAIL at %0.3f ns (%0s): %0s", $realtime, case_name, message);
    end
    failures++;
  endtask

  // Host
  // Inputs change 0.2 ns after a rising head_clk edge and transfers are taken at the
  // edge. Every S2M channel is always ready.
  logic [62:0]  host_requests [$];
  logic [255:0] host_beats [$];
  logic [15:0]  host_completions [$];
  bit           host_drop = 1'b0;

  always @(posedge head_clk) begin
    if (m2s_req_valid && m2s_req_ready === 1'b1) begin
      host_requests.delete(0);
    end
    if (m2s_rwd_valid && m2s_rwd_ready === 1'b1) begin
      host_beats.delete(0);
    end
    if (!link_judging && s2m_ndr_valid === 1'b1) begin
      host_completions.push_back(s2m_ndr_tag);
    end
    if (!link_judging && s2m_drs_valid === 1'b1 && s2m_drs_last === 1'b1) begin
      host_completions.push_back(s2m_drs_tag);
    end
    #0.2;

    // A core reset loses every request, and the host is restarted with it.
    if (host_drop) begin
      host_requests.delete();
      host_beats.delete();
      host_completions.delete();
      host_drop = 1'b0;
    end
    m2s_req_valid = host_requests.size() != 0;
    if (host_requests.size() != 0) begin
      {m2s_req_write, m2s_req_addr, m2s_req_tag} = host_requests[0];
    end
    m2s_rwd_valid = host_beats.size() != 0;
    if (host_beats.size() != 0) begin
      m2s_rwd_data = host_beats[0];
    end
  end

  // Lines of decoder 0's window, set up as in the interface specification's example
  localparam logic [45:0] FIRST_HOST_LINE = 46'h48D159E;

  task automatic host_read(input int line, input logic [15:0] tag);
    host_requests.push_back({1'b0, FIRST_HOST_LINE + 46'(line), tag});
  endtask

  task automatic host_write(input int line, input logic [15:0] tag);
    host_requests.push_back({1'b1, FIRST_HOST_LINE + 46'(line), tag});
    host_beats.push_back({16{tag}});
    host_beats.push_back(~{16{tag}});
  endtask

  // Top
  // A top that follows the boundary protocol: while granting is set it grants offered
  // requests in two of every three cycles, so some stay queued, accepts each request in the cycle after it arrives, takes the
  // beats of accepted writes and answers reads with two DRS beats and writes with a
  // Cmp, within its 4 landing-buffer credits. Inputs change 0.2 ns after a rising
  // core_clk edge, so they also meet a netlist's clock tree.
  localparam logic [1:0] KIND_NDR = 2'd0;
  localparam logic [1:0] KIND_DRS = 2'd1;

  bit           top_reset = 1'b0;
  bit           granting = 1'b0;
  bit           link_open = 1'b0;
  int           offered = 0;
  int           grants = 0;
  int           cycle = 0;
  int           credits = 4;
  int           write_beats = 0;
  logic [16:0]  top_sent [$];
  logic [15:0]  top_writes [$];
  logic [20:0]  top_messages [$];
  logic [15:0]  top_sent_tags [$];

  always @(posedge core_clk) begin
    bit          grant;
    bit          accept;
    bit          send;
    logic [16:0] request;
    logic [20:0] message;
    grant = 1'b0;
    accept = 1'b0;
    send = 1'b0;
    message = '0;

    if (top_reset) begin
      offered = 0;
      credits = 4;
      write_beats = 0;
      top_sent.delete();
      top_writes.delete();
      top_messages.delete();
      top_sent_tags.delete();
    end else begin
      if (up_req_push === 1'b1) begin
        offered++;
      end
      if (up_req_valid === 1'b1) begin
        top_sent.push_back({up_req_write, up_req_tag});
        top_sent_tags.push_back(up_req_tag);
      end
      if (up_wdata_valid === 1'b1) begin
        write_beats++;
        if (write_beats == 2) begin
          write_beats = 0;
          top_messages.push_back({KIND_NDR, 2'd0, top_writes.pop_front(), 1'b0});
        end
      end
      if (up_s2m_credit === 1'b1) begin
        credits++;
      end

      // grant, accept
      cycle++;
      grant = granting && offered > 0 && cycle % 3 != 0;
      if (grant) begin
        offered--;
        grants++;
      end
      // A write is accepted only once the beats of the one before it are in.
      if (top_sent.size() != 0) begin
        request = top_sent[0];
        accept = !(request[16] && top_writes.size() != 0);
      end
      if (accept) begin
        top_sent.delete(0);
        if (request[16]) begin
          top_writes.push_back(request[15:0]);
        end else begin
          top_messages.push_back({KIND_DRS, 2'd0, request[15:0], 1'b0});
          top_messages.push_back({KIND_DRS, 2'd0, request[15:0], 1'b1});
        end
      end

      // A read's two beats go back to back, so beat 0 waits for two credits.
      if (top_messages.size() != 0) begin
        message = top_messages[0];
        if (message[20:19] == KIND_DRS && !message[0]) begin
          send = credits >= 2;
        end else begin
          send = credits >= 1;
        end
        if (send) begin
          top_messages.delete(0);
          credits--;
        end
      end
    end

    #0.2;
    dn_grant = grant;
    dn_accept = accept;
    dn_s2m_valid = send;
    dn_s2m_kind = message[20:19];
    dn_s2m_opcode = message[18:17];
    dn_s2m_tag = message[16:1];
    dn_s2m_last = message[0];
    dn_s2m_data = {16{message[16:1]}};
    dn_link_enable = link_open && !top_reset;
  end

  task automatic write_register(input logic [9:0] offset, input logic [31:0] value);
    int waited;
    @(posedge core_clk);
    #0.2;
    dn_reg_valid = 1'b1;
    dn_reg_write = 1'b1;
    dn_reg_addr = offset;
    dn_reg_wdata = value;
    @(posedge core_clk);
    #0.2;
    dn_reg_valid = 1'b0;
    waited = 0;
    while (up_reg_ack !== 1'b1 && waited < 20) begin
      @(negedge core_clk);
      waited++;
    end
    if (up_reg_ack !== 1'b1) begin
      fail($sformatf("no up_reg_ack for the write of offset %h", offset));
    end
  endtask

  // Decoder 0 maps HPA[51:28] 0x10 to 0x13 onto DPA[39:28] 0x20 to 0x23, region 2.
  task automatic program_head();
    write_register(10'h000, 32'h10);
    write_register(10'h004, 32'h4);
    write_register(10'h008, 32'h20);
    write_register(10'h100, 32'h4);
  endtask

  // Boundary checks
  // From the first core_clk edge of a reset until the head is out of it and the top's
  // sweep would be done, every valid, push, ack and credit toward the top must be low.
  // Outputs are read at the falling edge, half a cycle after the edge that set them.
  localparam int SWEEP_CYCLES = 128;

  bit judging = 1'b0;
  bit reset_shown = 1'b0;
  int judged_cycles = 0;

  task automatic check_quiet(input string name, input logic value);
    if (value !== 1'b0) begin
      fail($sformatf("%0s is %b in cycle %0d of the core reset", name, value, judged_cycles));
    end
  endtask

  always @(negedge core_clk) begin
    if (judging) begin
      judged_cycles++;
      check_quiet("up_req_push", up_req_push);
      check_quiet("up_req_valid", up_req_valid);
      check_quiet("up_wdata_valid", up_wdata_valid);
      check_quiet("up_birsp_valid", up_birsp_valid);
      check_quiet("up_bicf_valid", up_bicf_valid);
      check_quiet("up_s2m_credit", up_s2m_credit);
      check_quiet("up_reg_ack", up_reg_ack);
      if (up_in_reset === 1'b1) begin
        reset_shown = 1'b1;
      end
    end
  end

  // Link checks
  // The reset reaches the link side through the crossing handshakes, so every link
  // ready and valid must be low from the fifth rising head_clk edge after the fall
  // until the link is opened again.
  always @(posedge head_clk) begin
    if (link_judging) begin
      link_edges++;
      if (link_edges > 4 && {m2s_req_ready, m2s_rwd_ready, m2s_birsp_ready, m2s_bicf_ready,
                             s2m_ndr_valid, s2m_drs_valid, s2m_bisnp_valid} !== 7'b0) begin
        fail($sformatf("link port active at head_clk edge %0d of the core reset (readys %b%b%b%b, valids %b%b%b)",
                       link_edges, m2s_req_ready, m2s_rwd_ready, m2s_birsp_ready, m2s_bicf_ready,
                       s2m_ndr_valid, s2m_drs_valid, s2m_bisnp_valid));
      end
    end
  end

  bit condition;

  // Reset and recovery
  // The top holds its grants until at least four requests are offered. The reset falls
  // 'offset' ns after an edge at which dn_grant is high (edge k) and stays low for
  // 'width' ns. The 60 ps pulses fall and rise before edge k + 1.
  task automatic bring_up();
    link_open = 1'b1;
    program_head();
    granting = 1'b1;
  endtask

  task automatic reset_case(input string name, input real offset, input real width, input bit busy,
                            input int first_tag);
    int waited;
    case_name = name;
    granting = 1'b0;
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 1) begin
        host_write(i, 16'(first_tag + i));
      end else begin
        host_read(i, 16'(first_tag + i));
      end
    end

    waited = 0;
    while (offered < 4 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (offered < 4) begin
      fail("fewer than 4 requests offered");
    end
    granting = 1'b1;

    // edge k: the third grant or later, with requests still queued, and in a busy case
    // an accept and an S2M message in the same cycle
    waited = 0;
    do begin
      @(posedge core_clk);
      #0.3;
      condition = dn_grant && grants >= 3 && offered > 0 && (!busy || (dn_accept && dn_s2m_valid));
      waited++;
    end while (!condition && waited < 400);
    if (!condition) begin
      fail("no edge with a grant and requests queued");
    end
    @(posedge core_clk);
    $display("%0s: edge k at %0.3f ns, dn_grant %b dn_accept %b dn_s2m_valid %b, %0d requests offered and unsent",
             name, $realtime, dn_grant, dn_accept, dn_s2m_valid, offered);
    #(offset);
    core_rst_n = 1'b0;
    top_reset = 1'b1;
    granting = 1'b0;
    link_open = 1'b0;
    host_drop = 1'b1;
    link_edges = 0;
    link_judging = 1'b1;
    $display("%0s: core_rst_n low at %0.3f ns for %0.3f ns", name, $realtime, width);
    fork
      begin
        @(posedge core_clk);
        judged_cycles = 0;
        reset_shown = 1'b0;
        judging = 1'b1;
      end
      begin
        #(width);
        core_rst_n = 1'b1;
      end
    join

    // The head shows the reset on up_in_reset and drops it once its handshakes are over.
    wait (core_rst_n === 1'b1);
    waited = 0;
    while (!reset_shown && waited < 20) begin
      @(negedge core_clk);
      waited++;
    end
    if (!reset_shown) begin
      fail("up_in_reset never high");
    end
    condition = 1'b0;
    waited = 0;
    while (!condition && waited < 400) begin
      @(negedge core_clk);
      condition = up_in_reset === 1'b0;
      waited++;
    end
    if (!condition) begin
      fail("up_in_reset still high 400 core cycles after the release");
    end
    repeat (SWEEP_CYCLES) @(negedge core_clk);
    judging = 1'b0;
    $display("%0s: boundary judged for %0d core cycles", name, judged_cycles);

    // recovery: requests after the reset go through, and none from before it
    top_reset = 1'b0;
    link_judging = 1'b0;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      host_read(20 + i, 16'(first_tag + 32 + i));
    end
    condition = 1'b0;
    waited = 0;
    while (!condition && waited < 600) begin
      @(negedge core_clk);
      condition = host_completions.size() >= 4 && top_messages.size() == 0 && top_sent.size() == 0;
      waited++;
    end
    if (!condition) begin
      fail($sformatf("the 4 reads after the reset did not complete (%0d completions)", host_completions.size()));
    end
    for (int i = 0; i < 4; i++) begin
      if (i >= top_sent_tags.size() || top_sent_tags[i] !== 16'(first_tag + 32 + i)) begin
        fail($sformatf("request %0d sent after the reset has tag %h", i,
                       i < top_sent_tags.size() ? top_sent_tags[i] : 16'hxxxx));
      end
      if (i >= host_completions.size() || host_completions[i] !== 16'(first_tag + 32 + i)) begin
        fail($sformatf("completion %0d after the reset has tag %h", i,
                       i < host_completions.size() ? host_completions[i] : 16'hxxxx));
      end
    end
    if (top_sent_tags.size() != 4 || host_completions.size() != 4) begin
      fail($sformatf("%0d requests sent and %0d completions after the reset, 4 expected",
                     top_sent_tags.size(), host_completions.size()));
    end
    host_completions.delete();
  endtask

  // sequence
  initial begin
    #20.3;
    head_rst_n = 1'b1;
    #7.1;
    core_rst_n = 1'b1;
    condition = 1'b0;
    for (int waited = 0; waited < 100 && !condition; waited++) begin
      @(negedge core_clk);
      condition = up_in_reset === 1'b0;
    end
    if (!condition) begin
      fail("up_in_reset still high after power-on");
    end
    bring_up();

    reset_case("pulse_60ps_after_edge", 0.40, 0.06, 1'b0, 16'h1000);
    reset_case("pulse_60ps_before_edge", 1.14, 0.06, 1'b0, 16'h2000);
    reset_case("pulse_60ps_busy", 0.40, 0.06, 1'b1, 16'h3000);
    reset_case("pulse_3_cycles", 0.50, 3.75, 1'b1, 16'h4000);
    reset_case("reset_50_cycles", 0.50, 62.5, 1'b0, 16'h5000);

    if (failures != 0) begin
      $display("HEAD_RESET FAIL: %0d failed checks", failures);
      $fatal(1);
    end
    $display("HEAD_RESET PASS: 5 core resets, every boundary output toward the top low from the reset's first edge");
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("HEAD_RESET FAIL: not finished after 20 us");
    $fatal(1);
  end

endmodule
