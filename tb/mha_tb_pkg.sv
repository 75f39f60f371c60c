// Bench state shared by the agents, the scoreboard and the scenarios
package mha_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mha_model_pkg::*;

  class mha_request;
    int head;
    bit write;
    hpa_line_t hpa;
    dpa_line_t dpa;
    logic [15:0] tag;
    line_data_t data;
    bit expect_error;
    bit presented;
    bit beats_queued;
    realtime start_time;
    int link_order;
    mha_write_record record;
    bit first_beat_seen;
    realtime first_beat_time;
    logic [255:0] low_half;
    logic [15:0] conflict_tag;
    bit conflict_pending;
    bit conflict_check;
    bit ack_before_data;
    line_data_t value_at_snoop;
  endclass

  class mha_snoop;
    logic [7:0] bitag;
    hpa_line_t hpa;
    dpa_line_t dpa;
    realtime ready_time;
    bit conflict_sent;
    bit conflict_acked;
    logic [15:0] conflict_tag;
  endclass

  typedef class mha_env;

  localparam int SNOOPS_OUTSTANDING = 8;

  // One host and its link controller
  class mha_host;
    int head;
    mha_env env;

    mha_request pending [$];
    mha_request outstanding [logic [15:0]];
    logic [255:0] beats [$];
    logic [7:0] responses [$];
    logic [15:0] conflicts [$];
    mha_snoop snoops [$];
    mha_snoop conflict_wait [logic [15:0]];

    logic [15:0] next_tag;
    logic [15:0] next_conflict_tag;
    int accepted_count;

    // knobs
    int snoop_depth;
    int snoop_delay_min;
    int snoop_delay_max;
    bit snoop_hold;
    bit conflict_mode;
    int ready_percent;
    int valid_percent;
    bit expect_not_ready;

    // statistics
    int completed;
    int errors_seen;
    int lines_done;
    int snoops_seen;
    int conflicts_sent;
    int acks_before_data;
    int resets_seen;
    int first_cycle_accepts;

    function new(int index, mha_env owner);
      head = index;
      env = owner;
      next_tag = 16'h0000;
      next_conflict_tag = 16'h5A3C ^ 16'(index);
      accepted_count = 0;
      snoop_depth = 4;
      snoop_delay_min = 0;
      snoop_delay_max = 20;
      snoop_hold = 0;
      conflict_mode = 0;
      ready_percent = 100;
      valid_percent = 100;
      expect_not_ready = 0;
      completed = 0;
      errors_seen = 0;
      lines_done = 0;
      snoops_seen = 0;
      conflicts_sent = 0;
      acks_before_data = 0;
      resets_seen = 0;
      first_cycle_accepts = 0;
    endfunction

    function logic [15:0] take_tag();
      logic [15:0] tag;
      do begin
        tag = next_tag;
        next_tag = (next_tag + 16'd1) & 16'h7FFF;
      end while (outstanding.exists(tag));
      return tag;
    endfunction

    // BIConflict tags come from a 16-bit congruential sequence, so every bit of the
    // tag path takes both values within a few conflicts.
    function logic [15:0] take_conflict_tag();
      logic [15:0] tag;
      do begin
        tag = next_conflict_tag;
        next_conflict_tag = next_conflict_tag * 16'h6255 + 16'h3619;
      end while (conflict_wait.exists(tag));
      return tag;
    endfunction

    function mha_request queue_request(bit write, hpa_line_t hpa, line_data_t data);
      mha_request request;
      request = new();
      request.head = head;
      request.write = write;
      request.hpa = hpa;
      request.data = data;
      request.tag = 16'hFFFF;
      request.presented = 0;
      request.beats_queued = 0;
      request.first_beat_seen = 0;
      request.conflict_pending = 0;
      request.conflict_check = 0;
      request.ack_before_data = 0;
      pending.push_back(request);
      return request;
    endfunction

    function bit idle();
      return pending.size() == 0 && outstanding.size() == 0 && beats.size() == 0
             && responses.size() == 0 && conflicts.size() == 0 && snoops.size() == 0
             && conflict_wait.size() == 0;
    endfunction

    function bit has_open_request(dpa_line_t line);
      foreach (outstanding[tag]) begin
        if (outstanding[tag].dpa == line && !outstanding[tag].expect_error)
          return 1;
      end
      return 0;
    endfunction

    // Present the next request. A write's beats go out from the same cycle.
    function mha_request present();
      mha_request request;
      if (pending.size() == 0)
        return null;
      request = pending[0];
      if (!request.presented) begin
        request.tag = take_tag();
        request.presented = 1;
      end
      if (request.write && !request.beats_queued) begin
        beats.push_back(request.data[255:0]);
        beats.push_back(request.data[511:256]);
        request.beats_queued = 1;
      end
      return request;
    endfunction

    function void accepted(mha_request request, realtime now);
      void'(pending.pop_front());
      request.start_time = now;
      request.link_order = accepted_count;
      accepted_count++;
      request.expect_error = !env.decoder[head].decode(request.hpa, request.dpa);
      outstanding[request.tag] = request;
      if (!request.expect_error) begin
        if (request.write)
          request.record = env.memory.begin_write(head, request.dpa, request.data, now);
        else
          env.read_opened(request.dpa);
      end
    endfunction

    function void ndr(logic [1:0] opcode, logic [15:0] tag, realtime now);
      mha_request request;
      env.progress(now);
      if (opcode == NDR_BICF_ACK) begin
        if (!conflict_wait.exists(tag)) begin
          env.fail($sformatf("head %0d: BIConflictAck tag %h with no BIConflict outstanding", head, tag));
          return;
        end
        conflict_wait[tag].conflict_acked = 1;
        conflict_wait.delete(tag);
        foreach (outstanding[t]) begin
          if (outstanding[t].conflict_pending && outstanding[t].conflict_tag == tag && !outstanding[t].first_beat_seen)
            outstanding[t].ack_before_data = 1;
        end
        return;
      end
      if (!outstanding.exists(tag)) begin
        env.fail($sformatf("head %0d: NDR opcode %0d for tag %h that is not outstanding", head, opcode, tag));
        return;
      end
      request = outstanding[tag];
      if (opcode == NDR_ERR) begin
        if (!request.expect_error)
          env.fail($sformatf("head %0d: Err for tag %h (%s %h) that decodes and is permitted", head, tag,
                             request.write ? "write" : "read", request.hpa));
        env.decoder[head].errors++;
        errors_seen++;
        finish(request);
        return;
      end
      if (opcode != NDR_CMP) begin
        env.fail($sformatf("head %0d: NDR opcode %0d for tag %h", head, opcode, tag));
        finish(request);
        return;
      end
      if (request.expect_error) begin
        env.fail($sformatf("head %0d: Cmp for tag %h, a request that must fail (hpa %h)", head, tag, request.hpa));
        finish(request);
        return;
      end
      if (!request.write) begin
        env.fail($sformatf("head %0d: Cmp for read tag %h", head, tag));
        finish(request);
        return;
      end
      env.write_done(request, now);
      lines_done++;
      finish(request);
    endfunction

    function void drs(logic [15:0] tag, logic [255:0] data, logic last, realtime now);
      mha_request request;
      line_data_t line;
      string problem;
      env.progress(now);
      problem = env.order[head].drs_beat(tag, last);
      if (problem != "")
        env.fail($sformatf("head %0d: %s", head, problem));
      if (!outstanding.exists(tag)) begin
        env.fail($sformatf("head %0d: DRS for tag %h that is not outstanding", head, tag));
        return;
      end
      request = outstanding[tag];
      if (request.write || request.expect_error) begin
        env.fail($sformatf("head %0d: DRS for tag %h, a %s", head, tag,
                           request.write ? "write" : "request that must fail"));
        if (last)
          finish(request);
        return;
      end
      if (!request.first_beat_seen) begin
        check_line_order(request);
        request.first_beat_seen = 1;
        request.first_beat_time = now;
        request.low_half = data;
        return;
      end
      line = {data, request.low_half};
      if (!env.memory.read_legal(request.dpa, line, request.start_time, request.first_beat_time))
        env.fail($sformatf("head %0d: read tag %h of line %h returned %h, which no commit order allows",
                           head, tag, request.dpa, line[63:0]));
      if (request.ack_before_data && request.conflict_check)
        acks_before_data++;
      if (request.ack_before_data && request.conflict_check && line == request.value_at_snoop)
        env.fail($sformatf("head %0d: read tag %h came after its BIConflictAck with the data from before the snoop",
                           head, tag));
      env.read_done(request, line, now);
      lines_done++;
      finish(request);
    endfunction

    // Requests of one head to one line complete in link order. A read counts as
    // complete once its first data beat has reached the host, so its data must not
    // pass the completion of an older write to the line.
    function void check_line_order(mha_request request);
      if (request.expect_error)
        return;
      foreach (outstanding[tag]) begin
        mha_request older;
        older = outstanding[tag];
        if (!older.expect_error && older.dpa == request.dpa && older.link_order < request.link_order) begin
          if (request.write)
            env.fail($sformatf("head %0d: write tag %h on line %h completed before the older %s tag %h",
                               head, request.tag, request.dpa, kind(older), tag));
          else
            env.fail($sformatf("head %0d: read tag %h on line %h delivered data before the completion of the older %s tag %h",
                               head, request.tag, request.dpa, kind(older), tag));
        end
      end
    endfunction

    function string kind(mha_request request);
      if (request.write)
        return "write";
      return "read";
    endfunction

    function void finish(mha_request request);
      if (request.write || !request.first_beat_seen)
        check_line_order(request);
      outstanding.delete(request.tag);
      completed++;
    endfunction

    function void snoop(logic [7:0] bitag, hpa_line_t hpa, realtime now);
      mha_snoop entry;
      string problem;
      snoops_seen++;
      entry = new();
      entry.bitag = bitag;
      entry.hpa = hpa;
      entry.conflict_sent = 0;
      entry.conflict_acked = 0;
      entry.ready_time = now + real'($urandom_range(snoop_delay_max, snoop_delay_min)) * 2.0;
      if (!env.snoop_target(head, hpa, entry.dpa)) begin
        env.fail($sformatf("head %0d: BISnp address %h is the reverse decode of no line that this head read", head, hpa));
        return;
      end
      problem = env.order[head].snoop(env.holders.may_be_snooped(head, entry.dpa));
      if (problem != "")
        env.fail($sformatf("head %0d: %s (line %h)", head, problem, entry.dpa));
      foreach (snoops[i])
        if (snoops[i].bitag == bitag)
          env.fail($sformatf("head %0d: BISnp BITag %h while a snoop with that BITag is unanswered", head, bitag));
      foreach (responses[i])
        if (responses[i] == bitag)
          env.fail($sformatf("head %0d: BISnp BITag %h before its BIRsp was sent", head, bitag));
      snoops.push_back(entry);
      if (snoops.size() + responses.size() > SNOOPS_OUTSTANDING)
        env.fail($sformatf("head %0d: %0d snoops outstanding", head, snoops.size() + responses.size()));
    endfunction

    // Work on the oldest snoop: answer it, or first raise a BIConflict
    function void step(realtime now);
      mha_snoop entry;
      if (snoops.size() == 0 || snoop_hold)
        return;
      entry = snoops[0];
      if (now < entry.ready_time)
        return;
      if (conflict_mode && !entry.conflict_sent && has_open_request(entry.dpa)) begin
        entry.conflict_sent = 1;
        entry.conflict_tag = take_conflict_tag();
        conflict_wait[entry.conflict_tag] = entry;
        conflicts.push_back(entry.conflict_tag);
        conflicts_sent++;
        foreach (outstanding[t]) begin
          if (outstanding[t].dpa == entry.dpa && !outstanding[t].write && !outstanding[t].first_beat_seen
              && !outstanding[t].expect_error) begin
            outstanding[t].conflict_pending = 1;
            outstanding[t].conflict_tag = entry.conflict_tag;
            outstanding[t].conflict_check = !env.evictions_possible && env.holders.holds(head, entry.dpa)
                                            && env.memory.foreign_write_open(entry.dpa, head);
            if (outstanding[t].conflict_check)
              outstanding[t].value_at_snoop = env.holders.value[head][entry.dpa];
          end
        end
        return;
      end
      if (entry.conflict_sent && !entry.conflict_acked)
        return;
      env.holders.drop(head, entry.dpa);
      responses.push_back(entry.bitag);
      void'(snoops.pop_front());
    endfunction

    // Everything in flight is lost, and a presented request is offered again
    function void lose_all(realtime now);
      resets_seen++;
      foreach (outstanding[tag]) begin
        mha_request request;
        request = outstanding[tag];
        if (!request.expect_error) begin
          if (request.write)
            env.memory.lose_write(request.record);
          else
            env.lost_reads.push_back(request.dpa);
        end
      end
      env.held_at_reset[head].delete();
      foreach (env.mc_line_owner[line])
        if (env.mc_line_owner[line] == head)
          env.held_at_reset[head].push_back(line);
      outstanding.delete();
      beats.delete();
      foreach (pending[i])
        pending[i].beats_queued = 0;
      responses.delete();
      conflicts.delete();
      snoops.delete();
      conflict_wait.delete();
      env.holders.drop_all(head);
      env.order[head].reset();
      env.settle_pending = 1;
    endfunction
  endclass

  class mha_env;
    mha_decoder_model decoder [HEADS];
    mha_memory_model memory;
    mha_holder_model holders;
    mha_s2m_order_model order [HEADS];
    mha_host host [HEADS];

    dpa_line_t snoop_map [HEADS][hpa_line_t];
    int open_reads [dpa_line_t];
    dpa_line_t lost_reads [$];
    bit settle_pending;
    bit evictions_possible;

    bit mc_id_busy [IDS];
    int mc_line_busy [dpa_line_t];
    int mc_line_owner [dpa_line_t];
    int mc_set_lines [64];
    dpa_line_t held_at_reset [HEADS][$];

    int failures;
    realtime last_progress;
    int total_lines;

    function new();
      memory = new();
      holders = new();
      for (int head = 0; head < HEADS; head++) begin
        decoder[head] = new();
        order[head] = new();
        host[head] = new(head, this);
        holders.stale_sharers[head] = 0;
      end
      settle_pending = 0;
      evictions_possible = 1;
      failures = 0;
      last_progress = 0;
      total_lines = 0;
      for (int id = 0; id < IDS; id++)
        mc_id_busy[id] = 0;
      for (int set = 0; set < 64; set++)
        mc_set_lines[set] = 0;
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (failures >= 20) begin
        $display("BENCH FAIL: too many failures");
        $finish;
      end
    endfunction

    function void progress(realtime now);
      last_progress = now;
    endfunction

    function void read_opened(dpa_line_t line);
      if (open_reads.exists(line))
        open_reads[line]++;
      else
        open_reads[line] = 1;
    endfunction

    function void read_closed(dpa_line_t line);
      if (open_reads.exists(line)) begin
        open_reads[line]--;
        if (open_reads[line] == 0)
          open_reads.delete(line);
      end
    endfunction

    function void read_done(mha_request request, line_data_t line, realtime now);
      read_closed(request.dpa);
      holders.acquire(request.head, request.dpa, line, now);
      snoop_map[request.head][decoder[request.head].reverse(request.dpa)] = request.dpa;
      total_lines++;
    endfunction

    function void write_done(mha_request request, realtime now);
      int stale;
      memory.end_write(request.record, now);
      stale = holders.stale_holder(request.head, request.dpa, request.start_time);
      if (stale >= 0)
        fail($sformatf("head %0d still holds line %h after head %0d's write to it completed",
                       stale, request.dpa, request.head));
      if (holders.holds(request.head, request.dpa))
        holders.acquire(request.head, request.dpa, request.data, now);
      if (memory.history[request.dpa].size() > 6)
        memory.prune(request.dpa, horizon(now));
      total_lines++;
    endfunction

    // Oldest start among reads still open
    function realtime horizon(realtime now);
      realtime oldest;
      oldest = now;
      for (int head = 0; head < HEADS; head++) begin
        foreach (host[head].outstanding[tag]) begin
          if (host[head].outstanding[tag].start_time < oldest)
            oldest = host[head].outstanding[tag].start_time;
        end
      end
      return oldest;
    endfunction

    // A snoop address is the reverse decode at the time of the snoop, so the map
    // follows every change of the head's decoders.
    function void remap_snoops(int head);
      dpa_line_t lines [hpa_line_t];
      lines = snoop_map[head];
      snoop_map[head].delete();
      foreach (lines[hpa])
        snoop_map[head][decoder[head].reverse(lines[hpa])] = lines[hpa];
    endfunction

    function bit snoop_target(int head, hpa_line_t hpa, output dpa_line_t line);
      line = '0;
      if (!snoop_map[head].exists(hpa))
        return 0;
      line = snoop_map[head][hpa];
      return 1;
    endfunction

    // Lost writes and reads are settled once the ports are ready again
    function void settle(realtime now);
      if (!settle_pending)
        return;
      memory.settle_lost(now);
      foreach (lost_reads[i])
        read_closed(lost_reads[i]);
      lost_reads.delete();
      settle_pending = 0;
    endfunction

    // Memory-controller side checks
    function void mc_request(int mc, bit write, logic [6:0] id, dpa_line_t line, line_data_t data);
      if (mc_of(line) != mc)
        fail($sformatf("MC%0d got line %h, which belongs to MC%0d", mc, line, mc_of(line)));
      if (mc_id_busy[id])
        fail($sformatf("MC%0d request with ID %0d, which is already at an MC", mc, id));
      mc_id_busy[id] = 1;
      if (mc_line_busy.exists(line))
        fail($sformatf("MC%0d request for line %h while another request to it is at an MC", mc, line));
      mc_line_busy[line] = 1;
      mc_line_owner[line] = line_owner(line);
      mc_set_lines[hazard_set(line)]++;
      if (mc_set_lines[hazard_set(line)] > 4)
        fail($sformatf("MC%0d request for line %h makes %0d lines of hazard set %h at the MCs", mc, line,
                       mc_set_lines[hazard_set(line)], hazard_set(line)));
      if (write) begin
        if (memory.open_writes(line, data) == 0)
          fail($sformatf("MC%0d write of line %h with data %h that no open write carries", mc, line, data[63:0]));
      end else begin
        if (!open_reads.exists(line))
          fail($sformatf("MC%0d read of line %h that no host is reading", mc, line));
      end
    endfunction

    function void mc_response(int mc, logic [6:0] id, dpa_line_t line);
      mc_id_busy[id] = 0;
      mc_line_busy.delete(line);
      mc_line_owner.delete(line);
      mc_set_lines[hazard_set(line)]--;
    endfunction

    // The head whose request a line at an MC serves, known when only one head has a
    // request open on the line
    function int line_owner(dpa_line_t line);
      int owner;
      owner = -1;
      for (int head = 0; head < HEADS; head++) begin
        if (host[head].has_open_request(line)) begin
          if (owner >= 0)
            return -1;
          owner = head;
        end
      end
      return owner;
    endfunction

    // A line that a head had at an MC when the head was reset, and that is still there
    function bit holds_old_line(int head, output dpa_line_t line);
      line = '0;
      while (held_at_reset[head].size() != 0) begin
        line = held_at_reset[head][0];
        if (mc_line_busy.exists(line) && mc_line_owner[line] == head)
          return 1;
        void'(held_at_reset[head].pop_front());
      end
      return 0;
    endfunction

    function void mc_reset();
      for (int id = 0; id < IDS; id++)
        mc_id_busy[id] = 0;
      mc_line_busy.delete();
      mc_line_owner.delete();
      for (int set = 0; set < 64; set++)
        mc_set_lines[set] = 0;
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int head = 0; head < HEADS; head++)
        count += host[head].outstanding.size();
      return count;
    endfunction

    function bit all_idle();
      for (int head = 0; head < HEADS; head++) begin
        if (!host[head].idle())
          return 0;
      end
      return 1;
    endfunction
  endclass

  mha_env env;

endpackage
