// Four-state reset check of mha_top: no control output is X or Z once reset has acted
`timescale 1ps / 1ps

module mha_top_reset_tb;

  // link ports of one head, idle: no requests, every S2M channel ready
  `define HEAD_PORTS(N) \
    logic         h``N``_m2s_req_valid = 1'b0; \
    logic         h``N``_m2s_req_ready; \
    logic         h``N``_m2s_req_write = 1'b0; \
    logic [45:0]  h``N``_m2s_req_addr = '0; \
    logic [15:0]  h``N``_m2s_req_tag = '0; \
    logic         h``N``_m2s_rwd_valid = 1'b0; \
    logic         h``N``_m2s_rwd_ready; \
    logic [255:0] h``N``_m2s_rwd_data = '0; \
    logic         h``N``_m2s_birsp_valid = 1'b0; \
    logic         h``N``_m2s_birsp_ready; \
    logic [7:0]   h``N``_m2s_birsp_bitag = '0; \
    logic         h``N``_m2s_bicf_valid = 1'b0; \
    logic         h``N``_m2s_bicf_ready; \
    logic [15:0]  h``N``_m2s_bicf_tag = '0; \
    logic         h``N``_s2m_ndr_valid; \
    logic         h``N``_s2m_ndr_ready = 1'b1; \
    logic [1:0]   h``N``_s2m_ndr_opcode; \
    logic [15:0]  h``N``_s2m_ndr_tag; \
    logic         h``N``_s2m_drs_valid; \
    logic         h``N``_s2m_drs_ready = 1'b1; \
    logic [15:0]  h``N``_s2m_drs_tag; \
    logic [255:0] h``N``_s2m_drs_data; \
    logic         h``N``_s2m_drs_last; \
    logic         h``N``_s2m_bisnp_valid; \
    logic         h``N``_s2m_bisnp_ready = 1'b1; \
    logic [7:0]   h``N``_s2m_bisnp_bitag; \
    logic [45:0]  h``N``_s2m_bisnp_addr;

  // memory controller port, idle: no credits, no responses
  `define MC_PORTS(M) \
    logic         mc``M``_req_valid; \
    logic         mc``M``_req_write; \
    logic [6:0]   mc``M``_req_id; \
    logic [33:0]  mc``M``_req_addr; \
    logic [511:0] mc``M``_req_data; \
    logic         mc``M``_req_credit = 1'b0; \
    logic         mc``M``_rsp_valid = 1'b0; \
    logic         mc``M``_rsp_write = 1'b0; \
    logic [6:0]   mc``M``_rsp_id = '0; \
    logic [511:0] mc``M``_rsp_data = '0; \
    logic         mc``M``_rsp_credit;

  `HEAD_PORTS(0)
  `HEAD_PORTS(1)
  `HEAD_PORTS(2)
  `HEAD_PORTS(3)
  `MC_PORTS(0)
  `MC_PORTS(1)

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [22:0] scan_in = '0;
  logic [22:0] scan_out;

  // clocks
  // The head clocks get their own phases, since they are asynchronous to core_clk.
  logic core_clk = 1'b0;
  logic head_clk_0 = 1'b0;
  logic head_clk_1 = 1'b0;
  logic head_clk_2 = 1'b0;
  logic head_clk_3 = 1'b0;
  logic cfg_clk = 1'b0;

  always #625 core_clk = !core_clk;
  initial forever #1000 head_clk_0 = !head_clk_0;
  initial #370 forever #1000 head_clk_1 = !head_clk_1;
  initial #730 forever #1010 head_clk_2 = !head_clk_2;
  initial #1110 forever #990 head_clk_3 = !head_clk_3;
  initial #2300 forever #5000 cfg_clk = !cfg_clk;

  // Resets start unknown, like every flop.
  logic core_rst_n = 1'bx;
  logic head_rst_n_0 = 1'bx;
  logic head_rst_n_1 = 1'bx;
  logic head_rst_n_2 = 1'bx;
  logic head_rst_n_3 = 1'bx;
  logic cfg_rst_n = 1'bx;

  mha_top dut (.*);

  // checks
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int reported = 0;
  int reported_before;

  // Narrow outputs come zero-extended, which keeps any X or Z in the parity.
  task automatic check(input string name, input logic [22:0] value);
    if ((^value) === 1'bx) begin
      if (reported < 20) begin
        $display("%0t ps: %0s is %b", $time, name, value);
      end
      reported++;
    end
  endtask

  initial forever begin
    @(negedge core_clk);
    if (checking) begin
      reported_before = reported;
      check("h0_m2s_req_ready", 23'(h0_m2s_req_ready));
      check("h0_m2s_rwd_ready", 23'(h0_m2s_rwd_ready));
      check("h0_m2s_birsp_ready", 23'(h0_m2s_birsp_ready));
      check("h0_m2s_bicf_ready", 23'(h0_m2s_bicf_ready));
      check("h0_s2m_ndr_valid", 23'(h0_s2m_ndr_valid));
      check("h0_s2m_drs_valid", 23'(h0_s2m_drs_valid));
      check("h0_s2m_bisnp_valid", 23'(h0_s2m_bisnp_valid));
      check("h1_m2s_req_ready", 23'(h1_m2s_req_ready));
      check("h1_m2s_rwd_ready", 23'(h1_m2s_rwd_ready));
      check("h1_m2s_birsp_ready", 23'(h1_m2s_birsp_ready));
      check("h1_m2s_bicf_ready", 23'(h1_m2s_bicf_ready));
      check("h1_s2m_ndr_valid", 23'(h1_s2m_ndr_valid));
      check("h1_s2m_drs_valid", 23'(h1_s2m_drs_valid));
      check("h1_s2m_bisnp_valid", 23'(h1_s2m_bisnp_valid));
      check("h2_m2s_req_ready", 23'(h2_m2s_req_ready));
      check("h2_m2s_rwd_ready", 23'(h2_m2s_rwd_ready));
      check("h2_m2s_birsp_ready", 23'(h2_m2s_birsp_ready));
      check("h2_m2s_bicf_ready", 23'(h2_m2s_bicf_ready));
      check("h2_s2m_ndr_valid", 23'(h2_s2m_ndr_valid));
      check("h2_s2m_drs_valid", 23'(h2_s2m_drs_valid));
      check("h2_s2m_bisnp_valid", 23'(h2_s2m_bisnp_valid));
      check("h3_m2s_req_ready", 23'(h3_m2s_req_ready));
      check("h3_m2s_rwd_ready", 23'(h3_m2s_rwd_ready));
      check("h3_m2s_birsp_ready", 23'(h3_m2s_birsp_ready));
      check("h3_m2s_bicf_ready", 23'(h3_m2s_bicf_ready));
      check("h3_s2m_ndr_valid", 23'(h3_s2m_ndr_valid));
      check("h3_s2m_drs_valid", 23'(h3_s2m_drs_valid));
      check("h3_s2m_bisnp_valid", 23'(h3_s2m_bisnp_valid));
      check("mc0_req_valid", 23'(mc0_req_valid));
      check("mc0_rsp_credit", 23'(mc0_rsp_credit));
      check("mc1_req_valid", 23'(mc1_req_valid));
      check("mc1_rsp_credit", 23'(mc1_rsp_credit));
      check("reg_ack", 23'(reg_ack));
      check("scan_out", scan_out);
      if (reported > reported_before) begin
        unknown_cycles++;
      end
    end
  end

  // reset sequence
  // All resets together from power-up, then each reset alone while the others run.
  task automatic pulse(input int which);
    case (which)
      0: core_rst_n = 1'b0;
      1: head_rst_n_0 = 1'b0;
      2: head_rst_n_1 = 1'b0;
      3: head_rst_n_2 = 1'b0;
      4: head_rst_n_3 = 1'b0;
      5: cfg_rst_n = 1'b0;
      default: ;
    endcase
    #40000;
    case (which)
      0: core_rst_n = 1'b1;
      1: head_rst_n_0 = 1'b1;
      2: head_rst_n_1 = 1'b1;
      3: head_rst_n_2 = 1'b1;
      4: head_rst_n_3 = 1'b1;
      5: cfg_rst_n = 1'b1;
      default: ;
    endcase
    #100000;
  endtask

  initial begin
    #3000;
    core_rst_n = 1'b0;
    head_rst_n_0 = 1'b0;
    head_rst_n_1 = 1'b0;
    head_rst_n_2 = 1'b0;
    head_rst_n_3 = 1'b0;
    cfg_rst_n = 1'b0;

    // Ten cfg_clk cycles reach every synchronous reset of the slowest domain.
    #100000;
    checking = 1'b1;
    core_rst_n = 1'b1;
    #3100;
    head_rst_n_0 = 1'b1;
    head_rst_n_1 = 1'b1;
    #1700;
    head_rst_n_2 = 1'b1;
    head_rst_n_3 = 1'b1;
    #4300;
    cfg_rst_n = 1'b1;
    #500000;

    for (int which = 0; which < 6; which++) begin
      pulse(which);
    end

    if (unknown_cycles > 0) begin
      $display("RESET_X FAIL: control outputs unknown in %0d core cycles", unknown_cycles);
      $fatal(1);
    end
    $display("RESET_X PASS: control outputs known in every checked cycle");
    $finish;
  end

endmodule
