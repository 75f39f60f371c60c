// Self-checking testbench of mha_top
module mha_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mha_model_pkg::*;
  import mha_tb_pkg::*;

  // Clocks and resets
  real core_period;
  logic core_clk;
  logic head_clk [HEADS];
  logic cfg_clk;
  logic core_rst_n;
  logic head_rst_n [HEADS];
  logic cfg_rst_n;

  // Link ports
  logic         req_valid [HEADS];
  logic         req_ready [HEADS];
  logic         req_write [HEADS];
  logic [45:0]  req_addr [HEADS];
  logic [15:0]  req_tag [HEADS];
  logic         rwd_valid [HEADS];
  logic         rwd_ready [HEADS];
  logic [255:0] rwd_data [HEADS];
  logic         birsp_valid [HEADS];
  logic         birsp_ready [HEADS];
  logic [7:0]   birsp_bitag [HEADS];
  logic         bicf_valid [HEADS];
  logic         bicf_ready [HEADS];
  logic [15:0]  bicf_tag [HEADS];
  logic         ndr_valid [HEADS];
  logic         ndr_ready [HEADS];
  logic [1:0]   ndr_opcode [HEADS];
  logic [15:0]  ndr_tag [HEADS];
  logic         drs_valid [HEADS];
  logic         drs_ready [HEADS];
  logic [15:0]  drs_tag [HEADS];
  logic [255:0] drs_data [HEADS];
  logic         drs_last [HEADS];
  logic         bisnp_valid [HEADS];
  logic         bisnp_ready [HEADS];
  logic [7:0]   bisnp_bitag [HEADS];
  logic [45:0]  bisnp_addr [HEADS];

  // Memory-controller ports
  logic         mc_req_valid [2];
  logic         mc_req_write [2];
  logic [6:0]   mc_req_id [2];
  logic [33:0]  mc_req_addr [2];
  logic [511:0] mc_req_data [2];
  logic         mc_req_credit [2];
  logic         mc_rsp_valid [2];
  logic         mc_rsp_write [2];
  logic [6:0]   mc_rsp_id [2];
  logic [511:0] mc_rsp_data [2];
  logic         mc_rsp_credit [2];

  // Register port
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        test_mode;
  logic [22:0] scan_out;

  mha_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .head_clk_0         (head_clk[0]),
    .head_rst_n_0       (head_rst_n[0]),
    .h0_m2s_req_valid     (req_valid[0]),
    .h0_m2s_req_ready     (req_ready[0]),
    .h0_m2s_req_write     (req_write[0]),
    .h0_m2s_req_addr      (req_addr[0]),
    .h0_m2s_req_tag       (req_tag[0]),
    .h0_m2s_rwd_valid     (rwd_valid[0]),
    .h0_m2s_rwd_ready     (rwd_ready[0]),
    .h0_m2s_rwd_data      (rwd_data[0]),
    .h0_m2s_birsp_valid   (birsp_valid[0]),
    .h0_m2s_birsp_ready   (birsp_ready[0]),
    .h0_m2s_birsp_bitag   (birsp_bitag[0]),
    .h0_m2s_bicf_valid    (bicf_valid[0]),
    .h0_m2s_bicf_ready    (bicf_ready[0]),
    .h0_m2s_bicf_tag      (bicf_tag[0]),
    .h0_s2m_ndr_valid     (ndr_valid[0]),
    .h0_s2m_ndr_ready     (ndr_ready[0]),
    .h0_s2m_ndr_opcode    (ndr_opcode[0]),
    .h0_s2m_ndr_tag       (ndr_tag[0]),
    .h0_s2m_drs_valid     (drs_valid[0]),
    .h0_s2m_drs_ready     (drs_ready[0]),
    .h0_s2m_drs_tag       (drs_tag[0]),
    .h0_s2m_drs_data      (drs_data[0]),
    .h0_s2m_drs_last      (drs_last[0]),
    .h0_s2m_bisnp_valid   (bisnp_valid[0]),
    .h0_s2m_bisnp_ready   (bisnp_ready[0]),
    .h0_s2m_bisnp_bitag   (bisnp_bitag[0]),
    .h0_s2m_bisnp_addr    (bisnp_addr[0]),
    .head_clk_1         (head_clk[1]),
    .head_rst_n_1       (head_rst_n[1]),
    .h1_m2s_req_valid     (req_valid[1]),
    .h1_m2s_req_ready     (req_ready[1]),
    .h1_m2s_req_write     (req_write[1]),
    .h1_m2s_req_addr      (req_addr[1]),
    .h1_m2s_req_tag       (req_tag[1]),
    .h1_m2s_rwd_valid     (rwd_valid[1]),
    .h1_m2s_rwd_ready     (rwd_ready[1]),
    .h1_m2s_rwd_data      (rwd_data[1]),
    .h1_m2s_birsp_valid   (birsp_valid[1]),
    .h1_m2s_birsp_ready   (birsp_ready[1]),
    .h1_m2s_birsp_bitag   (birsp_bitag[1]),
    .h1_m2s_bicf_valid    (bicf_valid[1]),
    .h1_m2s_bicf_ready    (bicf_ready[1]),
    .h1_m2s_bicf_tag      (bicf_tag[1]),
    .h1_s2m_ndr_valid     (ndr_valid[1]),
    .h1_s2m_ndr_ready     (ndr_ready[1]),
    .h1_s2m_ndr_opcode    (ndr_opcode[1]),
    .h1_s2m_ndr_tag       (ndr_tag[1]),
    .h1_s2m_drs_valid     (drs_valid[1]),
    .h1_s2m_drs_ready     (drs_ready[1]),
    .h1_s2m_drs_tag       (drs_tag[1]),
    .h1_s2m_drs_data      (drs_data[1]),
    .h1_s2m_drs_last      (drs_last[1]),
    .h1_s2m_bisnp_valid   (bisnp_valid[1]),
    .h1_s2m_bisnp_ready   (bisnp_ready[1]),
    .h1_s2m_bisnp_bitag   (bisnp_bitag[1]),
    .h1_s2m_bisnp_addr    (bisnp_addr[1]),
    .head_clk_2         (head_clk[2]),
    .head_rst_n_2       (head_rst_n[2]),
    .h2_m2s_req_valid     (req_valid[2]),
    .h2_m2s_req_ready     (req_ready[2]),
    .h2_m2s_req_write     (req_write[2]),
    .h2_m2s_req_addr      (req_addr[2]),
    .h2_m2s_req_tag       (req_tag[2]),
    .h2_m2s_rwd_valid     (rwd_valid[2]),
    .h2_m2s_rwd_ready     (rwd_ready[2]),
    .h2_m2s_rwd_data      (rwd_data[2]),
    .h2_m2s_birsp_valid   (birsp_valid[2]),
    .h2_m2s_birsp_ready   (birsp_ready[2]),
    .h2_m2s_birsp_bitag   (birsp_bitag[2]),
    .h2_m2s_bicf_valid    (bicf_valid[2]),
    .h2_m2s_bicf_ready    (bicf_ready[2]),
    .h2_m2s_bicf_tag      (bicf_tag[2]),
    .h2_s2m_ndr_valid     (ndr_valid[2]),
    .h2_s2m_ndr_ready     (ndr_ready[2]),
    .h2_s2m_ndr_opcode    (ndr_opcode[2]),
    .h2_s2m_ndr_tag       (ndr_tag[2]),
    .h2_s2m_drs_valid     (drs_valid[2]),
    .h2_s2m_drs_ready     (drs_ready[2]),
    .h2_s2m_drs_tag       (drs_tag[2]),
    .h2_s2m_drs_data      (drs_data[2]),
    .h2_s2m_drs_last      (drs_last[2]),
    .h2_s2m_bisnp_valid   (bisnp_valid[2]),
    .h2_s2m_bisnp_ready   (bisnp_ready[2]),
    .h2_s2m_bisnp_bitag   (bisnp_bitag[2]),
    .h2_s2m_bisnp_addr    (bisnp_addr[2]),
    .head_clk_3         (head_clk[3]),
    .head_rst_n_3       (head_rst_n[3]),
    .h3_m2s_req_valid     (req_valid[3]),
    .h3_m2s_req_ready     (req_ready[3]),
    .h3_m2s_req_write     (req_write[3]),
    .h3_m2s_req_addr      (req_addr[3]),
    .h3_m2s_req_tag       (req_tag[3]),
    .h3_m2s_rwd_valid     (rwd_valid[3]),
    .h3_m2s_rwd_ready     (rwd_ready[3]),
    .h3_m2s_rwd_data      (rwd_data[3]),
    .h3_m2s_birsp_valid   (birsp_valid[3]),
    .h3_m2s_birsp_ready   (birsp_ready[3]),
    .h3_m2s_birsp_bitag   (birsp_bitag[3]),
    .h3_m2s_bicf_valid    (bicf_valid[3]),
    .h3_m2s_bicf_ready    (bicf_ready[3]),
    .h3_m2s_bicf_tag      (bicf_tag[3]),
    .h3_s2m_ndr_valid     (ndr_valid[3]),
    .h3_s2m_ndr_ready     (ndr_ready[3]),
    .h3_s2m_ndr_opcode    (ndr_opcode[3]),
    .h3_s2m_ndr_tag       (ndr_tag[3]),
    .h3_s2m_drs_valid     (drs_valid[3]),
    .h3_s2m_drs_ready     (drs_ready[3]),
    .h3_s2m_drs_tag       (drs_tag[3]),
    .h3_s2m_drs_data      (drs_data[3]),
    .h3_s2m_drs_last      (drs_last[3]),
    .h3_s2m_bisnp_valid   (bisnp_valid[3]),
    .h3_s2m_bisnp_ready   (bisnp_ready[3]),
    .h3_s2m_bisnp_bitag   (bisnp_bitag[3]),
    .h3_s2m_bisnp_addr    (bisnp_addr[3]),
    .mc0_req_valid          (mc_req_valid[0]),
    .mc0_req_write          (mc_req_write[0]),
    .mc0_req_id             (mc_req_id[0]),
    .mc0_req_addr           (mc_req_addr[0]),
    .mc0_req_data           (mc_req_data[0]),
    .mc0_req_credit         (mc_req_credit[0]),
    .mc0_rsp_valid          (mc_rsp_valid[0]),
    .mc0_rsp_write          (mc_rsp_write[0]),
    .mc0_rsp_id             (mc_rsp_id[0]),
    .mc0_rsp_data           (mc_rsp_data[0]),
    .mc0_rsp_credit         (mc_rsp_credit[0]),
    .mc1_req_valid          (mc_req_valid[1]),
    .mc1_req_write          (mc_req_write[1]),
    .mc1_req_id             (mc_req_id[1]),
    .mc1_req_addr           (mc_req_addr[1]),
    .mc1_req_data           (mc_req_data[1]),
    .mc1_req_credit         (mc_req_credit[1]),
    .mc1_rsp_valid          (mc_rsp_valid[1]),
    .mc1_rsp_write          (mc_rsp_write[1]),
    .mc1_rsp_id             (mc_rsp_id[1]),
    .mc1_rsp_data           (mc_rsp_data[1]),
    .mc1_rsp_credit         (mc_rsp_credit[1]),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (test_mode),
    .scan_in            (23'h000000),
    .scan_out           (scan_out)
  );

  // Hosts
  for (genvar n = 0; n < HEADS; n++) begin : g_host
    mha_host_agent #(
      .HEAD (n)
    ) u_host (
      .clk         (head_clk[n]),
      .head_rst_n  (head_rst_n[n]),
      .core_rst_n  (core_rst_n),
      .req_valid   (req_valid[n]),
      .req_ready   (req_ready[n]),
      .req_write   (req_write[n]),
      .req_addr    (req_addr[n]),
      .req_tag     (req_tag[n]),
      .rwd_valid   (rwd_valid[n]),
      .rwd_ready   (rwd_ready[n]),
      .rwd_data    (rwd_data[n]),
      .birsp_valid (birsp_valid[n]),
      .birsp_ready (birsp_ready[n]),
      .birsp_bitag (birsp_bitag[n]),
      .bicf_valid  (bicf_valid[n]),
      .bicf_ready  (bicf_ready[n]),
      .bicf_tag    (bicf_tag[n]),
      .ndr_valid   (ndr_valid[n]),
      .ndr_ready   (ndr_ready[n]),
      .ndr_opcode  (ndr_opcode[n]),
      .ndr_tag     (ndr_tag[n]),
      .drs_valid   (drs_valid[n]),
      .drs_ready   (drs_ready[n]),
      .drs_tag     (drs_tag[n]),
      .drs_data    (drs_data[n]),
      .drs_last    (drs_last[n]),
      .bisnp_valid (bisnp_valid[n]),
      .bisnp_ready (bisnp_ready[n]),
      .bisnp_bitag (bisnp_bitag[n]),
      .bisnp_addr  (bisnp_addr[n])
    );
  end

  // Memory controllers
  mha_mc_model #(
    .INDEX (0)
  ) u_mc0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req_valid  (mc_req_valid[0]),
    .req_write  (mc_req_write[0]),
    .req_id     (mc_req_id[0]),
    .req_addr   (mc_req_addr[0]),
    .req_data   (mc_req_data[0]),
    .req_credit (mc_req_credit[0]),
    .rsp_valid  (mc_rsp_valid[0]),
    .rsp_write  (mc_rsp_write[0]),
    .rsp_id     (mc_rsp_id[0]),
    .rsp_data   (mc_rsp_data[0]),
    .rsp_credit (mc_rsp_credit[0])
  );

  mha_mc_model #(
    .INDEX (1)
  ) u_mc1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req_valid  (mc_req_valid[1]),
    .req_write  (mc_req_write[1]),
    .req_id     (mc_req_id[1]),
    .req_addr   (mc_req_addr[1]),
    .req_data   (mc_req_data[1]),
    .req_credit (mc_req_credit[1]),
    .rsp_valid  (mc_rsp_valid[1]),
    .rsp_write  (mc_rsp_write[1]),
    .rsp_id     (mc_rsp_id[1]),
    .rsp_data   (mc_rsp_data[1]),
    .rsp_credit (mc_rsp_credit[1])
  );

  // Management controller
  mha_reg_driver u_reg (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Clocks
  initial begin
    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #5.0 cfg_clk = !cfg_clk;
  end

  // Head clocks run at one period with their own phases
  for (genvar n = 0; n < HEADS; n++) begin : g_head_clock
    initial begin
      head_clk[n] = 1'b0;
      #(0.35 + 0.4 * n);
      forever #1.0 head_clk[n] = !head_clk[n];
    end
  end

  // Core cycle count and stall watchdog
  longint core_cycle;
  realtime stall_limit;

  initial begin
    core_cycle = 0;
    stall_limit = 20000.0;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (env != null && env.outstanding_count() != 0 && $realtime - env.last_progress > stall_limit) begin
      $display("BENCH FAIL at %0.3f ns: no request completed for %0.0f ns with %0d outstanding",
               $realtime, stall_limit, env.outstanding_count());
      for (int head = 0; head < HEADS; head++)
        $display("  head %0d: %0d outstanding, %0d pending, %0d snoops held", head,
                 env.host[head].outstanding.size(), env.host[head].pending.size(), env.host[head].snoops.size());
      $finish;
    end
  end

  // Run watchdog
  initial begin
    realtime limit;
    limit = 300000.0;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    $display("BENCH FAIL at %0.3f ns: run did not finish", $realtime);
    $finish;
  end

  // Basic steps
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void mirror(logic [15:0] addr, logic [31:0] data);
    if (addr[15:12] >= 4'd1 && addr[15:12] <= 4'd4) begin
      env.decoder[int'(addr[15:12]) - 1].write_reg(addr[11:0], data);
      env.remap_snoops(int'(addr[15:12]) - 1);
    end
  endfunction

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    u_reg.access(1'b1, addr, data, unused, ok);
    if (!ok)
      env.fail($sformatf("register write to %h cut short", addr));
    mirror(addr, data);
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    bit ok;
    u_reg.access(1'b0, addr, 32'h0, data, ok);
    if (!ok)
      env.fail($sformatf("register read of %h cut short", addr));
  endtask

  task automatic check_register(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) != (expected & mask))
      env.fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  // Address map of the bench
  localparam logic [11:0] SHARED_DPA = 12'h010;
  localparam logic [11:0] PRIVATE_DPA = 12'h020;

  function automatic dpa_line_t shared_line(int index);
    return {SHARED_DPA, 22'(index)};
  endfunction

  function automatic dpa_line_t private_line(int head, int index);
    return {PRIVATE_DPA + 12'(head), 22'(index)};
  endfunction

  // A line of the given sharer set, near base
  function automatic dpa_line_t set_line(dpa_line_t base, logic [6:0] set, int index);
    dpa_line_t line;
    line = {base[33:14], 14'h0} + (34'(index) << 7);
    return line | 34'(sharer_set(line) ^ set);
  endfunction

  function automatic hpa_line_t host_line(int head, dpa_line_t line);
    return env.decoder[head].reverse(line);
  endfunction

  // Host lines that fail decode or permission
  function automatic hpa_line_t failing_line(int kind, int index);
    case (kind % 3)
      0: return {24'h000500, 22'(index)};
      1: return {24'h000A00, 22'(index)};
      default: return {24'h000F08, 22'(index)};
    endcase
  endfunction

  int data_serial;

  initial
    data_serial = 0;

  function automatic line_data_t fresh_data();
    line_data_t data;
    data_serial++;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = {data_serial[23:0], 8'(i * 17 + 3)} ^ (32'(i) * 32'h9E37_79B9);
    return data;
  endfunction

  function automatic mha_request read(int head, dpa_line_t line);
    return env.host[head].queue_request(1'b0, host_line(head, line), '0);
  endfunction

  function automatic mha_request write(int head, dpa_line_t line);
    return env.host[head].queue_request(1'b1, host_line(head, line), fresh_data());
  endfunction

  function automatic mha_request read_host(int head, hpa_line_t hpa);
    return env.host[head].queue_request(1'b0, hpa, '0);
  endfunction

  function automatic mha_request write_host(int head, hpa_line_t hpa);
    return env.host[head].queue_request(1'b1, hpa, fresh_data());
  endfunction

  function automatic void random_traffic(int head, int count, int write_percent, int error_percent,
                                         dpa_line_t lines [$]);
    for (int i = 0; i < count; i++) begin
      bit is_write;
      is_write = $urandom_range(99, 0) < write_percent;
      if ($urandom_range(99, 0) < error_percent) begin
        if (is_write)
          void'(write_host(head, failing_line($urandom_range(2, 0), $urandom_range(4095, 0))));
        else
          void'(read_host(head, failing_line($urandom_range(2, 0), $urandom_range(4095, 0))));
      end else begin
        dpa_line_t line;
        line = lines[$urandom_range(lines.size() - 1, 0)];
        if (is_write)
          void'(write(head, line));
        else
          void'(read(head, line));
      end
    end
  endfunction

  task automatic wait_idle(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (!env.all_idle() && waited < limit_cycles) begin
      cycles(1);
      waited++;
    end
    if (!env.all_idle())
      env.fail("hosts not idle in time");
  endtask

  task automatic wait_head_idle(int head);
    while (!env.host[head].idle())
      cycles(1);
  endtask

  function automatic void set_latency(int minimum, int maximum);
    u_mc0.latency_min = minimum;
    u_mc0.latency_max = maximum;
    u_mc1.latency_min = minimum;
    u_mc1.latency_max = maximum;
  endfunction

  function automatic void set_credit_delay(int maximum);
    u_mc0.credit_delay_max = maximum;
    u_mc1.credit_delay_max = maximum;
  endfunction

  function automatic void set_hosts(int ready_percent, int valid_percent, int snoop_delay_max);
    for (int head = 0; head < HEADS; head++) begin
      env.host[head].ready_percent = ready_percent;
      env.host[head].valid_percent = valid_percent;
      env.host[head].snoop_delay_max = snoop_delay_max;
    end
  endfunction

  // Power-on and register setup
  // Decoders 2 and 3 (a denied region and a window that overflows) are set
  // only where failing requests are the subject, to keep register setup short.
  task automatic program_head(int head, bit all_decoders);
    write_register(dec_base_reg(head, 0), 32'h100 + 32'(16 * head));
    write_register(dec_size_reg(head, 0), 32'd4);
    write_register(dec_dpa_reg(head, 0), 32'(SHARED_DPA));
    write_register(dec_base_reg(head, 1), 32'h800 + 32'(4 * head));
    write_register(dec_size_reg(head, 1), 32'd1);
    write_register(dec_dpa_reg(head, 1), 32'(PRIVATE_DPA) + 32'(head));
    write_register(permit_reg(head, 0), 32'h0000_0006);
    if (!all_decoders)
      return;

    // Region 0 is allowed so that decoder 3's overflow, which wraps into it, fails only
    // for the overflow itself.
    write_register(permit_reg(head, 0), 32'h0000_0007);
    write_register(dec_base_reg(head, 2), 32'hA00);
    write_register(dec_size_reg(head, 2), 32'd1);
    write_register(dec_dpa_reg(head, 2), 32'h030);
    write_register(dec_base_reg(head, 3), 32'hF00);
    write_register(dec_size_reg(head, 3), 32'h10);
    write_register(dec_dpa_reg(head, 3), 32'hFF8);
    write_register(permit_reg(head, 7), 32'h8000_0000);

    // Words 1 to 6 cover regions that no test line uses. Each gets its own value, so a
    // write or a reset that lands on the wrong word shows in a read-back.
    for (int w = 1; w < 7; w++)
      write_register(permit_reg(head, w), 32'h1111_1111 * 32'(w) ^ 32'(head));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while (!status[4] && tries < 100);
    if (!status[4])
      env.fail("STATUS never shows the core ready");
  endtask

  task automatic enable_heads();
    for (int head = 0; head < HEADS; head++)
      env.host[head].expect_not_ready = 0;
    write_register(REG_CONTROL, 32'hF);
  endtask

  // test_mode is high for the first half of the power-on reset, where it passes each
  // reset port straight through, and low well before the release.
  // Every reset is low from time 0, because gate-level runs start from random flop
  // values. A reset still high at the first clock edge lets the top's unreset check
  // flops be judged on those values.
  task automatic power_on(bit all_decoders);
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int head = 0; head < HEADS; head++)
      head_rst_n[head] = 1'b0;
    env = new();
    #31.0;
    test_mode = 1'b0;
    #30.0;
    cfg_rst_n = 1'b1;
    #7.3;
    for (int head = 0; head < HEADS; head++) begin
      head_rst_n[head] = 1'b1;
      #3.1;
    end
    #11.7;
    core_rst_n = 1'b1;
    @(posedge cfg_clk);
    for (int head = 0; head < HEADS; head++)
      env.host[head].expect_not_ready = 1;
    wait_core_ready();
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CONTROL, 32'h0);
    check_register(REG_FREE_IDS, 32'd128);
    for (int head = 0; head < HEADS; head++)
      program_head(head, all_decoders);
    cycles(40);
    enable_heads();
  endtask

  // A run that cannot go on ends at once
  task automatic give_up(string what);
    env.fail(what);
    $display("BENCH FAIL: %0d failures", env.failures);
    $finish;
  endtask

  // Final checks and verdict
  task automatic finish_run();
    logic [31:0] value;
    wait_idle();
    cycles(200);
    check_register(REG_FREE_IDS, 32'd128);
    check_register(REG_STATUS, 32'h0000_0010, 32'h0000_0F1F);
    for (int head = 0; head < HEADS; head++) begin
      read_register(errors_reg(head), value);
      if (env.host[head].resets_seen == 0 && value[15:0] != 16'(env.decoder[head].errors))
        env.fail($sformatf("head %0d ERRORS reads %0d, %0d Err completions seen", head, value[15:0],
                           env.decoder[head].errors));
    end
    for (int head = 0; head < HEADS; head++)
      $display("head %0d: %0d completed, %0d errors, %0d snoops, %0d BIConflicts, %0d reads after their BIConflictAck",
               head, env.host[head].completed, env.host[head].errors_seen, env.host[head].snoops_seen,
               env.host[head].conflicts_sent, env.host[head].acks_before_data);
    $display("MC0 %0d requests, MC1 %0d requests, %0d core cycles", u_mc0.requests, u_mc1.requests, core_cycle);
    $display("highest ID at an MC %0d", u_mc0.highest_id > u_mc1.highest_id ? u_mc0.highest_id : u_mc1.highest_id);
    if (env.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", env.failures);
    $finish;
  endtask

  typedef dpa_line_t line_list_t [$];

  // Lines a head may use: the shared window and its own private window
  function automatic line_list_t head_lines(int head, int shared_count, int private_count, int first);
    line_list_t lines;
    for (int i = 0; i < shared_count; i++)
      lines.push_back(shared_line(first + 5 * i));
    for (int i = 0; i < private_count; i++)
      lines.push_back(private_line(head, first + 3 * i));
    return lines;
  endfunction

  // Writes to reserved, unmapped and read-only words of every block. The word after
  // each DEC_DPA_d gets the inverse of that DPA in its low bits, so a write that lands
  // in a neighbouring field always changes it.
  task automatic check_unmapped_writes();
    int offsets [$];
    logic [31:0] data;

    for (int head = 0; head < HEADS; head++) begin
      offsets.delete();
      for (int d = 0; d < 4; d++)
        offsets.push_back(16 * d + 'hC);
      offsets.push_back('h040 + 4 * $urandom_range(47, 0));
      offsets.push_back('h0FC);
      offsets.push_back('h120 + 4 * $urandom_range(55, 0));
      offsets.push_back('h200);
      offsets.push_back('h204 + 4 * $urandom_range(126, 0));
      offsets.push_back('h3FC);
      foreach (offsets[i]) begin
        data = $urandom;
        if (offsets[i] < 'h40)
          data[11:0] = ~env.decoder[head].dpa_base[offsets[i] / 16];
        write_register(head_reg(head, offsets[i]), data);
      end

      for (int d = 0; d < 4; d++) begin
        check_register(dec_base_reg(head, d), env.decoder[head].read_reg(12'(16 * d)));
        check_register(dec_size_reg(head, d), env.decoder[head].read_reg(12'(16 * d + 4)));
        check_register(dec_dpa_reg(head, d), env.decoder[head].read_reg(12'(16 * d + 8)));
      end
      for (int w = 0; w < 8; w++)
        check_register(permit_reg(head, w), env.decoder[head].read_reg(12'('h100 + 4 * w)));
      foreach (offsets[i])
        if (offsets[i] != 'h200)
          check_register(head_reg(head, offsets[i]), 32'h0);
      check_register(errors_reg(head), 32'h0);
    end

    // top block and the blocks past head 3
    offsets = '{'h000, 'h008, 'h00C, 'h010, 'h014, 'h010 + 4 * $urandom_range(1019, 0), 'hFFC};
    offsets.push_back('h5000 + 4 * $urandom_range(1023, 0));
    offsets.push_back('hF000 + 4 * $urandom_range(1023, 0));
    foreach (offsets[i])
      write_register(16'(offsets[i]), $urandom);
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CONTROL, 32'hF);
    check_register(REG_STATUS, 32'h0000_0010, 32'h0000_0F1F);
    check_register(REG_FREE_IDS, 32'd128);
    for (int i = 3; i < offsets.size(); i++)
      check_register(16'(offsets[i]), 32'h0);

    // The stall watchdog counts from the last completion, and this took longer than its limit.
    env.progress($realtime);
  endtask

  // Registers, then reads and writes from every head
  task automatic test_basic();
    dpa_line_t lines [$];
    check_register(16'h0010, 32'h0);
    check_register(16'h5000, 32'h0);
    check_register(head_reg(1, 'h400), 32'h0);
    check_register(REG_CONTROL, 32'hF);
    for (int head = 0; head < HEADS; head++) begin
      check_register(dec_base_reg(head, 0), 32'h100 + 32'(16 * head));
      check_register(dec_size_reg(head, 3), 32'h10);
      check_register(dec_dpa_reg(head, 1), 32'(PRIVATE_DPA) + 32'(head));
      check_register(permit_reg(head, 0), 32'h7);
      check_register(permit_reg(head, 7), 32'h8000_0000);
      check_register(errors_reg(head), 32'h0);
    end
    check_unmapped_writes();

    set_hosts(100, 100, 4);
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 8; i++)
        void'(write(head, private_line(head, 37 * i + 1)));
    wait_idle();
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 8; i++)
        void'(read(head, private_line(head, 37 * i + 1)));
    wait_idle();

    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 4; i++)
        void'(write(head, shared_line(64 * head + i)));
    wait_idle();
    for (int head = 0; head < HEADS; head++)
      for (int reader = 0; reader < HEADS; reader++)
        for (int i = 0; i < 4; i++)
          void'(read(reader, shared_line(64 * head + i)));
    wait_idle();

    // never written, and the top window of decoder 3
    for (int head = 0; head < HEADS; head++) begin
      void'(read(head, shared_line(9000 + head)));
      void'(read_host(head, {24'hF00 + 24'(head), 22'(5 * head)}));
      void'(write_host(head, {24'hF04 + 24'(head), 22'(7 * head)}));
    end
    wait_idle();

    set_hosts(70, 80, 10);
    for (int head = 0; head < HEADS; head++) begin
      lines = head_lines(head, 40, 16, 100);
      random_traffic(head, 150, 50, 0, lines);
    end
    wait_idle();

    // slow MCs hold every ID, so both write-buffer banks are used
    set_hosts(100, 100, 4);
    set_latency(150, 220);
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 48; i++) begin
        if (i % 2 == 0)
          void'(write(head, private_line(head, 2000 + i)));
        else
          void'(read(head, private_line(head, 3000 + i)));
      end
    wait_idle();

    // the same with reads and writes swapped, and slow hosts, so every ID also
    // carries the other kind and read data waits parked in the buffer
    set_hosts(30, 100, 4);
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 48; i++) begin
        if (i % 2 == 1)
          void'(write(head, private_line(head, 2000 + i)));
        else
          void'(read(head, private_line(head, 2000 + i)));
      end
    wait_idle();
    set_hosts(100, 100, 4);
    set_latency(4, 40);
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 48; i++)
        void'(read(head, private_line(head, 2000 + i)));
    wait_idle();

    snoop_windows();
  endtask

  // Snoop addresses through each decoder window
  // Decoder 2 is moved onto decoder 0's device window. A line read through either
  // alias is snooped with decoder 0's host address, because the first window wins.
  // Decoder 3 is the top window, and a line read through it is snooped once more
  // after its head has switched decoder 3 off, with the device line as the address.
  task automatic snoop_windows();
    hpa_line_t upper;
    int snoops;
    for (int head = 0; head < HEADS; head++)
      write_register(dec_dpa_reg(head, 2), 32'(SHARED_DPA));
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 3; i++) begin
        void'(read_host(head, {24'hA00, 22'(12000 + 8 * i + head)}));
        void'(read(head, shared_line(12100 + 8 * i + head)));
        void'(read_host(head, {24'hF00 + 24'(i), 22'(12200 + head)}));
      end
    wait_idle();
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 3; i++) begin
        void'(write((head + 1) % HEADS, shared_line(12000 + 8 * i + head)));
        void'(write((head + 2) % HEADS, shared_line(12100 + 8 * i + head)));
        void'(write_host((head + 3) % HEADS, {24'hF00 + 24'(i), 22'(12200 + head)}));
      end
    wait_idle();

    upper = {24'hF07, 22'(12300)};
    void'(read_host(0, upper));
    wait_idle();
    write_register(dec_size_reg(0, 3), 32'h0);
    snoops = env.host[0].snoops_seen;
    void'(write_host(1, upper));
    wait_idle();
    if (env.host[0].snoops_seen != snoops + 1)
      env.fail($sformatf("head 0 saw %0d snoops for a line outside its windows, expected 1",
                         env.host[0].snoops_seen - snoops));
    write_register(dec_size_reg(0, 3), 32'h10);
    for (int head = 0; head < HEADS; head++)
      write_register(dec_dpa_reg(head, 2), 32'h030);
  endtask

  // Every head on a few lines, then ownership rounds
  task automatic test_collide_line();
    dpa_line_t lines [$];
    for (int i = 0; i < 4; i++)
      lines.push_back(shared_line(1000 + 3 * i));
    set_hosts(80, 90, 12);
    for (int head = 0; head < HEADS; head++)
      random_traffic(head, 50, 50, 0, lines);
    wait_idle();

    set_hosts(100, 100, 8);
    for (int round = 0; round < 8; round++) begin
      dpa_line_t line;
      int writer;
      line = shared_line(2000 + round);
      writer = round % HEADS;
      for (int head = 0; head < HEADS; head++)
        if (head != writer)
          void'(read(head, line));
      wait_idle();
      if (round % 2 == 1) begin
        void'(read(writer, line));
        wait_idle();
      end
      void'(write(writer, line));
      wait_idle();
      for (int head = 0; head < HEADS; head++)
        if (head != writer && env.holders.holds(head, line))
          env.fail($sformatf("head %0d holds line %h after head %0d wrote it", head, line, writer));
      if (env.holders.holds(writer, line) != (round % 2 == 1))
        env.fail($sformatf("writer %0d copy of line %h wrong after its write", writer, line));
    end

    // head 3 kept its copy of the last line, so this write snoops it
    void'(write(0, shared_line(2007)));
    wait_idle();

    // Four lines in each of the 64 hazard sets, with slow MCs so that every way of every
    // set is in flight at some time. Heads 0 and 1 walk the lines in one order and heads 2
    // and 3 in another, so the pairs meet on each line.
    lines.delete();
    for (int i = 0; i < 4; i++)
      for (int set = 0; set < 64; set++)
        lines.push_back(set_line(shared_line('h3000 + 'h400 * i), 7'(set + 64 * (i % 2)), i));
    set_hosts(100, 100, 4);
    set_latency(40, 80);
    for (int step = 0; step < lines.size(); step++)
      for (int head = 0; head < HEADS; head++) begin
        dpa_line_t line;
        line = lines[head < 2 ? step : (step * 37 + 11) % lines.size()];
        if ((step + head) % 2 == 0)
          void'(write(head, line));
        else
          void'(read(head, line));
      end
    wait_idle();

    every_hazard_way();
    set_latency(4, 40);
  endtask

  // Every way of every hazard set held by a read at the MC
  // The four heads read four lines of one set a few cycles apart, so the reads take
  // the set's four hazard ways. Each head then writes the line that the next head
  // read. The write is the writer's only unaccepted request, so a hazard entry that
  // drops early lets it reach the MC beside the read of its line.
  task automatic every_hazard_way();
    set_hosts(100, 100, 4);
    set_latency(60, 60);
    for (int set = 0; set < 64; set++) begin
      dpa_line_t lines [HEADS];
      for (int head = 0; head < HEADS; head++) begin
        lines[head] = set_line(shared_line('h10000), 7'(set + 64 * (set % 2)), head);
        void'(read(head, lines[head]));
        cycles(4);
      end
      cycles(8);
      for (int head = 0; head < HEADS; head++)
        void'(write(head, lines[(head + 1) % HEADS]));
      wait_idle();
    end
  endtask

  // One hazard and sharer set from every head: refusals, replays and evictions
  task automatic test_collide_set();
    dpa_line_t lines [$];
    dpa_line_t others [$];
    for (int i = 0; i < 20; i++)
      lines.push_back(set_line(shared_line('h8000), 7'h2A, i));
    set_hosts(85, 90, 15);
    set_latency(2, 50);
    for (int head = 0; head < HEADS; head++)
      random_traffic(head, 60, 30, 0, lines);
    wait_idle();

    // a read arrives in each cycle around the release of the line it waits for
    set_latency(8, 8);
    set_hosts(100, 100, 2);
    for (int delay = 0; delay < 24; delay++) begin
      dpa_line_t line;
      line = lines[delay % 5];
      void'(write(0, line));
      cycles(delay);
      void'(read(1, line));
      void'(write(2, lines[5 + delay % 5]));
      void'(read(3, line));
      wait_idle();
    end

    // evictions into a nearly full hazard set
    set_latency(20, 60);
    for (int i = 0; i < 24; i++)
      others.push_back(set_line(shared_line('h9000), 7'h15, i));
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 6; i++)
        void'(read(head, others[6 * head + i]));
    wait_idle();
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 6; i++)
        void'(read(head, others[(6 * head + 7 * i + 3) % 24]));
    for (int i = 0; i < 8; i++)
      void'(write(i % HEADS, others[3 * i]));
    wait_idle();
    set_latency(4, 40);

    same_set_back_to_back();
  endtask

  // Requests of one hazard set at the MC ports, counted while the phase below runs
  bit same_set_counting;
  logic [5:0] same_set_hazard;
  int same_set_requests;
  int same_set_run;
  int same_set_longest_run;

  initial begin
    same_set_counting = 1'b0;
    same_set_hazard = '0;
    same_set_requests = 0;
    same_set_run = 0;
    same_set_longest_run = 0;
  end

  always @(posedge core_clk) begin
    bit seen;
    seen = 1'b0;
    for (int mc = 0; mc < 2; mc++)
      if (same_set_counting && mc_req_valid[mc] && hazard_set(mc_req_addr[mc]) == same_set_hazard) begin
        same_set_requests++;
        seen = 1'b1;
      end
    same_set_run = seen ? same_set_run + 1 : 0;
    if (same_set_run > same_set_longest_run)
      same_set_longest_run = same_set_run;
  end

  // Back-to-back requests to one hazard set (same_set_back_to_back)
  // Each head streams reads and writes over four lines of its own in hazard set 0x2D,
  // two in each of the set's two sharer sets. The 16 lines fill both sharer sets
  // without an eviction, and no line is shared, so nothing is snooped and every
  // accepted request reaches its MC exactly once. The hazard and sharer loops then
  // turn in every cycle in which the top accepts one of them.
  // The floor assumes that each of the set's four ways turns at least once in 28
  // cycles: a write holds its way for about 20 cycles with the MC answering in 2, and
  // a refused head is woken, granted and back at P3 within 8 more.
  localparam int SAME_SET_WARM_UP = 400;
  localparam int SAME_SET_WINDOW = 2000;
  localparam int SAME_SET_FLOOR = 4000 / 28;

  task automatic same_set_back_to_back();
    dpa_line_t lines [HEADS][4];
    int figure;
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 4; i++)
        lines[head][i] = set_line(shared_line('h2E000), 7'h2D + 7'(64 * (i % 2)), 4 * head + i);
    set_hosts(100, 100, 4);
    set_latency(2, 2);
    for (int head = 0; head < HEADS; head++)
      for (int step = 0; step < 400; step++) begin
        if ((step + head) % 2 == 0)
          void'(read(head, lines[head][step % 4]));
        else
          void'(write(head, lines[head][step % 4]));
      end
    same_set_hazard = 6'h2D;
    cycles(SAME_SET_WARM_UP);
    same_set_requests = 0;
    same_set_longest_run = 0;
    same_set_counting = 1'b1;
    cycles(SAME_SET_WINDOW);
    same_set_counting = 1'b0;
    figure = same_set_requests * 1000 / SAME_SET_WINDOW;
    $display("FIGURE same_set_accepts_per_kcycle %0d", figure);
    $display("same set: %0d requests at the MCs in %0d cycles, longest run %0d cycles", same_set_requests,
             SAME_SET_WINDOW, same_set_longest_run);
    if (figure < SAME_SET_FLOOR || figure > 1000)
      env.fail($sformatf("%0d requests of one hazard set accepted per 1,000 cycles, outside %0d to 1000", figure,
                         SAME_SET_FLOOR));
    for (int head = 0; head < HEADS; head++) begin
      if (env.host[head].pending.size() < 2)
        env.fail($sformatf("head %0d: the same-set stream ran out inside the measured window", head));
      while (env.host[head].pending.size() > 1)
        void'(env.host[head].pending.pop_back());
    end
    wait_idle();

    // every line read back by the next head
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 4; i++)
        void'(read((head + 1) % HEADS, lines[head][i]));
    wait_idle();
    set_latency(4, 40);
  endtask

  // One head writes to a line in flight elsewhere, then to other lines
  task automatic test_one_head_replay();
    set_hosts(100, 100, 4);
    for (int round = 0; round < 10; round++) begin
      dpa_line_t line;
      set_latency(60, 80);
      line = shared_line(3000 + 11 * round);
      void'(write(0, line));
      cycles(25);
      if (round % 2 == 1)
        void'(read(1, line));
      else
        void'(write(1, line));
      for (int i = 0; i < 6; i++) begin
        if (i % 3 == 1)
          void'(read(1, private_line(1, 500 + 8 * round + i)));
        else
          void'(write(1, private_line(1, 500 + 8 * round + i)));
      end
      void'(write(1, line));
      wait_idle();
      set_latency(4, 20);
      for (int i = 0; i < 6; i++)
        void'(read(1, private_line(1, 500 + 8 * round + i)));
      void'(read(2, line));
      wait_idle();
    end

    parked_completions();
    set_latency(4, 40);
  endtask

  // Write and read-back of one line behind parked completions
  // Head 1's host stops taking S2M messages for a burst of writes, a write of one
  // line and a read of that line right behind it, and then takes them only now and
  // then. The burst's completions fill the NDR queue, so the line's own completion
  // waits for room while the read, refused at first, is replayed behind it.
  task automatic parked_completions();
    set_hosts(100, 100, 4);
    set_latency(4, 12);
    for (int round = 0; round < 16; round++) begin
      dpa_line_t line;
      line = private_line(1, 700 + 5 * round);
      env.host[1].ready_percent = 0;
      for (int i = 0; i < 6 + round % 4; i++)
        void'(write(1, private_line(1, 800 + 16 * round + i)));
      if (round % 4 == 3)
        void'(write_host(1, failing_line(round, 40 + round)));
      void'(write(1, line));
      void'(read(1, line));
      cycles(60 + 7 * round);
      env.host[1].ready_percent = 25;
      wait_idle();
    end
    set_hosts(100, 100, 4);
  endtask

  // Failing requests between good ones
  task automatic test_errors();
    dpa_line_t lines [$];
    error_between_beats();
    set_hosts(100, 100, 4);
    for (int head = 0; head < HEADS; head++) begin
      dpa_line_t first;
      dpa_line_t third;
      first = shared_line(4000 + 16 * head);
      third = shared_line(4001 + 16 * head);
      set_latency(60, 80);
      void'(write((head + 1) % HEADS, first));
      cycles(25);
      void'(write(head, first));
      void'(write_host(head, failing_line(head, 7)));
      void'(write(head, third));
      void'(read_host(head, failing_line(head + 1, 9)));
      void'(write(head, private_line(head, 900)));
      wait_idle();
      set_latency(4, 40);
      void'(read((head + 2) % HEADS, first));
      void'(read((head + 2) % HEADS, third));
      void'(read(head, private_line(head, 900)));
      wait_idle();
    end

    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 6; i++) begin
        void'(write(head, private_line(head, 910 + i)));
        void'(write_host(head, failing_line(i, i)));
        void'(read_host(head, failing_line(i + 1, i)));
      end
    wait_idle();
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 6; i++)
        void'(read(head, private_line(head, 910 + i)));
    wait_idle();

    set_hosts(80, 90, 8);
    for (int head = 0; head < HEADS; head++) begin
      lines = head_lines(head, 16, 16, 950);
      random_traffic(head, 100, 50, 25, lines);
    end
    wait_idle();

    // Err completions pile up in the head while its host takes no S2M message. The
    // 20 failing reads are more than the NDR register, the crossing FIFO and the head's
    // Err queue hold together, so decode must stall on a full Err queue.
    for (int head = 0; head < HEADS; head++) begin
      env.host[head].ready_percent = 0;
      for (int i = 0; i < 20; i++) begin
        void'(read_host(head, failing_line(i, 100 + i)));
        if (i % 3 == 0)
          void'(read(head, private_line(head, 910 + i / 3)));
      end
    end
    cycles(400);
    set_hosts(100, 100, 4);
    wait_idle();

    // random windows and permission maps
    set_hosts(85, 90, 8);
    for (int round = 0; round < 2; round++) begin
      for (int head = 0; head < HEADS; head++)
        random_decoders(head);
      for (int head = 0; head < HEADS; head++)
        random_requests(head, 60);
      wait_idle();
    end

    wide_windows();
  endtask

  // An Err that lands with read data (error_between_beats)
  // Head 0 reads a line of its own and, some head_clk cycles later, sends a read that
  // no decoder hits. The MC answers in exactly 4 cycles. The Err then reaches the host
  // about 14 ns after the failing read is taken, and the data about 42 ns after the good
  // one, so delays of 0 to 23 cycles bring the Err to the head's S2M merge before,
  // between and after the two beats. The merge turns in one core cycle, so each delay
  // is run from all five phases of head_clk edges against core_clk. The host monitor
  // checks that the beats still leave back to back.
  task automatic error_between_beats();
    set_hosts(100, 100, 4);
    set_latency(4, 4);
    for (int delay = 0; delay < 24; delay++)
      for (int step = 0; step < 5; step++) begin
        real phase;
        do begin
          @(posedge head_clk[0]);
          phase = $realtime - core_period / 2.0;
          phase = phase - core_period * $floor(phase / core_period);
        end while (int'($floor(phase * 5.0 / core_period)) != step);
        void'(read(0, private_line(0, 'h600 + 5 * delay + step)));
        repeat (delay) @(posedge head_clk[0]);
        void'(read_host(0, failing_line(0, 'h600 + 5 * delay + step)));
        wait_idle();
      end
    set_latency(4, 40);
  endtask

  // Offset bits 0 to 9 of every decoder
  // The random windows above reach offsets past 0x1FF only when the draw gives a head
  // a wide window, so each decoder is opened alone here over 1024 lines of its own
  // quarter of the device space. A line written and read back at each single-bit offset
  // (and at 0x3FF) lands on the wrong device line if any offset bit is lost.
  task automatic wide_windows();
    set_hosts(100, 100, 4);
    for (int d = 0; d < 4; d++) begin
      for (int head = 0; head < HEADS; head++) begin
        for (int other = 0; other < 4; other++)
          write_register(dec_size_reg(head, other), 32'h0);
        write_register(dec_base_reg(head, d), 32'h30_0000 + 32'(d * 'h1000));
        write_register(dec_dpa_reg(head, d), 32'(d * 'h400));
        write_register(dec_size_reg(head, d), 32'h400);
        for (int w = 0; w < 8; w++)
          write_register(permit_reg(head, w), 32'hFFFF_FFFF);
      end
      for (int bit_index = 0; bit_index <= 10; bit_index++)
        for (int head = 0; head < HEADS; head++)
          void'(write_host(head, wide_line(d, bit_index, head)));
      wait_idle();
      for (int bit_index = 0; bit_index <= 10; bit_index++)
        for (int head = 0; head < HEADS; head++)
          void'(read_host((head + 1) % HEADS, wide_line(d, bit_index, head)));
      wait_idle();
    end
  endtask

  function automatic hpa_line_t wide_line(int d, int bit_index, int head);
    logic [23:0] offset;
    offset = bit_index == 10 ? 24'h3FF : 24'h1 << bit_index;
    return {24'h30_0000 + 24'(d * 'h1000) + offset, 22'(13000 + 4 * bit_index + head)};
  endfunction

  // Decoder d's device window stays inside DPA[39:28] = 0x400 * d to 0x400 * d + 0x3FF,
  // so no two windows of a head share a line. Decoder 3 may run past 0xFFF and then
  // fails with an overflow.
  task automatic random_decoders(int head);
    for (int d = 0; d < 4; d++) begin
      logic [23:0] base;
      logic [23:0] size;
      logic [11:0] dpa;
      base = 24'($urandom);
      case ($urandom_range(2, 0))
        0: size = 24'd1;
        1: size = 24'($urandom_range(63, 2));
        default: size = 24'($urandom_range(1023, 512));
      endcase
      if (d == 1 && $urandom_range(1, 0) == 1)
        base = env.decoder[head].base[0] + env.decoder[head].size[0] / 2;
      if (d == 3 && $urandom_range(1, 0) == 1)
        size = 24'($urandom_range(24'hFF_FFFF, 24'h1000));
      if (d == 3)
        dpa = 12'hC00 + 12'($urandom_range(1023, 0));
      else
        dpa = 12'(d * 1024) + 12'($urandom_range(1024 - int'(size), 0));
      write_register(dec_base_reg(head, d), 32'(base));
      write_register(dec_size_reg(head, d), 32'(size));
      write_register(dec_dpa_reg(head, d), 32'(dpa));
    end
    for (int w = 0; w < 8; w++)
      write_register(permit_reg(head, w), $urandom | $urandom);
  endtask

  // Requests in and just beyond the windows, and some anywhere
  function automatic void random_requests(int head, int count);
    for (int i = 0; i < count; i++) begin
      int d;
      logic [23:0] window;
      hpa_line_t hpa;
      d = $urandom_range(3, 0);
      window = env.decoder[head].base[d] + 24'($urandom_range(env.decoder[head].size[d] > 1024 ? 1027
                                                                : int'(env.decoder[head].size[d]) + 2, 0));
      if ($urandom_range(9, 0) == 0)
        window = 24'($urandom);
      hpa = {window, 22'($urandom_range(15, 0))};
      if ($urandom_range(1, 0) == 1)
        void'(write_host(head, hpa));
      else
        void'(read_host(head, hpa));
    end
  endfunction

  // Hosts that raise BIConflict, and snoop buffers that fill up
  task automatic test_biconflict();
    env.evictions_possible = 0;
    set_hosts(100, 100, 6);
    set_latency(10, 60);
    for (int head = 0; head < HEADS; head++) begin
      env.host[head].conflict_mode = 1;
      env.host[head].snoop_depth = 1 + head % 2;
    end

    // re-reads in flight when the snoop arrives
    for (int round = 0; round < 8; round++) begin
      dpa_line_t line;
      int writer;
      line = shared_line(5000 + 3 * round);
      writer = round % HEADS;
      for (int head = 0; head < HEADS; head++)
        if (head != writer)
          void'(read(head, line));
      wait_idle();
      void'(write(writer, line));
      cycles(3 * round);
      for (int head = 0; head < HEADS; head++)
        if (head != writer) begin
          void'(read(head, line));
          if (round % 3 == 0)
            void'(write(head, line));
          for (int i = 0; i < 4; i++)
            void'(read(head, private_line(head, 5000 + 4 * round + i)));
        end
      wait_idle();
    end

    // head 0 stops taking snoops; its later read data must still arrive
    env.host[0].snoop_depth = 1;
    for (int i = 0; i < 10; i++)
      void'(read(0, shared_line(6000 + 5 * i)));
    wait_idle();
    env.host[0].snoop_hold = 1;
    for (int i = 0; i < 10; i++)
      void'(write(1 + i % 3, shared_line(6000 + 5 * i)));
    cycles(300);
    for (int i = 0; i < 6; i++)
      void'(read(0, private_line(0, 6000 + i)));
    wait_reads_done(0, 4000, "head 0 read data held behind snoops that the host does not take");
    env.host[0].snoop_hold = 0;
    wait_idle();

    // a BIConflictAck passes a snoop that waits on a full buffer
    for (int round = 0; round < 6; round++) begin
      dpa_line_t first;
      dpa_line_t second;
      first = shared_line(6100 + 7 * round);
      second = shared_line(6101 + 7 * round);
      void'(read(0, first));
      void'(read(0, second));
      wait_idle();
      void'(write(1, first));
      void'(write(2, second));
      cycles(2 * round);
      void'(read(0, first));
      void'(read(0, second));
      wait_idle();
    end

    control_cleared_in_traffic();
  endtask

  // Link enables cleared and set again in traffic (control_cleared_in_traffic)
  // Heads 2 and 3 each write a line that the other holds, so each write waits for the
  // other head's BIRsp. Both hosts take their BISnp and answer it only 400 head_clk
  // cycles later. In between, CONTROL clears the two heads' enables (0x3, then all four
  // with 0x0) and sets them again. The links must then take both BIRsp, and both
  // writes must complete. The wait is bounded, so a hang fails here and not at the
  // run's time-out.
  localparam int CONTROL_SNOOP_DELAY = 400;
  localparam int CONTROL_WAIT_LIMIT = 3000;

  task automatic control_cleared_in_traffic();
    logic [31:0] cleared [2];
    logic [31:0] status;
    logic [31:0] control;
    cleared = '{32'h3, 32'h0};
    set_hosts(100, 100, 4);
    set_latency(4, 40);
    for (int round = 0; round < 2; round++) begin
      dpa_line_t first;
      dpa_line_t second;
      int snoops [HEADS];
      int responses [HEADS];
      int waited;
      first = shared_line('h6800 + 4 * round);
      second = shared_line('h6801 + 4 * round);
      void'(read(2, first));
      void'(read(3, second));
      wait_idle();

      for (int head = 2; head < HEADS; head++) begin
        env.host[head].snoop_delay_min = CONTROL_SNOOP_DELAY;
        env.host[head].snoop_delay_max = CONTROL_SNOOP_DELAY;
        snoops[head] = env.host[head].snoops_seen;
        responses[head] = snoop_responses[head];
      end
      void'(write(3, first));
      void'(write(2, second));
      cycles(150);
      for (int head = 2; head < HEADS; head++)
        if (env.host[head].snoops_seen != snoops[head] + 1)
          env.fail($sformatf("head %0d took %0d BISnp before CONTROL was cleared, expected 1", head,
                             env.host[head].snoops_seen - snoops[head]));
      write_register(REG_CONTROL, cleared[round]);
      $display("CONTROL %h at %0.1f ns", cleared[round], $realtime);
      cycles(50);
      write_register(REG_CONTROL, 32'hF);
      $display("CONTROL %h at %0.1f ns", 32'hF, $realtime);

      waited = 0;
      while (!(env.host[2].idle() && env.host[3].idle()) && waited < CONTROL_WAIT_LIMIT) begin
        cycles(1);
        waited++;
      end
      if (!(env.host[2].idle() && env.host[3].idle())) begin
        read_register(REG_CONTROL, control);
        read_register(REG_STATUS, status);
        give_up($sformatf("writes of heads 2 and 3 not complete %0d cycles after CONTROL went from %h to F (CONTROL %h, STATUS %h, BIRsp taken %0d and %0d, outstanding %0d and %0d)",
                          CONTROL_WAIT_LIMIT, cleared[round], control, status,
                          snoop_responses[2] - responses[2], snoop_responses[3] - responses[3],
                          env.host[2].outstanding.size(), env.host[3].outstanding.size()));
        return;
      end
      for (int head = 2; head < HEADS; head++) begin
        if (snoop_responses[head] != responses[head] + 1)
          env.fail($sformatf("head %0d: %0d BIRsp taken after CONTROL was set again, expected 1", head,
                             snoop_responses[head] - responses[head]));
        env.host[head].snoop_delay_min = 0;
        env.host[head].snoop_delay_max = 4;
      end
    end
  endtask

  // Each head alone in reset, with snoops and writes outstanding
  task automatic test_reset_head();
    dpa_line_t lines [HEADS][$];
    logic [31:0] status;
    set_hosts(85, 90, 10);
    for (int head = 0; head < HEADS; head++)
      lines[head] = head_lines(head, 24, 16, 7100);
    for (int target = 0; target < HEADS; target++) begin
      int accepts;
      for (int head = 0; head < HEADS; head++)
        if (head != target)
          random_traffic(head, 50, 50, 5, lines[head]);
      for (int i = 0; i < 3; i++)
        void'(read(target, shared_line(7000 + 8 * target + i)));
      wait_head_idle(target);
      env.host[target].snoop_hold = 1;
      for (int i = 0; i < 3; i++)
        void'(write((target + 1 + i) % HEADS, shared_line(7000 + 8 * target + i)));
      for (int i = 0; i < 8; i++) begin
        void'(write(target, private_line(target, 7000 + i)));
        void'(read(target, shared_line(7300 + i)));
      end
      cycles(40 + 17 * target);
      env.host[target].ready_percent = 0;
      cycles(20);

      // S2M messages held on the link when the reset falls
      #0.37;
      head_rst_n[target] = 1'b0;
      $display("head %0d reset at %0.1f ns", target, $realtime);
      cycles(30);
      read_register(REG_STATUS, status);
      if (!status[target])
        env.fail($sformatf("STATUS %h does not show head %0d in reset", status, target));
      env.holders.stale_sharers[target] = 1;
      env.host[target].snoop_hold = 0;
      env.host[target].ready_percent = 85;
      accepts = env.host[target].first_cycle_accepts;
      void'(read(target, private_line(target, 7000)));
      cycles(80);
      #0.21;
      head_rst_n[target] = 1'b1;
      $display("head %0d released at %0.1f ns", target, $realtime);
      wait_idle();
      if (env.host[target].first_cycle_accepts == accepts)
        env.fail($sformatf("head %0d: no request taken in the first cycle of ready after its reset", target));

      for (int i = 0; i < 8; i++)
        void'(read(target, private_line(target, 7000 + i)));
      for (int i = 0; i < 3; i++)
        void'(read(target, shared_line(7000 + 8 * target + i)));
      void'(write(target, shared_line(7000 + 8 * target)));
      wait_idle();
    end

    short_head_resets();
    snoops_after_head_reset();
  endtask

  // Snoops from the first cycles after a head reset (snoops_after_head_reset)
  // The head has sent 7 BIRsp modulo 8 before its reset, so a BIRsp FIFO whose link
  // side kept its write pointer through the reset would replay 7 old BITags into the
  // top just as the head comes back. Writes of the other heads to 48 lines that the
  // head read before the reset run across its release, so snoops to it for lines it
  // no longer holds are committed in those cycles. The head holds them, and the top
  // must still send no more than 8 and no BITag twice. The reset lasts 30, 40 or
  // 50 cycles.
  task automatic snoops_after_head_reset();
    set_hosts(100, 100, 4);
    set_latency(4, 12);
    for (int round = 0; round < 6; round++) begin
      int target;
      dpa_line_t lines [$];
      target = round % HEADS;
      lines.delete();
      for (int i = 0; i < 48; i++)
        lines.push_back(shared_line('h7800 + 'h100 * round + i));
      for (int i = 0; i < 48; i++)
        void'(read(target, lines[i]));
      wait_idle();
      for (int i = 0; snoop_responses[target] % 8 != 7 && i < 16; i++) begin
        void'(read(target, shared_line('h7F00 + 32 * round + i)));
        wait_idle();
        void'(write((target + 1) % HEADS, shared_line('h7F00 + 32 * round + i)));
        wait_idle();
      end
      if (snoop_responses[target] % 8 != 7)
        env.fail($sformatf("head %0d: %0d BIRsp sent, not 7 modulo 8", target, snoop_responses[target]));

      #0.29;
      head_rst_n[target] = 1'b0;
      env.holders.stale_sharers[target] = 1;
      cycles(30);
      env.host[target].snoop_hold = 1;
      env.host[target].snoop_depth = 16;
      cycles(10 * (round % 3));
      #0.13;
      head_rst_n[target] = 1'b1;
      for (int i = 0; i < 48; i++)
        void'(write((target + 1 + i % 3) % HEADS, lines[i]));
      cycles(400);
      env.host[target].snoop_hold = 0;
      env.host[target].snoop_depth = 4;
      wait_idle();
    end
    set_latency(4, 40);
  endtask

  // Head resets shorter than a clock period (short_head_resets)
  // Each head in turn has two reads of its own lines at the MCs when a 0.3 ns pulse
  // on its reset ends just before a head_clk edge. The head is reset at once, but
  // the top's link enable for it falls only some eight core cycles later, so until
  // then the head's own crossing handshakes must keep its readies low. The link must
  // then stay not ready until both reads are back from the MCs. The pulses step
  // through the five phases that head_clk edges take against core_clk edges.
  task automatic short_head_resets();
    set_hosts(100, 100, 4);
    for (int head = 0; head < HEADS; head++)
      for (int k = 0; k < 10; k++) begin
        dpa_line_t lines [2];
        real phase;
        int waited;
        set_latency(60, 60);
        for (int i = 0; i < 2; i++) begin
          lines[i] = private_line(head, 7400 + 2 * k + i);
          void'(read(head, lines[i]));
        end
        waited = 0;
        while (!(env.mc_line_busy.exists(lines[0]) && env.mc_line_busy.exists(lines[1])) && waited < 200) begin
          cycles(1);
          waited++;
        end
        if (waited == 200)
          give_up($sformatf("head %0d: reads of lines %h and %h not at the MCs", head, lines[0], lines[1]));
        do begin
          @(posedge head_clk[head]);
          phase = $realtime - core_period / 2.0;
          phase = phase - core_period * $floor(phase / core_period);
        end while (int'($floor(phase * 5.0 / core_period)) != k % 5);
        #(k < 5 ? 1.61 : 1.46);
        head_rst_n[head] = 1'b0;
        #0.3;
        head_rst_n[head] = 1'b1;
        env.holders.stale_sharers[head] = 1;
        wait_idle();
      end
    set_latency(4, 40);
  endtask

  // Every head register at its reset value
  task automatic check_head_reset_values(int head);
    for (int d = 0; d < 4; d++) begin
      check_register(dec_base_reg(head, d), 32'h0);
      check_register(dec_size_reg(head, d), 32'h0);
      check_register(dec_dpa_reg(head, d), 32'h0);
    end
    for (int w = 0; w < 8; w++)
      check_register(permit_reg(head, w), 32'h0);
    check_register(errors_reg(head), 32'h0);
  endtask

  task automatic wait_idle_or_core_reset();
    while (!env.all_idle() && core_rst_n)
      cycles(1);
  endtask

  // Core reset on a BIConflict handshake
  // Once armed, the next BIConflict transfer on any link asserts the core reset 0.2 ns
  // later. The BIConflict is then still in its crossing FIFO and must be lost with the
  // rest of the traffic.
  bit conflict_reset_armed;
  int conflict_reset_head;

  initial begin
    conflict_reset_armed = 1'b0;
    conflict_reset_head = 0;
  end

  for (genvar n = 0; n < HEADS; n++) begin : g_conflict_reset
    always @(posedge head_clk[n]) begin
      if (conflict_reset_armed && core_rst_n && head_rst_n[n] && bicf_valid[n] && bicf_ready[n]) begin
        conflict_reset_armed = 1'b0;
        conflict_reset_head = n;
        #0.2;
        core_rst_n = 1'b0;
        $display("core reset at %0.1f ns, right after a BIConflict of head %0d", $realtime, n);
      end
    end
  end

  // Core reset in mid-traffic
  task automatic test_reset_core();
    dpa_line_t lines [HEADS][$];
    int accepts [HEADS];
    int late_head;
    int taken;
    set_hosts(85, 90, 10);
    for (int head = 0; head < HEADS; head++) begin
      lines[head] = head_lines(head, 24, 16, 8100);
      random_traffic(head, 120, 50, 5, lines[head]);
    end
    cycles(400);

    #0.41;
    core_rst_n = 1'b0;
    $display("core reset at %0.1f ns", $realtime);
    for (int head = 0; head < HEADS; head++) begin
      env.host[head].expect_not_ready = 1;
      env.holders.stale_sharers[head] = 0;
      accepts[head] = env.host[head].first_cycle_accepts;
    end
    cycles(60);
    for (int head = 0; head < HEADS; head++)
      env.decoder[head].reset();
    #0.33;
    core_rst_n = 1'b1;
    $display("core released at %0.1f ns", $realtime);

    wait_core_ready();
    check_register(REG_CONTROL, 32'h0);
    check_register(REG_FREE_IDS, 32'd128);
    for (int head = 0; head < HEADS; head++) begin
      check_head_reset_values(head);
      program_head(head, 1'b0);
    end
    for (int head = 0; head < HEADS; head++)
      random_traffic(head, 40, 50, 0, lines[head]);
    cycles(50);
    enable_heads();
    wait_idle();
    for (int head = 0; head < HEADS; head++)
      if (env.host[head].first_cycle_accepts == accepts[head])
        env.fail($sformatf("head %0d: no request taken in the first cycle of ready after the core reset", head));

    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < lines[head].size(); i++)
        void'(read(head, lines[head][i]));
    wait_idle();

    // Re-reads in flight when the snoop of another head's write arrives, until a
    // BIConflict crosses a link and sets off the core reset
    for (int head = 0; head < HEADS; head++)
      env.host[head].conflict_mode = 1;
    set_hosts(100, 100, 2);
    set_latency(30, 60);
    conflict_reset_armed = 1'b1;
    for (int round = 0; round < 16 && core_rst_n; round++) begin
      dpa_line_t line;
      int writer;
      line = shared_line(8800 + 3 * round);
      writer = round % HEADS;
      for (int head = 0; head < HEADS; head++)
        if (head != writer)
          void'(read(head, line));
      wait_idle_or_core_reset();
      if (!core_rst_n)
        break;
      void'(write(writer, line));
      cycles(2);
      for (int head = 0; head < HEADS; head++)
        if (head != writer) begin
          void'(read(head, line));
          void'(read(head, private_line(head, 8800 + round)));
        end
      wait_idle_or_core_reset();
    end
    conflict_reset_armed = 1'b0;
    if (core_rst_n)
      env.fail("no BIConflict crossed a link, so no core reset was timed on one");

    // Another head goes into reset during the core reset and comes out after it, so its
    // crossings see the core side released first.
    late_head = (conflict_reset_head + 2) % HEADS;
    for (int head = 0; head < HEADS; head++) begin
      env.host[head].expect_not_ready = 1;
      env.host[head].conflict_mode = 0;
      env.holders.stale_sharers[head] = 0;
      accepts[head] = env.host[head].first_cycle_accepts;
    end
    cycles(20);
    #0.27;
    head_rst_n[late_head] = 1'b0;
    $display("head %0d reset at %0.1f ns", late_head, $realtime);
    cycles(40);
    for (int head = 0; head < HEADS; head++)
      env.decoder[head].reset();
    #0.33;
    core_rst_n = 1'b1;
    $display("core released at %0.1f ns", $realtime);
    cycles(40);
    #0.19;
    head_rst_n[late_head] = 1'b1;
    $display("head %0d released at %0.1f ns", late_head, $realtime);

    wait_core_ready();
    check_register(REG_FREE_IDS, 32'd128);
    for (int head = 0; head < HEADS; head++)
      program_head(head, 1'b0);
    set_latency(4, 40);
    set_hosts(85, 90, 10);
    for (int head = 0; head < HEADS; head++)
      random_traffic(head, 30, 50, 0, lines[head]);
    cycles(50);
    taken = env.host[late_head].accepted_count;
    enable_heads();
    for (int waited = 0; waited < 3000 && env.host[late_head].accepted_count == taken; waited++)
      cycles(1);
    if (env.host[late_head].accepted_count == taken)
      give_up($sformatf("head %0d takes no request 3000 cycles after the links were enabled", late_head));
    wait_idle();
    for (int head = 0; head < HEADS; head++)
      if (env.host[head].first_cycle_accepts == accepts[head])
        env.fail($sformatf("head %0d: no request taken in the first cycle of ready after the core reset", head));

    head_resets_inside_core_reset(lines);
  endtask

  // Every head reset starts in mid-traffic and ends inside a core reset, so the
  // crossings see the link sides released first. A second core reset then starts while
  // the first one's crossing handshakes are still running.
  task automatic head_resets_inside_core_reset(line_list_t lines [HEADS]);
    int accepts [HEADS];
    for (int head = 0; head < HEADS; head++)
      random_traffic(head, 60, 50, 0, lines[head]);
    cycles(150);
    for (int head = 0; head < HEADS; head++) begin
      #0.23;
      head_rst_n[head] = 1'b0;
      $display("head %0d reset at %0.1f ns", head, $realtime);
      cycles(3);
    end
    cycles(10);
    #0.41;
    core_rst_n = 1'b0;
    $display("core reset at %0.1f ns", $realtime);
    for (int head = 0; head < HEADS; head++) begin
      env.host[head].expect_not_ready = 1;
      env.holders.stale_sharers[head] = 0;
      accepts[head] = env.host[head].first_cycle_accepts;
    end
    cycles(20);
    for (int head = 0; head < HEADS; head++) begin
      #0.17;
      head_rst_n[head] = 1'b1;
      $display("head %0d released at %0.1f ns", head, $realtime);
      cycles(2);
    end
    cycles(20);
    for (int head = 0; head < HEADS; head++)
      env.decoder[head].reset();
    #0.33;
    core_rst_n = 1'b1;
    $display("core released at %0.1f ns", $realtime);

    // the second core reset, in the handshakes of the first
    cycles(6);
    #0.29;
    core_rst_n = 1'b0;
    $display("core reset at %0.1f ns", $realtime);
    cycles(30);
    #0.31;
    core_rst_n = 1'b1;
    $display("core released at %0.1f ns", $realtime);

    wait_core_ready();
    check_register(REG_CONTROL, 32'h0);
    check_register(REG_FREE_IDS, 32'd128);
    for (int head = 0; head < HEADS; head++)
      program_head(head, 1'b0);
    for (int head = 0; head < HEADS; head++)
      random_traffic(head, 30, 50, 0, lines[head]);
    cycles(50);
    enable_heads();
    wait_idle();
    for (int head = 0; head < HEADS; head++)
      if (env.host[head].first_cycle_accepts == accepts[head])
        env.fail($sformatf("head %0d: no request taken in the first cycle of ready after two core resets", head));
  endtask

  // Register port reset during an access and during traffic
  task automatic test_reset_cfg();
    dpa_line_t lines [HEADS][$];
    logic [31:0] value;
    set_hosts(85, 90, 10);
    for (int head = 0; head < HEADS; head++) begin
      lines[head] = head_lines(head, 24, 16, 8500);
      random_traffic(head, 150, 50, 5, lines[head]);
    end
    $display("traffic from %0.1f ns", $realtime);
    cycles(100);

    // a read cut short
    fork
      begin
        logic [31:0] unused;
        bit ok;
        u_reg.access(1'b0, REG_STATUS, 32'h0, unused, ok);
      end
    join_none
    @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b0;
    $display("cfg reset during a read at %0.1f ns", $realtime);
    repeat (6) @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b1;
    check_register(REG_CONTROL, 32'hF);

    // a write cut short may land or not
    fork
      begin
        logic [31:0] unused;
        bit ok;
        u_reg.access(1'b1, permit_reg(2, 5), 32'h1234_5678, unused, ok);
      end
    join_none
    repeat (2) @(posedge cfg_clk);
    #2.1;
    cfg_rst_n = 1'b0;
    $display("cfg reset during a write at %0.1f ns", $realtime);
    repeat (5) @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b1;
    read_register(permit_reg(2, 5), value);
    if (value != 32'h0 && value != 32'h1234_5678)
      env.fail($sformatf("PERMIT_5 of head 2 reads %h after a write cut short", value));
    mirror(permit_reg(2, 5), value);

    // idle port, traffic running
    cycles(200);
    #3.3;
    cfg_rst_n = 1'b0;
    $display("cfg reset at %0.1f ns", $realtime);
    repeat (8) @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b1;
    check_register(REG_CONTROL, 32'hF);
    for (int head = 0; head < HEADS; head++) begin
      check_register(dec_base_reg(head, 0), 32'h100 + 32'(16 * head));
      check_register(dec_dpa_reg(head, 1), 32'(PRIVATE_DPA) + 32'(head));
      check_register(permit_reg(head, 0), 32'h6);
    end
    wait_idle();
  endtask

  // Sustained traffic for the throughput figure
  task automatic test_workload();
    int warm_up;
    int window;
    int first_lines;
    longint first_cycle;
    realtime first_time;
    warm_up = 1500;
    window = 6000;
    void'($value$plusargs("window=%d", window));
    set_hosts(100, 100, 2);
    set_latency(8, 24);
    // Each head re-reads 128 private lines, one per sharer set, which hit in the tracker
    // from the second round on, and writes 256 private lines that nobody holds, so
    // nothing is snooped or evicted. A line comes round again 256 or 512 requests of its
    // head later, long after it left the MC. The eight streams start 8 hazard sets
    // apart, so heads that run in step never meet in a hazard set.
    for (int head = 0; head < HEADS; head++)
      for (int step = 0; step < (warm_up + window) / 8 + 150; step++) begin
        void'(read(head, set_line(private_line(head, 0), 7'(16 * head + step % 128), 0)));
        void'(write(head, set_line(private_line(head, 'h4000), 7'(16 * head + 8 + step % 128), 1 + step % 256 / 128)));
      end
    cycles(warm_up);
    first_lines = env.total_lines;
    first_cycle = core_cycle;
    first_time = $realtime;
    cycles(window);
    $display("FIGURE lines_per_kcycle %0d", (env.total_lines - first_lines) * 1000 / int'(core_cycle - first_cycle));
    $display("FIGURE cycles %0d", core_cycle - first_cycle);
    $display("FIGURE window_start_ns %0d", longint'(first_time));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    wait_idle();

    snooping_workload();
    evicting_workload();
  endtask

  // Link beat counters of every head
  int link_edges [HEADS];
  int write_beats [HEADS];
  int read_beats [HEADS];
  int snoop_responses [HEADS];
  int snoops_taken [HEADS];

  for (genvar n = 0; n < HEADS; n++) begin : g_link_count
    initial begin
      link_edges[n] = 0;
      write_beats[n] = 0;
      read_beats[n] = 0;
      snoop_responses[n] = 0;
      snoops_taken[n] = 0;
    end

    always @(posedge head_clk[n]) begin
      link_edges[n]++;
      if (rwd_valid[n] && rwd_ready[n])
        write_beats[n]++;
      if (drs_valid[n] && drs_ready[n])
        read_beats[n]++;
      if (birsp_valid[n] && birsp_ready[n] && head_rst_n[n] && core_rst_n)
        snoop_responses[n]++;
      if (bisnp_valid[n] && bisnp_ready[n])
        snoops_taken[n]++;
    end
  end

  // One direction of one head's link at full load, measured over a window of its head_clk
  // cycles after a warm-up. The host's stream must outlast the window, or the figure
  // would count the host's own gaps. Requests not yet offered are withdrawn after the
  // window, so the drain does not depend on the rate reached.
  localparam int RATE_WARM_UP = 500;
  localparam int RATE_WINDOW = 2000;
  localparam int RATE_GOAL = 980;

  // Snoops and read data share the head's S2M stream, whose mix swings by about 10%
  // over 500 cycles, so the evicting reads are counted over a longer window.
  localparam int EVICTING_RATE_WINDOW = 4000;

  task automatic measure_link_rate(int head, bit write_side, output int beats_per_kcycle,
                                   input int window = RATE_WINDOW);
    string side;
    int first_edge;
    int first_beats;
    int edges;
    int beats;
    realtime first_time;
    int first_snoops [HEADS];
    string snoops;
    side = write_side ? "write" : "read";
    first_edge = link_edges[head] + RATE_WARM_UP;
    while (link_edges[head] < first_edge)
      cycles(1);
    first_edge = link_edges[head];
    first_time = $realtime;
    first_beats = write_side ? write_beats[head] : read_beats[head];
    first_snoops = snoops_taken;
    while (link_edges[head] < first_edge + window)
      cycles(1);
    edges = link_edges[head] - first_edge;
    beats = (write_side ? write_beats[head] : read_beats[head]) - first_beats;
    beats_per_kcycle = beats * 1000 / edges;
    snoops = "";
    for (int n = 0; n < HEADS; n++)
      snoops = {snoops, $sformatf(" %0d", snoops_taken[n] - first_snoops[n])};
    $display("head %0d %s data: %0d beats in %0d head_clk cycles from %0.1f ns, snoops to heads 0 to 3:%s", head,
             side, beats, edges, first_time, snoops);
    if (env.host[head].pending.size() < 2)
      env.fail($sformatf("head %0d: the host's stream ran out inside the measured window", head));
    while (env.host[head].pending.size() > 1)
      void'(env.host[head].pending.pop_back());
  endtask

  // Workload phases with snoops and evictions
  // Hosts answer every snoop at once and send no BIConflict. The MCs answer in a fixed
  // time, so in order, and return each request credit in the next cycle.
  localparam int PHASE_WINDOW = 4000;
  localparam int SNOOPING_WARM_UP = 1000;

  function automatic void steady_agents(int latency);
    set_hosts(100, 100, 0);
    set_latency(latency, latency);
    set_credit_delay(0);
  endfunction

  function automatic int all_snoops_taken();
    int count;
    count = 0;
    for (int head = 0; head < HEADS; head++)
      count += snoops_taken[head];
    return count;
  endfunction

  function automatic int all_read_beats();
    int count;
    count = 0;
    for (int head = 0; head < HEADS; head++)
      count += read_beats[head];
    return count;
  endfunction

  // Lines completed to the heads over a window of core cycles. Every stream must outlast
  // the window, and whatever the hosts have not sent by its end is withdrawn.
  task automatic measure_lines(string figure_name, int window);
    int first_lines;
    int first_snoops;
    int first_beats;
    longint first_cycle;
    realtime first_time;
    int lines;
    int elapsed;
    first_lines = env.total_lines;
    first_snoops = all_snoops_taken();
    first_beats = all_read_beats();
    first_cycle = core_cycle;
    first_time = $realtime;
    cycles(window);
    lines = env.total_lines - first_lines;
    elapsed = int'(core_cycle - first_cycle);
    $display("%s: %0d lines (%0d read beats) and %0d snoops in %0d core cycles from %0.1f ns", figure_name, lines,
             all_read_beats() - first_beats, all_snoops_taken() - first_snoops, elapsed, first_time);
    $display("FIGURE %s %0d", figure_name, lines * 1000 / elapsed);
    for (int head = 0; head < HEADS; head++) begin
      if (env.host[head].pending.size() < 2)
        env.fail($sformatf("head %0d: the host's stream ran out inside the window of %s", head, figure_name));
      while (env.host[head].pending.size() > 1)
        void'(env.host[head].pending.pop_back());
    end
  endtask

  // Each head owns 128 shared lines, one per sharer set, and reads them in set order,
  // round after round. Its writes go to the next head's lines, half a round behind that
  // head's reads, so every write finds its line held by that head alone and snoops it.
  // The tracker holds these 512 lines and the 512 that the workload read, eight in every
  // set, so no read evicts. No line is requested again while it is in flight.
  function automatic dpa_line_t owned_line(int head, int index);
    return set_line(shared_line('h10000 * (head + 1)), 7'(16 * head + index), 0);
  endfunction

  task automatic snooping_workload();
    int first_snoops;
    int first_accepted [HEADS];
    int writes;
    steady_agents(16);
    for (int head = 0; head < HEADS; head++)
      for (int i = 0; i < 128; i++)
        void'(read(head, owned_line(head, i)));
    wait_idle();

    first_snoops = all_snoops_taken();
    for (int head = 0; head < HEADS; head++) begin
      first_accepted[head] = env.host[head].accepted_count;
      for (int step = 0; step < 800; step++) begin
        void'(read(head, owned_line(head, step % 128)));
        void'(write(head, owned_line((head + 1) % HEADS, (step + 64) % 128)));
      end
    end
    cycles(SNOOPING_WARM_UP);
    measure_lines("snooping_lines_per_kcycle", PHASE_WINDOW);
    wait_idle();

    // Reads and writes alternate on every link, starting with a read.
    writes = 0;
    for (int head = 0; head < HEADS; head++)
      writes += (env.host[head].accepted_count - first_accepted[head]) / 2;
    if (all_snoops_taken() - first_snoops != writes)
      env.fail($sformatf("snooping phase: %0d snoops for %0d writes, where each write snoops one holder",
                         all_snoops_taken() - first_snoops, writes));
  endtask

  // Every request goes to a line never requested before. The first 256 reads of each
  // head walk the sharer sets in order, two in each, so once they have completed the
  // tracker is full and every later read evicts a line that one host holds and snoops
  // that host. Later reads and all writes go to sets drawn at random, so the hazard sets
  // fill unevenly. Writes go to lines that nobody holds and snoop nothing.
  task automatic evicting_workload();
    int first_beats [HEADS];
    logic [6:0] set;
    steady_agents(16);
    for (int head = 0; head < HEADS; head++) begin
      first_beats[head] = read_beats[head];
      for (int step = 0; step < 1000; step++) begin
        set = step < 256 ? 7'(16 * head + step) : 7'($urandom);
        void'(read(head, set_line(private_line(head, 'h100000), set, step)));
        void'(write(head, set_line(private_line(head, 'h200000), 7'($urandom), step)));
      end
    end
    for (int head = 0; head < HEADS; head++)
      while (read_beats[head] - first_beats[head] < 2 * 256)
        cycles(1);
    measure_lines("evicting_lines_per_kcycle", PHASE_WINDOW);
    wait_idle();
  endtask

  // One head streams writes, then reads, while the other three stay idle. Both walk the
  // same 256 lines, two in each sharer set, so consecutive requests fall in different
  // hazard sets and a line comes round again 256 requests later. Nobody holds a line
  // while it is written, and the reads take two free ways of each set in their first
  // round and hit from then on, so nothing is snooped or evicted.
  task automatic test_one_head_rate();
    int head;
    int figure;
    dpa_line_t lines [$];
    head = 1;
    set_hosts(100, 100, 2);
    set_latency(8, 24);
    for (int i = 0; i < 256; i++)
      lines.push_back(set_line(private_line(head, 'h8000), 7'(i), i / 128));

    for (int i = 0; i < RATE_WARM_UP + RATE_WINDOW; i++)
      void'(write(head, lines[i % 256]));
    measure_link_rate(head, 1'b1, figure);
    $display("FIGURE head_write_beats_per_kcycle %0d", figure);
    if (figure < RATE_GOAL)
      env.fail($sformatf("head %0d took %0d write beats per 1,000 head_clk cycles, below %0d", head, figure,
                         RATE_GOAL));
    wait_idle();

    for (int i = 0; i < RATE_WARM_UP + RATE_WINDOW; i++)
      void'(read(head, lines[i % 256]));
    measure_link_rate(head, 1'b0, figure);
    $display("FIGURE head_read_beats_per_kcycle %0d", figure);
    if (figure < RATE_GOAL)
      env.fail($sformatf("head %0d gave %0d read beats per 1,000 head_clk cycles, below %0d", head, figure,
                         RATE_GOAL));
    wait_idle();

    // Evicting reads
    // Head 1 still holds its 256 lines, and heads 2 and 3 read 384 new lines each, three
    // in every sharer set, which fills the tracker. Head 1 then reads lines never read
    // before, in set order, so every read evicts a line and snoops its holder.
    steady_agents(12);
    for (int other = 2; other < HEADS; other++)
      for (int i = 0; i < 384; i++)
        void'(read(other, set_line(private_line(other, 'h10000), 7'(i), i / 128)));
    wait_idle();
    for (int i = 0; i < 4096; i++)
      void'(read(head, set_line(private_line(head, 'h10000), 7'(i), i / 128)));
    measure_link_rate(head, 1'b0, figure, EVICTING_RATE_WINDOW);
    $display("FIGURE evicting_read_beats_per_kcycle %0d", figure);
  endtask

  // Lines of one sharer set
  function automatic line_list_t set_lines(logic [6:0] set, int base, int count);
    line_list_t lines;
    for (int i = 0; i < count; i++)
      lines.push_back(set_line(shared_line(base), set, i));
    return lines;
  endfunction

  // Fill the eight sharer ways in order, the first with one head and the rest with another
  task automatic fill_set(dpa_line_t lines [$], int first_head, int other_head);
    void'(read(first_head, lines[0]));
    wait_idle();
    for (int i = 1; i < 8; i++)
      void'(read(other_head, lines[i]));
    wait_idle();
  endtask

  task automatic wait_reads_done(int head, int limit, string what);
    for (int waited = 0; waited < limit && env.host[head].outstanding.size() + env.host[head].pending.size() != 0; waited++)
      cycles(1);
    if (env.host[head].outstanding.size() + env.host[head].pending.size() != 0)
      env.fail(what);
  endtask

  // Counterexamples and collision scenarios of the protocol models
  task automatic test_model_cases();
    dpa_line_t lines [$];
    dpa_line_t extra [$];
    int conflicts;
    longint start;
    set_hosts(100, 100, 4);
    set_latency(4, 20);
    env.host[0].conflict_mode = 1;
    env.host[1].conflict_mode = 1;

    // Way 0's line is still at the MC when its set fills, so the victim must be way 1.
    // Writes to the other sharer set of the hazard set first push the read's entry
    // into hazard way k, and are done before the evicting read. This runs first,
    // while every sharer set is empty.
    for (int k = 0; k < 4; k++) begin
      lines = set_lines(7'h19 + 7'(k) + 7'(64 * (k % 2)), 'h27800, 9);
      extra = set_lines(7'h59 + 7'(k) - 7'(64 * (k % 2)), 'h27C00, 3);
      set_latency(100, 100);
      for (int i = 0; i < k; i++)
        void'(write(3, extra[i]));
      cycles(60);
      set_latency(400, 400);
      void'(read(1, lines[0]));
      cycles(30);
      set_latency(2, 6);
      wait_head_idle(3);
      for (int i = 1; i < 8; i++)
        void'(read(2, lines[i]));
      wait_head_idle(2);
      void'(read(0, lines[8]));
      wait_idle();
      if (env.holders.holds(2, lines[1]))
        env.fail($sformatf("line %h in way 1 was not the victim while way 0 was at the MC", lines[1]));
    end
    set_latency(4, 20);

    // BIConflict for a victim behind the head's own read of it
    lines = set_lines(7'h11, 'h20000, 9);
    fill_set(lines, 1, 2);
    env.holders.forget(1, lines[0]);
    conflicts = env.host[1].conflicts_sent;
    void'(read(1, lines[8]));
    void'(read(1, lines[0]));
    for (int i = 0; i < 12; i++)
      void'(read(1, private_line(1, 'h100 + i)));
    wait_idle();
    if (env.host[1].conflicts_sent == conflicts)
      env.fail("head 1 sent no BIConflict for the victim it was reading");

    // evicting read while the victim's holder and the reader both want it
    lines = set_lines(7'h22, 'h21000, 9);
    fill_set(lines, 1, 2);
    extra = set_lines(7'h62, 'h22000, 3);
    set_latency(120, 120);
    for (int i = 0; i < 3; i++)
      void'(write(3, extra[i]));
    cycles(40);
    set_latency(4, 20);
    void'(read(0, lines[8]));
    cycles(5);
    void'(read(0, lines[0]));
    void'(write(0, lines[0]));
    void'(read(1, lines[0]));
    void'(read(1, lines[0]));
    wait_idle();
    void'(read(2, lines[0]));
    wait_idle();

    // refusal drops the younger requests of the head
    extra = set_lines(7'h44, 'h24000, 4);
    set_latency(100, 100);
    for (int i = 0; i < 4; i++)
      void'(read(2, extra[i]));
    cycles(30);
    set_latency(4, 20);
    void'(write(0, set_line(shared_line('h25000), 7'h04, 0)));
    void'(write(0, private_line(0, 'h300)));
    void'(read(0, set_line(shared_line('h25000), 7'h04, 1)));
    void'(write(0, private_line(0, 'h301)));
    void'(read(0, private_line(0, 'h302)));
    wait_idle();
    void'(read(3, set_line(shared_line('h25000), 7'h04, 0)));
    void'(read(0, private_line(0, 'h300)));
    void'(read(0, private_line(0, 'h301)));
    wait_idle();

    // an acknowledge passes a snoop that waits for a one-entry buffer
    env.host[1].snoop_depth = 1;
    for (int round = 0; round < 3; round++) begin
      lines = set_lines(7'h55 + 7'(round), 'h26000, 9);
      fill_set(lines, 1, 2);
      void'(write(1, lines[8]));
      wait_idle();
      void'(read(1, lines[0]));
      void'(read(1, lines[8]));
      void'(read(0, lines[8]));
      cycles(10 + 5 * round);
      void'(write(0, lines[8]));
      wait_idle();
    end
    env.host[1].snoop_depth = 4;

    // a victim whose read is still at the MC, released around the eviction
    for (int round = 0; round < 8; round++) begin
      lines = set_lines(7'h08 + 7'(round), 'h27000, 9);
      set_latency(150, 150);
      void'(read(1, lines[0]));
      start = core_cycle;
      cycles(30);
      set_latency(2, 6);
      for (int i = 1; i < 8; i++)
        void'(read(2, lines[i]));
      wait_head_idle(2);
      while (core_cycle < start + 150 + 3 * round)
        cycles(1);
      void'(read(round % 2, lines[8]));
      wait_idle();
    end
    set_latency(4, 20);

    // two reads of one line two slots apart, with a read of the same hazard set between
    for (int round = 0; round < 4; round++) begin
      set_latency(40, 40);
      void'(read(1, set_line(shared_line('h28000), 7'h33, round)));
      void'(read(0, set_line(shared_line('h28000), 7'h73, round)));
      void'(read(1, set_line(shared_line('h28000), 7'h33, round)));
      wait_idle();
    end
    set_latency(4, 20);

    // release of the blocking read in each cycle around the write's refusal
    set_latency(2, 2);
    for (int delay = 0; delay < 20; delay++) begin
      void'(read(0, shared_line('h29000 + delay)));
      cycles(delay);
      void'(write(1, shared_line('h29000 + delay)));
      wait_idle();
    end
    set_latency(4, 20);

    // snoop committed while the read data still waits on the link
    env.host[0].ready_percent = 15;
    for (int round = 0; round < 4; round++) begin
      void'(read(0, shared_line('h2A000 + 3 * round)));
      cycles(12 + 4 * round);
      void'(write(1, shared_line('h2A000 + 3 * round)));
      wait_idle();
      void'(read(0, shared_line('h2A000 + 3 * round)));
      void'(read(1, shared_line('h2A000 + 3 * round)));
      wait_idle();
    end
    env.host[0].ready_percent = 100;

    // More snoops for one head than its credits and snoop queue hold (8 + 8), so
    // the last writes are refused until head 1 answers. The host takes every snoop
    // offered, so the limit of 8 outstanding is the device's own.
    for (int i = 0; i < 20; i++)
      void'(read(1, shared_line('h2B000 + 5 * i)));
    wait_idle();
    env.host[1].snoop_depth = 32;
    env.host[1].snoop_hold = 1;
    for (int i = 0; i < 20; i++)
      void'(write(0, shared_line('h2B000 + 5 * i)));
    cycles(200);
    for (int i = 0; i < 4; i++)
      void'(read(1, private_line(1, 'h400 + i)));
    wait_reads_done(1, 3000, "head 1 read data held behind snoops that the host does not take");
    env.host[1].snoop_hold = 0;
    wait_idle();
    env.host[1].snoop_depth = 4;

    // all 16 snoop-table slots taken by snoops spread over three heads
    for (int head = 1; head < HEADS; head++)
      for (int i = 0; i < 7; i++)
        void'(read(head, shared_line('h2C000 + 8 * i + head)));
    wait_idle();
    for (int head = 1; head < HEADS; head++)
      env.host[head].snoop_hold = 1;
    for (int head = 1; head < HEADS; head++)
      for (int i = 0; i < 7; i++)
        void'(write(0, shared_line('h2C000 + 8 * i + head)));
    cycles(300);
    for (int head = 1; head < HEADS; head++)
      env.host[head].snoop_hold = 0;
    wait_idle();
  endtask

  // Run selection
  initial begin
    string test;
    test = "basic";
    void'($value$plusargs("test=%s", test));

    // Some controllers hold fewer than the 16 request credits that the top can take
    if (test == "collide_line") begin
      u_mc0.request_credits = 8;
      u_mc1.request_credits = 8;
    end
    if (test == "one_head_replay") begin
      u_mc0.request_credits = 3;
      u_mc1.request_credits = 12;
    end

    power_on(test == "basic" || test == "errors" || test == "reset_core");
    case (test)
      "basic": test_basic();
      "collide_line": test_collide_line();
      "collide_set": test_collide_set();
      "one_head_replay": test_one_head_replay();
      "errors": test_errors();
      "biconflict": test_biconflict();
      "reset_head": test_reset_head();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "workload": test_workload();
      "one_head_rate": test_one_head_rate();
      "model_cases": test_model_cases();
      default: env.fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
