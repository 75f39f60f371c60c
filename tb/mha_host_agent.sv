// Host and link controller of one head
module mha_host_agent #(
  parameter int HEAD = 0
) (
  input  logic         clk,
  input  logic         head_rst_n,
  input  logic         core_rst_n,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [45:0]  req_addr,
  output logic [15:0]  req_tag,
  output logic         rwd_valid,
  input  logic         rwd_ready,
  output logic [255:0] rwd_data,
  output logic         birsp_valid,
  input  logic         birsp_ready,
  output logic [7:0]   birsp_bitag,
  output logic         bicf_valid,
  input  logic         bicf_ready,
  output logic [15:0]  bicf_tag,

  input  logic         ndr_valid,
  output logic         ndr_ready,
  input  logic [1:0]   ndr_opcode,
  input  logic [15:0]  ndr_tag,
  input  logic         drs_valid,
  output logic         drs_ready,
  input  logic [15:0]  drs_tag,
  input  logic [255:0] drs_data,
  input  logic         drs_last,
  input  logic         bisnp_valid,
  output logic         bisnp_ready,
  input  logic [7:0]   bisnp_bitag,
  input  logic [45:0]  bisnp_addr
);

  timeunit 1ns;
  timeprecision 1ps;

  import mha_model_pkg::*;
  import mha_tb_pkg::*;

  // A core reset reaches the link side through the crossing handshakes, so the link
  // ports may stay active for up to 4 head_clk edges after core_rst_n falls. The edges
  // count from the fall, also when a short pulse has already ended.
  localparam int CORE_RESET_GRACE = 4;

  mha_host host;
  mha_request current;
  int core_reset_edges;
  bit core_grace;
  bit in_reset;
  bit ready_seen;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_tag = '0;
    rwd_valid = 1'b0;
    rwd_data = '0;
    birsp_valid = 1'b0;
    birsp_bitag = '0;
    bicf_valid = 1'b0;
    bicf_tag = '0;
    ndr_ready = 1'b0;
    drs_ready = 1'b0;
    bisnp_ready = 1'b0;
    current = null;
    core_reset_edges = 0;
    core_grace = 1'b1;
    in_reset = 1'b1;
    ready_seen = 1'b0;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // Link outputs that must stay low while the logic behind them is in reset
  function automatic bit any_port_active();
    return req_ready || rwd_ready || birsp_ready || bicf_ready || ndr_valid || drs_valid || bisnp_valid;
  endfunction

  function automatic bit any_ready();
    return req_ready || rwd_ready || birsp_ready || bicf_ready;
  endfunction

  function automatic bit any_valid();
    return ndr_valid || drs_valid || bisnp_valid;
  endfunction

  function automatic string active_ports();
    return $sformatf("req_ready %b rwd_ready %b birsp_ready %b bicf_ready %b ndr_valid %b drs_valid %b bisnp_valid %b",
                     req_ready, rwd_ready, birsp_ready, bicf_ready, ndr_valid, drs_valid, bisnp_valid);
  endfunction

  // Head reset at the link
  // The M2S readies must be low as soon as head_rst_n falls. The S2M valids clear
  // through their flops' reset, so they must be low from the first rising head_clk
  // edge after the fall. Both are checked 1 ps after every change, once the DUT has
  // settled in zero time.
  // A reset that is already low at time 0 has no falling edge, and gate-level runs
  // start from random flop values, so nothing is judged before the first head_clk
  // edge in reset.
  bit s2m_cleared;
  bit reset_acted;

  initial begin
    s2m_cleared = 1'b0;
    reset_acted = 1'b0;
  end

  // A pulse that falls and rises between two edges is still a reset of the head.
  bit reset_pulse;

  initial
    reset_pulse = 1'b0;

  always @(negedge head_rst_n) begin
    s2m_cleared = 1'b0;
    reset_pulse = 1'b1;
  end

  always @(negedge core_rst_n)
    core_reset_edges = 0;

  always @(posedge clk) begin
    if (!head_rst_n) begin
      s2m_cleared = 1'b1;
      reset_acted = 1'b1;
    end
  end

  always @(head_rst_n, s2m_cleared, req_ready, rwd_ready, birsp_ready, bicf_ready,
           ndr_valid, drs_valid, bisnp_valid) begin
    #0.001;
    if (env != null && reset_acted && head_rst_n === 1'b0) begin
      if (any_ready())
        env.fail($sformatf("head %0d: M2S ready while head_rst_n_%0d is low (%s)", HEAD, HEAD, active_ports()));
      if (s2m_cleared && any_valid())
        env.fail($sformatf("head %0d: S2M valid after the first head_clk edge of head_rst_n_%0d low (%s)",
                           HEAD, HEAD, active_ports()));
    end
  end

  // Read data back to back
  // Once beat 0 of a read is taken, beat 1 with its tag must be offered at the next
  // edge, and no NDR may be taken until beat 1 is.
  bit beat_one_due;
  bit beat_one_open;
  logic [15:0] beat_one_tag;

  initial begin
    beat_one_due = 1'b0;
    beat_one_open = 1'b0;
    beat_one_tag = '0;
  end

  always @(posedge clk) begin
    realtime now;
    bit reset_now;
    dpa_line_t old_line;
    now = $realtime;
    if (env != null) begin
      host = env.host[HEAD];
      reset_now = !head_rst_n || !core_rst_n || reset_pulse;
      reset_pulse = 1'b0;
      core_reset_edges++;
      core_grace = core_reset_edges <= CORE_RESET_GRACE;

      // ports quiet in a core reset
      if (!core_rst_n && !core_grace && any_port_active())
        env.fail($sformatf("head %0d: port active %0d head cycles into a core reset (%s)",
                           HEAD, core_reset_edges, active_ports()));
      if (!reset_now && $isunknown({req_ready, rwd_ready, birsp_ready, bicf_ready, ndr_valid, drs_valid, bisnp_valid}))
        env.fail($sformatf("head %0d: unknown value on a link valid or ready", HEAD));
      if (!reset_now && !core_grace && host.expect_not_ready && (req_ready || rwd_ready || birsp_ready || bicf_ready))
        env.fail($sformatf("head %0d: link ready before its CONTROL enable was written", HEAD));
      if (env.holds_old_line(HEAD, old_line) && !reset_now && any_ready())
        env.fail($sformatf("head %0d: link ready while line %h of a transaction from before its reset is at an MC (%s)",
                           HEAD, old_line, active_ports()));

      if (reset_now) begin
        if (!in_reset)
          host.lose_all(now);
        in_reset = 1'b1;
        ready_seen = 1'b0;
        beat_one_due = 1'b0;
        beat_one_open = 1'b0;
        rwd_valid <= 1'b0;
        birsp_valid <= 1'b0;
        bicf_valid <= 1'b0;
        ndr_ready <= 1'b0;
        drs_ready <= 1'b0;
        bisnp_ready <= 1'b0;
        if (current != null && current.presented) begin
          req_valid <= 1'b1;
        end else begin
          req_valid <= 1'b0;
        end
      end else begin
        in_reset = 1'b0;

        // first ready after a reset settles the lost transactions
        if (req_ready && !ready_seen) begin
          ready_seen = 1'b1;
          env.settle(now);
          if (req_valid)
            host.first_cycle_accepts++;
        end

        // M2S handshakes
        if (req_valid && req_ready) begin
          host.accepted(current, now);
          current = null;
        end
        if (rwd_valid && rwd_ready)
          void'(host.beats.pop_front());
        if (birsp_valid && birsp_ready)
          void'(host.responses.pop_front());
        if (bicf_valid && bicf_ready)
          void'(host.conflicts.pop_front());

        // read beats back to back
        if (beat_one_due && !(drs_valid && drs_last && drs_tag == beat_one_tag))
          env.fail($sformatf("head %0d: DRS beat 1 of tag %h not offered in the cycle after beat 0 (drs_valid %b tag %h last %b, ndr_valid %b opcode %0d tag %h)",
                             HEAD, beat_one_tag, drs_valid, drs_tag, drs_last, ndr_valid, ndr_opcode, ndr_tag));
        beat_one_due = 1'b0;
        if (beat_one_open && ndr_valid && ndr_ready && !(drs_valid && drs_ready))
          env.fail($sformatf("head %0d: NDR opcode %0d tag %h taken between the DRS beats of tag %h",
                             HEAD, ndr_opcode, ndr_tag, beat_one_tag));
        if (drs_valid && drs_ready) begin
          beat_one_due = !drs_last;
          beat_one_open = !drs_last;
          beat_one_tag = drs_tag;
        end

        // S2M handshakes
        if (ndr_valid && ndr_ready)
          host.ndr(ndr_opcode, ndr_tag, now);
        if (drs_valid && drs_ready)
          host.drs(drs_tag, drs_data, drs_last, now);
        if (bisnp_valid && bisnp_ready)
          host.snoop(bisnp_bitag, bisnp_addr, now);

        host.step(now);

        // next request
        if (current == null && host.pending.size() != 0 && chance(host.valid_percent))
          current = host.present();
        if (current != null && current.write && !current.beats_queued)
          current = host.present();
        req_valid <= current != null;
        if (current != null) begin
          req_write <= current.write;
          req_addr <= current.hpa;
          req_tag <= current.tag;
        end

        // beats, responses and conflicts in queue order
        if (host.beats.size() != 0 && (rwd_valid && !rwd_ready ? 1'b1 : chance(host.valid_percent))) begin
          rwd_valid <= 1'b1;
          rwd_data <= host.beats[0];
        end else begin
          rwd_valid <= 1'b0;
        end
        birsp_valid <= host.responses.size() != 0;
        if (host.responses.size() != 0)
          birsp_bitag <= host.responses[0];
        bicf_valid <= host.conflicts.size() != 0;
        if (host.conflicts.size() != 0)
          bicf_tag <= host.conflicts[0];

        ndr_ready <= chance(host.ready_percent);
        drs_ready <= chance(host.ready_percent);
        bisnp_ready <= host.snoops.size() < host.snoop_depth;
      end
    end
  end

endmodule
