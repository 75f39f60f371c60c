// Peshawar-MHA top level: four heads, the request pipeline, the line buffer,
// the memory-controller ports and the register port
module mha_top (
  // head links
  input  logic           h0_m2s_req_valid,
  output logic           h0_m2s_req_ready,
  input  logic           h0_m2s_req_write,
  input  logic [45:0]    h0_m2s_req_addr,
  input  logic [15:0]    h0_m2s_req_tag,
  input  logic           h0_m2s_rwd_valid,
  output logic           h0_m2s_rwd_ready,
  input  logic [255:0]   h0_m2s_rwd_data,
  input  logic           h0_m2s_birsp_valid,
  output logic           h0_m2s_birsp_ready,
  input  logic [7:0]     h0_m2s_birsp_bitag,
  input  logic           h0_m2s_bicf_valid,
  output logic           h0_m2s_bicf_ready,
  input  logic [15:0]    h0_m2s_bicf_tag,
  output logic           h0_s2m_ndr_valid,
  input  logic           h0_s2m_ndr_ready,
  output logic [1:0]     h0_s2m_ndr_opcode,
  output logic [15:0]    h0_s2m_ndr_tag,
  output logic           h0_s2m_drs_valid,
  input  logic           h0_s2m_drs_ready,
  output logic [15:0]    h0_s2m_drs_tag,
  output logic [255:0]   h0_s2m_drs_data,
  output logic           h0_s2m_drs_last,
  output logic           h0_s2m_bisnp_valid,
  input  logic           h0_s2m_bisnp_ready,
  output logic [7:0]     h0_s2m_bisnp_bitag,
  output logic [45:0]    h0_s2m_bisnp_addr,

  input  logic           h1_m2s_req_valid,
  output logic           h1_m2s_req_ready,
  input  logic           h1_m2s_req_write,
  input  logic [45:0]    h1_m2s_req_addr,
  input  logic [15:0]    h1_m2s_req_tag,
  input  logic           h1_m2s_rwd_valid,
  output logic           h1_m2s_rwd_ready,
  input  logic [255:0]   h1_m2s_rwd_data,
  input  logic           h1_m2s_birsp_valid,
  output logic           h1_m2s_birsp_ready,
  input  logic [7:0]     h1_m2s_birsp_bitag,
  input  logic           h1_m2s_bicf_valid,
  output logic           h1_m2s_bicf_ready,
  input  logic [15:0]    h1_m2s_bicf_tag,
  output logic           h1_s2m_ndr_valid,
  input  logic           h1_s2m_ndr_ready,
  output logic [1:0]     h1_s2m_ndr_opcode,
  output logic [15:0]    h1_s2m_ndr_tag,
  output logic           h1_s2m_drs_valid,
  input  logic           h1_s2m_drs_ready,
  output logic [15:0]    h1_s2m_drs_tag,
  output logic [255:0]   h1_s2m_drs_data,
  output logic           h1_s2m_drs_last,
  output logic           h1_s2m_bisnp_valid,
  input  logic           h1_s2m_bisnp_ready,
  output logic [7:0]     h1_s2m_bisnp_bitag,
  output logic [45:0]    h1_s2m_bisnp_addr,

  input  logic           h2_m2s_req_valid,
  output logic           h2_m2s_req_ready,
  input  logic           h2_m2s_req_write,
  input  logic [45:0]    h2_m2s_req_addr,
  input  logic [15:0]    h2_m2s_req_tag,
  input  logic           h2_m2s_rwd_valid,
  output logic           h2_m2s_rwd_ready,
  input  logic [255:0]   h2_m2s_rwd_data,
  input  logic           h2_m2s_birsp_valid,
  output logic           h2_m2s_birsp_ready,
  input  logic [7:0]     h2_m2s_birsp_bitag,
  input  logic           h2_m2s_bicf_valid,
  output logic           h2_m2s_bicf_ready,
  input  logic [15:0]    h2_m2s_bicf_tag,
  output logic           h2_s2m_ndr_valid,
  input  logic           h2_s2m_ndr_ready,
  output logic [1:0]     h2_s2m_ndr_opcode,
  output logic [15:0]    h2_s2m_ndr_tag,
  output logic           h2_s2m_drs_valid,
  input  logic           h2_s2m_drs_ready,
  output logic [15:0]    h2_s2m_drs_tag,
  output logic [255:0]   h2_s2m_drs_data,
  output logic           h2_s2m_drs_last,
  output logic           h2_s2m_bisnp_valid,
  input  logic           h2_s2m_bisnp_ready,
  output logic [7:0]     h2_s2m_bisnp_bitag,
  output logic [45:0]    h2_s2m_bisnp_addr,

  input  logic           h3_m2s_req_valid,
  output logic           h3_m2s_req_ready,
  input  logic           h3_m2s_req_write,
  input  logic [45:0]    h3_m2s_req_addr,
  input  logic [15:0]    h3_m2s_req_tag,
  input  logic           h3_m2s_rwd_valid,
  output logic           h3_m2s_rwd_ready,
  input  logic [255:0]   h3_m2s_rwd_data,
  input  logic           h3_m2s_birsp_valid,
  output logic           h3_m2s_birsp_ready,
  input  logic [7:0]     h3_m2s_birsp_bitag,
  input  logic           h3_m2s_bicf_valid,
  output logic           h3_m2s_bicf_ready,
  input  logic [15:0]    h3_m2s_bicf_tag,
  output logic           h3_s2m_ndr_valid,
  input  logic           h3_s2m_ndr_ready,
  output logic [1:0]     h3_s2m_ndr_opcode,
  output logic [15:0]    h3_s2m_ndr_tag,
  output logic           h3_s2m_drs_valid,
  input  logic           h3_s2m_drs_ready,
  output logic [15:0]    h3_s2m_drs_tag,
  output logic [255:0]   h3_s2m_drs_data,
  output logic           h3_s2m_drs_last,
  output logic           h3_s2m_bisnp_valid,
  input  logic           h3_s2m_bisnp_ready,
  output logic [7:0]     h3_s2m_bisnp_bitag,
  output logic [45:0]    h3_s2m_bisnp_addr,

  // memory controllers
  output logic           mc0_req_valid,
  output logic           mc0_req_write,
  output logic [6:0]     mc0_req_id,
  output logic [33:0]    mc0_req_addr,
  output logic [511:0]   mc0_req_data,
  input  logic           mc0_req_credit,
  input  logic           mc0_rsp_valid,
  input  logic           mc0_rsp_write,
  input  logic [6:0]     mc0_rsp_id,
  input  logic [511:0]   mc0_rsp_data,
  output logic           mc0_rsp_credit,
  output logic           mc1_req_valid,
  output logic           mc1_req_write,
  output logic [6:0]     mc1_req_id,
  output logic [33:0]    mc1_req_addr,
  output logic [511:0]   mc1_req_data,
  input  logic           mc1_req_credit,
  input  logic           mc1_rsp_valid,
  input  logic           mc1_rsp_write,
  input  logic [6:0]     mc1_rsp_id,
  input  logic [511:0]   mc1_rsp_data,
  output logic           mc1_rsp_credit,

  // register port
  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  // clocks, resets and test
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           head_clk_0,
  input  logic           head_clk_1,
  input  logic           head_clk_2,
  input  logic           head_clk_3,
  input  logic           head_rst_n_0,
  input  logic           head_rst_n_1,
  input  logic           head_rst_n_2,
  input  logic           head_rst_n_3,
  input  logic           cfg_clk,
  input  logic           cfg_rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  // Chains are stitched after placement, so the top's own chain inputs have no reader in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [22:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [22:0]    scan_out
);

  // resets
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic cfg_running;

  mha_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  mha_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n_sync)
  );

  mha_sync2 #(.WIDTH(1)) u_cfg_running_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     (cfg_rst_n_sync),
    .q     (cfg_running)
  );

  // head boundary
  logic [3:0]    up_req_push;
  logic [3:0]    up_req_valid;
  logic [3:0]    up_req_epoch;
  logic [3:0]    up_req_write;
  logic [135:0]  up_req_line;
  logic [63:0]   up_req_tag;
  logic [3:0]    up_wdata_valid;
  logic [1023:0] up_wdata;
  logic [3:0]    up_birsp_valid;
  logic [31:0]   up_birsp_bitag;
  logic [3:0]    up_bicf_valid;
  logic [63:0]   up_bicf_tag;
  logic [3:0]    up_s2m_credit;
  logic [3:0]    up_reg_ack;
  logic [127:0]  up_reg_rdata;
  logic [3:0]    up_in_reset;
  logic [3:0]    dn_grant;
  logic [3:0]    dn_accept;
  logic [3:0]    dn_refuse;
  logic [3:0]    dn_s2m_valid;
  logic [7:0]    dn_s2m_kind;
  logic [7:0]    dn_s2m_opcode;
  logic [63:0]   dn_s2m_tag;
  logic [3:0]    dn_s2m_last;
  logic [1023:0] dn_s2m_data;
  logic [3:0]    dn_reg_valid;
  logic          dn_reg_write;
  logic [9:0]    dn_reg_addr;
  logic [31:0]   dn_reg_wdata;
  logic [3:0]    link_enable;

  mha_head u_head0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .head_clk        (head_clk_0),
    .head_rst_n      (head_rst_n_0),
    .m2s_req_valid   (h0_m2s_req_valid),
    .m2s_req_ready   (h0_m2s_req_ready),
    .m2s_req_write   (h0_m2s_req_write),
    .m2s_req_addr    (h0_m2s_req_addr),
    .m2s_req_tag     (h0_m2s_req_tag),
    .m2s_rwd_valid   (h0_m2s_rwd_valid),
    .m2s_rwd_ready   (h0_m2s_rwd_ready),
    .m2s_rwd_data    (h0_m2s_rwd_data),
    .m2s_birsp_valid (h0_m2s_birsp_valid),
    .m2s_birsp_ready (h0_m2s_birsp_ready),
    .m2s_birsp_bitag (h0_m2s_birsp_bitag),
    .m2s_bicf_valid  (h0_m2s_bicf_valid),
    .m2s_bicf_ready  (h0_m2s_bicf_ready),
    .m2s_bicf_tag    (h0_m2s_bicf_tag),
    .s2m_ndr_valid   (h0_s2m_ndr_valid),
    .s2m_ndr_ready   (h0_s2m_ndr_ready),
    .s2m_ndr_opcode  (h0_s2m_ndr_opcode),
    .s2m_ndr_tag     (h0_s2m_ndr_tag),
    .s2m_drs_valid   (h0_s2m_drs_valid),
    .s2m_drs_ready   (h0_s2m_drs_ready),
    .s2m_drs_tag     (h0_s2m_drs_tag),
    .s2m_drs_data    (h0_s2m_drs_data),
    .s2m_drs_last    (h0_s2m_drs_last),
    .s2m_bisnp_valid (h0_s2m_bisnp_valid),
    .s2m_bisnp_ready (h0_s2m_bisnp_ready),
    .s2m_bisnp_bitag (h0_s2m_bisnp_bitag),
    .s2m_bisnp_addr  (h0_s2m_bisnp_addr),
    .up_req_push     (up_req_push[0]),
    .up_req_valid    (up_req_valid[0]),
    .up_req_epoch    (up_req_epoch[0]),
    .up_req_write    (up_req_write[0]),
    .up_req_line     (up_req_line[0 +: 34]),
    .up_req_tag      (up_req_tag[0 +: 16]),
    .up_wdata_valid  (up_wdata_valid[0]),
    .up_wdata        (up_wdata[0 +: 256]),
    .up_birsp_valid  (up_birsp_valid[0]),
    .up_birsp_bitag  (up_birsp_bitag[0 +: 8]),
    .up_bicf_valid   (up_bicf_valid[0]),
    .up_bicf_tag     (up_bicf_tag[0 +: 16]),
    .up_s2m_credit   (up_s2m_credit[0]),
    .up_reg_ack      (up_reg_ack[0]),
    .up_reg_rdata    (up_reg_rdata[0 +: 32]),
    .up_in_reset     (up_in_reset[0]),
    .dn_grant        (dn_grant[0]),
    .dn_accept       (dn_accept[0]),
    .dn_refuse       (dn_refuse[0]),
    .dn_s2m_valid    (dn_s2m_valid[0]),
    .dn_s2m_kind     (dn_s2m_kind[0 +: 2]),
    .dn_s2m_opcode   (dn_s2m_opcode[0 +: 2]),
    .dn_s2m_tag      (dn_s2m_tag[0 +: 16]),
    .dn_s2m_last     (dn_s2m_last[0]),
    .dn_s2m_data     (dn_s2m_data[0 +: 256]),
    .dn_reg_valid    (dn_reg_valid[0]),
    .dn_reg_write    (dn_reg_write),
    .dn_reg_addr     (dn_reg_addr),
    .dn_reg_wdata    (dn_reg_wdata),
    .dn_link_enable  (link_enable[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  mha_head u_head1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .head_clk        (head_clk_1),
    .head_rst_n      (head_rst_n_1),
    .m2s_req_valid   (h1_m2s_req_valid),
    .m2s_req_ready   (h1_m2s_req_ready),
    .m2s_req_write   (h1_m2s_req_write),
    .m2s_req_addr    (h1_m2s_req_addr),
    .m2s_req_tag     (h1_m2s_req_tag),
    .m2s_rwd_valid   (h1_m2s_rwd_valid),
    .m2s_rwd_ready   (h1_m2s_rwd_ready),
    .m2s_rwd_data    (h1_m2s_rwd_data),
    .m2s_birsp_valid (h1_m2s_birsp_valid),
    .m2s_birsp_ready (h1_m2s_birsp_ready),
    .m2s_birsp_bitag (h1_m2s_birsp_bitag),
    .m2s_bicf_valid  (h1_m2s_bicf_valid),
    .m2s_bicf_ready  (h1_m2s_bicf_ready),
    .m2s_bicf_tag    (h1_m2s_bicf_tag),
    .s2m_ndr_valid   (h1_s2m_ndr_valid),
    .s2m_ndr_ready   (h1_s2m_ndr_ready),
    .s2m_ndr_opcode  (h1_s2m_ndr_opcode),
    .s2m_ndr_tag     (h1_s2m_ndr_tag),
    .s2m_drs_valid   (h1_s2m_drs_valid),
    .s2m_drs_ready   (h1_s2m_drs_ready),
    .s2m_drs_tag     (h1_s2m_drs_tag),
    .s2m_drs_data    (h1_s2m_drs_data),
    .s2m_drs_last    (h1_s2m_drs_last),
    .s2m_bisnp_valid (h1_s2m_bisnp_valid),
    .s2m_bisnp_ready (h1_s2m_bisnp_ready),
    .s2m_bisnp_bitag (h1_s2m_bisnp_bitag),
    .s2m_bisnp_addr  (h1_s2m_bisnp_addr),
    .up_req_push     (up_req_push[1]),
    .up_req_valid    (up_req_valid[1]),
    .up_req_epoch    (up_req_epoch[1]),
    .up_req_write    (up_req_write[1]),
    .up_req_line     (up_req_line[34 +: 34]),
    .up_req_tag      (up_req_tag[16 +: 16]),
    .up_wdata_valid  (up_wdata_valid[1]),
    .up_wdata        (up_wdata[256 +: 256]),
    .up_birsp_valid  (up_birsp_valid[1]),
    .up_birsp_bitag  (up_birsp_bitag[8 +: 8]),
    .up_bicf_valid   (up_bicf_valid[1]),
    .up_bicf_tag     (up_bicf_tag[16 +: 16]),
    .up_s2m_credit   (up_s2m_credit[1]),
    .up_reg_ack      (up_reg_ack[1]),
    .up_reg_rdata    (up_reg_rdata[32 +: 32]),
    .up_in_reset     (up_in_reset[1]),
    .dn_grant        (dn_grant[1]),
    .dn_accept       (dn_accept[1]),
    .dn_refuse       (dn_refuse[1]),
    .dn_s2m_valid    (dn_s2m_valid[1]),
    .dn_s2m_kind     (dn_s2m_kind[2 +: 2]),
    .dn_s2m_opcode   (dn_s2m_opcode[2 +: 2]),
    .dn_s2m_tag      (dn_s2m_tag[16 +: 16]),
    .dn_s2m_last     (dn_s2m_last[1]),
    .dn_s2m_data     (dn_s2m_data[256 +: 256]),
    .dn_reg_valid    (dn_reg_valid[1]),
    .dn_reg_write    (dn_reg_write),
    .dn_reg_addr     (dn_reg_addr),
    .dn_reg_wdata    (dn_reg_wdata),
    .dn_link_enable  (link_enable[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  mha_head u_head2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .head_clk        (head_clk_2),
    .head_rst_n      (head_rst_n_2),
    .m2s_req_valid   (h2_m2s_req_valid),
    .m2s_req_ready   (h2_m2s_req_ready),
    .m2s_req_write   (h2_m2s_req_write),
    .m2s_req_addr    (h2_m2s_req_addr),
    .m2s_req_tag     (h2_m2s_req_tag),
    .m2s_rwd_valid   (h2_m2s_rwd_valid),
    .m2s_rwd_ready   (h2_m2s_rwd_ready),
    .m2s_rwd_data    (h2_m2s_rwd_data),
    .m2s_birsp_valid (h2_m2s_birsp_valid),
    .m2s_birsp_ready (h2_m2s_birsp_ready),
    .m2s_birsp_bitag (h2_m2s_birsp_bitag),
    .m2s_bicf_valid  (h2_m2s_bicf_valid),
    .m2s_bicf_ready  (h2_m2s_bicf_ready),
    .m2s_bicf_tag    (h2_m2s_bicf_tag),
    .s2m_ndr_valid   (h2_s2m_ndr_valid),
    .s2m_ndr_ready   (h2_s2m_ndr_ready),
    .s2m_ndr_opcode  (h2_s2m_ndr_opcode),
    .s2m_ndr_tag     (h2_s2m_ndr_tag),
    .s2m_drs_valid   (h2_s2m_drs_valid),
    .s2m_drs_ready   (h2_s2m_drs_ready),
    .s2m_drs_tag     (h2_s2m_drs_tag),
    .s2m_drs_data    (h2_s2m_drs_data),
    .s2m_drs_last    (h2_s2m_drs_last),
    .s2m_bisnp_valid (h2_s2m_bisnp_valid),
    .s2m_bisnp_ready (h2_s2m_bisnp_ready),
    .s2m_bisnp_bitag (h2_s2m_bisnp_bitag),
    .s2m_bisnp_addr  (h2_s2m_bisnp_addr),
    .up_req_push     (up_req_push[2]),
    .up_req_valid    (up_req_valid[2]),
    .up_req_epoch    (up_req_epoch[2]),
    .up_req_write    (up_req_write[2]),
    .up_req_line     (up_req_line[68 +: 34]),
    .up_req_tag      (up_req_tag[32 +: 16]),
    .up_wdata_valid  (up_wdata_valid[2]),
    .up_wdata        (up_wdata[512 +: 256]),
    .up_birsp_valid  (up_birsp_valid[2]),
    .up_birsp_bitag  (up_birsp_bitag[16 +: 8]),
    .up_bicf_valid   (up_bicf_valid[2]),
    .up_bicf_tag     (up_bicf_tag[32 +: 16]),
    .up_s2m_credit   (up_s2m_credit[2]),
    .up_reg_ack      (up_reg_ack[2]),
    .up_reg_rdata    (up_reg_rdata[64 +: 32]),
    .up_in_reset     (up_in_reset[2]),
    .dn_grant        (dn_grant[2]),
    .dn_accept       (dn_accept[2]),
    .dn_refuse       (dn_refuse[2]),
    .dn_s2m_valid    (dn_s2m_valid[2]),
    .dn_s2m_kind     (dn_s2m_kind[4 +: 2]),
    .dn_s2m_opcode   (dn_s2m_opcode[4 +: 2]),
    .dn_s2m_tag      (dn_s2m_tag[32 +: 16]),
    .dn_s2m_last     (dn_s2m_last[2]),
    .dn_s2m_data     (dn_s2m_data[512 +: 256]),
    .dn_reg_valid    (dn_reg_valid[2]),
    .dn_reg_write    (dn_reg_write),
    .dn_reg_addr     (dn_reg_addr),
    .dn_reg_wdata    (dn_reg_wdata),
    .dn_link_enable  (link_enable[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  mha_head u_head3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .head_clk        (head_clk_3),
    .head_rst_n      (head_rst_n_3),
    .m2s_req_valid   (h3_m2s_req_valid),
    .m2s_req_ready   (h3_m2s_req_ready),
    .m2s_req_write   (h3_m2s_req_write),
    .m2s_req_addr    (h3_m2s_req_addr),
    .m2s_req_tag     (h3_m2s_req_tag),
    .m2s_rwd_valid   (h3_m2s_rwd_valid),
    .m2s_rwd_ready   (h3_m2s_rwd_ready),
    .m2s_rwd_data    (h3_m2s_rwd_data),
    .m2s_birsp_valid (h3_m2s_birsp_valid),
    .m2s_birsp_ready (h3_m2s_birsp_ready),
    .m2s_birsp_bitag (h3_m2s_birsp_bitag),
    .m2s_bicf_valid  (h3_m2s_bicf_valid),
    .m2s_bicf_ready  (h3_m2s_bicf_ready),
    .m2s_bicf_tag    (h3_m2s_bicf_tag),
    .s2m_ndr_valid   (h3_s2m_ndr_valid),
    .s2m_ndr_ready   (h3_s2m_ndr_ready),
    .s2m_ndr_opcode  (h3_s2m_ndr_opcode),
    .s2m_ndr_tag     (h3_s2m_ndr_tag),
    .s2m_drs_valid   (h3_s2m_drs_valid),
    .s2m_drs_ready   (h3_s2m_drs_ready),
    .s2m_drs_tag     (h3_s2m_drs_tag),
    .s2m_drs_data    (h3_s2m_drs_data),
    .s2m_drs_last    (h3_s2m_drs_last),
    .s2m_bisnp_valid (h3_s2m_bisnp_valid),
    .s2m_bisnp_ready (h3_s2m_bisnp_ready),
    .s2m_bisnp_bitag (h3_s2m_bisnp_bitag),
    .s2m_bisnp_addr  (h3_s2m_bisnp_addr),
    .up_req_push     (up_req_push[3]),
    .up_req_valid    (up_req_valid[3]),
    .up_req_epoch    (up_req_epoch[3]),
    .up_req_write    (up_req_write[3]),
    .up_req_line     (up_req_line[102 +: 34]),
    .up_req_tag      (up_req_tag[48 +: 16]),
    .up_wdata_valid  (up_wdata_valid[3]),
    .up_wdata        (up_wdata[768 +: 256]),
    .up_birsp_valid  (up_birsp_valid[3]),
    .up_birsp_bitag  (up_birsp_bitag[24 +: 8]),
    .up_bicf_valid   (up_bicf_valid[3]),
    .up_bicf_tag     (up_bicf_tag[48 +: 16]),
    .up_s2m_credit   (up_s2m_credit[3]),
    .up_reg_ack      (up_reg_ack[3]),
    .up_reg_rdata    (up_reg_rdata[96 +: 32]),
    .up_in_reset     (up_in_reset[3]),
    .dn_grant        (dn_grant[3]),
    .dn_accept       (dn_accept[3]),
    .dn_refuse       (dn_refuse[3]),
    .dn_s2m_valid    (dn_s2m_valid[3]),
    .dn_s2m_kind     (dn_s2m_kind[6 +: 2]),
    .dn_s2m_opcode   (dn_s2m_opcode[6 +: 2]),
    .dn_s2m_tag      (dn_s2m_tag[48 +: 16]),
    .dn_s2m_last     (dn_s2m_last[3]),
    .dn_s2m_data     (dn_s2m_data[768 +: 256]),
    .dn_reg_valid    (dn_reg_valid[3]),
    .dn_reg_write    (dn_reg_write),
    .dn_reg_addr     (dn_reg_addr),
    .dn_reg_wdata    (dn_reg_wdata),
    .dn_link_enable  (link_enable[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  assign scan_out[22:16] = '0;

  // head state and link enables
  logic [3:0] head_in_reset;
  logic [3:0] head_busy;
  logic [3:0] pipe_busy;
  logic [3:0] link_control;
  logic       sweep_done;
  logic [3:0] reset_drain;

  // After a head reset the link opens only once nothing of that head is in flight. A
  // cleared CONTROL bit alone waits for nothing, because a closed link answers no snoop
  // and a write of its own can wait for another closed link's snoop response.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      head_in_reset <= '0;
      reset_drain <= '0;
      link_enable <= '0;
    end else begin
      head_in_reset <= up_in_reset;
      for (int head = 0; head < 4; head++) begin
        reset_drain[head] <= head_in_reset[head]
                             || (reset_drain[head] && (head_busy[head] || pipe_busy[head]));
        link_enable[head] <= link_control[head] && !head_in_reset[head] && sweep_done
                             && (link_enable[head] || !reset_drain[head]
                                 || (!head_busy[head] && !pipe_busy[head]));
      end
    end
  end

  // request pipeline
  logic [3:0]    line_valid;
  logic [27:0]   line_id;
  logic [3:0]    line_bank;
  logic [2047:0] line_data;
  logic [3:0]    line_grant;
  logic [3:0]    line_accept;
  logic [3:0]    line_spare;
  logic          spare_valid;
  logic [6:0]    spare_id;
  logic          spare_bank;
  logic [511:0]  spare_data;
  logic          spare_grant;
  logic         commit_valid;
  logic [6:0]   commit_id;
  logic [1:0]   commit_head;
  logic         commit_write;
  logic [33:0]  commit_line;
  logic [15:0]  commit_tag;
  logic [7:0]   commit_entry;
  logic         commit_snooped;
  logic         write_ready_valid;
  logic [6:0]   write_ready_id;
  logic [3:0]   snoop_valid;
  logic [31:0]  snoop_bitag;
  logic [135:0] snoop_line;
  logic [3:0]   snoop_taken;
  logic [7:0]   free_count;
  logic [1:0]   free_valid;
  logic [13:0]  free_id;
  logic [1:0]   release_valid;
  logic [15:0]  release_entry;

  mha_pipe u_pipe (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .up_req_push       (up_req_push),
    .up_req_valid      (up_req_valid),
    .up_req_epoch      (up_req_epoch),
    .up_req_write      (up_req_write),
    .up_req_line       (up_req_line),
    .up_req_tag        (up_req_tag),
    .up_birsp_valid    (up_birsp_valid),
    .up_birsp_bitag    (up_birsp_bitag),
    .dn_grant          (dn_grant),
    .dn_accept         (dn_accept),
    .dn_refuse         (dn_refuse),
    .head_enable       (link_enable),
    .head_reset        (head_in_reset),
    .free_valid        (free_valid),
    .free_id           (free_id),
    .release_valid     (release_valid),
    .release_entry     (release_entry),
    .line_stored       (line_grant),
    .spare_stored      (spare_grant),
    .line_accept       (line_accept),
    .line_spare        (line_spare),
    .commit_valid      (commit_valid),
    .commit_id         (commit_id),
    .commit_head       (commit_head),
    .commit_write      (commit_write),
    .commit_line       (commit_line),
    .commit_tag        (commit_tag),
    .commit_entry      (commit_entry),
    .commit_snooped    (commit_snooped),
    .write_ready_valid (write_ready_valid),
    .write_ready_id    (write_ready_id),
    .snoop_valid       (snoop_valid),
    .snoop_bitag       (snoop_bitag),
    .snoop_line        (snoop_line),
    .snoop_taken       (snoop_taken),
    .sweep_done        (sweep_done),
    .free_count        (free_count),
    .pipe_busy         (pipe_busy)
  );

  // MC of a line, bit 0 of the folded set, which is also the bank of its ID
  logic commit_mc;

  assign commit_mc = commit_line[0] ^ commit_line[7] ^ commit_line[14] ^ commit_line[21] ^ commit_line[28];

  always_ff @(posedge core_clk) begin
    if (core_rst_n_sync) begin
      assert (!(commit_valid && commit_id[0] != commit_mc))
        else $error("top: ID %0d committed outside the bank of its MC", commit_id);
    end
  end

  // header store
  logic [1:0]   header_read_enable;
  logic [13:0]  header_read_address;
  logic [121:0] header_read_data;

  mha_header_store u_header_store (
    .clk          (core_clk),
    .write_enable (commit_valid),
    .write_id     (commit_id),
    .write_head   (commit_head),
    .write_tag    (commit_tag),
    .write_write  (commit_write),
    .write_line   (commit_line),
    .write_entry  (commit_entry),
    .read_enable  (header_read_enable),
    .read_id      (header_read_address),
    .read_data    (header_read_data)
  );

  // per-ID state
  logic [1:0]   commit_sent;
  logic [1:0]   fill_valid;
  logic [13:0]  fill_id;
  logic [1:0]   launch_valid;
  logic [13:0]  launch_id;
  logic [1:0]   launch_issue;
  logic [1:0]   park_valid;
  logic [13:0]  park_id;
  logic [1:0]   finish_valid;
  logic [13:0]  finish_id;
  logic [3:0]   finish_head;
  logic [127:0] work;
  logic [255:0] id_head;
  logic [127:0] id_write;
  logic [127:0] id_drop;
  logic [127:0] id_parked;
  logic [127:0] id_retire;

  mha_transaction_table u_transaction_table (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .head_reset        (head_in_reset),
    .commit_valid      (commit_valid),
    .commit_id         (commit_id),
    .commit_head       (commit_head),
    .commit_write      (commit_write),
    .commit_snooped    (commit_snooped),
    .commit_sent       (commit_sent != '0),
    .write_ready_valid (write_ready_valid),
    .write_ready_id    (write_ready_id),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .launch_valid      (launch_valid),
    .launch_id         (launch_id),
    .launch_issue      (launch_issue),
    .park_valid        (park_valid),
    .park_id           (park_id),
    .finish_valid      (finish_valid),
    .finish_id         (finish_id),
    .finish_head       (finish_head),
    .work              (work),
    .id_head           (id_head),
    .id_write          (id_write),
    .id_drop           (id_drop),
    .id_parked         (id_parked),
    .id_retire         (id_retire),
    .head_busy         (head_busy)
  );

  // write assembly and the shared spare line
  logic [3:0]  spare_beat;
  logic [3:0]  spare_last;
  logic [27:0] front_id;

  for (genvar head = 0; head < 4; head++) begin : g_assembly
    mha_write_assembly u_write_assembly (
      .clk            (core_clk),
      .rst_n          (core_rst_n_sync),
      .scan_en        (scan_en),
      .head_reset     (head_in_reset[head]),
      .commit_valid   (commit_valid && commit_write && commit_head == 2'(head)),
      .commit_id      (commit_id),
      .accept_valid   (line_accept[head]),
      .accept_spare   (line_spare[head]),
      .up_wdata_valid (up_wdata_valid[head]),
      .up_wdata       (up_wdata[256*head +: 256]),
      .line_valid     (line_valid[head]),
      .line_id        (line_id[7*head +: 7]),
      .line_bank      (line_bank[head]),
      .line_data      (line_data[512*head +: 512]),
      .line_grant     (line_grant[head]),
      .spare_beat     (spare_beat[head]),
      .spare_last     (spare_last[head]),
      .front_id       (front_id[7*head +: 7])
    );
  end

  mha_write_spare u_write_spare (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .scan_en    (scan_en),
    .head_reset (head_in_reset),
    .beat_valid (spare_beat),
    .beat_last  (spare_last),
    .beat_id    (front_id),
    .up_wdata   (up_wdata),
    .line_valid (spare_valid),
    .line_id    (spare_id),
    .line_bank  (spare_bank),
    .line_data  (spare_data),
    .line_grant (spare_grant)
  );

  // write buffer
  logic [1:0]    spill_valid;
  logic [11:0]   spill_index;
  logic [1023:0] spill_data;
  logic [1:0]    read_valid;
  logic [11:0]   read_index;
  logic [1:0]    retry_valid;
  logic [11:0]   retry_index;
  logic [1:0]    retry_grant;
  logic [1023:0] bank_data;

  mha_write_buffer u_write_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .spill_valid (spill_valid),
    .spill_index (spill_index),
    .spill_data  (spill_data),
    .line_valid  (line_valid),
    .line_id     (line_id),
    .line_bank   (line_bank),
    .line_data   (line_data),
    .line_grant  (line_grant),
    .spare_valid (spare_valid),
    .spare_id    (spare_id),
    .spare_bank  (spare_bank),
    .spare_data  (spare_data),
    .spare_grant (spare_grant),
    .read_valid  (read_valid),
    .read_index  (read_index),
    .retry_valid (retry_valid),
    .retry_index (retry_index),
    .retry_grant (retry_grant),
    .bank_data   (bank_data),
    .fill_valid  (fill_valid),
    .fill_id     (fill_id)
  );

  // memory controller ports
  logic [1:0]    claim_line;
  logic [1:0]    claim_ndr;
  logic [3:0]    claim_head;
  logic [1:0]    claim_grant;
  logic [1:0]    deliver_line;
  logic [1:0]    deliver_ndr;
  logic [3:0]    deliver_head;
  logic [31:0]   deliver_tag;
  logic [1023:0] deliver_data;

  mha_mc_port #(
    .BANK (1'b0)
  ) u_mc_port0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .mc_req_valid        (mc0_req_valid),
    .mc_req_write        (mc0_req_write),
    .mc_req_id           (mc0_req_id),
    .mc_req_addr         (mc0_req_addr),
    .mc_req_data         (mc0_req_data),
    .mc_req_credit       (mc0_req_credit),
    .mc_rsp_valid        (mc0_rsp_valid),
    .mc_rsp_write        (mc0_rsp_write),
    .mc_rsp_id           (mc0_rsp_id),
    .mc_rsp_data         (mc0_rsp_data),
    .mc_rsp_credit       (mc0_rsp_credit),
    .commit_read         (commit_valid && !commit_write && !commit_mc),
    .commit_id           (commit_id),
    .commit_line         (commit_line),
    .commit_sent         (commit_sent[0]),
    .work                (work),
    .id_head             (id_head),
    .id_write            (id_write),
    .id_drop             (id_drop),
    .id_parked           (id_parked),
    .id_retire           (id_retire),
    .launch_valid        (launch_valid[0]),
    .launch_id           (launch_id[6:0]),
    .launch_issue        (launch_issue[0]),
    .park_valid          (park_valid[0]),
    .park_id             (park_id[6:0]),
    .finish_valid        (finish_valid[0]),
    .finish_id           (finish_id[6:0]),
    .finish_head         (finish_head[1:0]),
    .header_read_enable  (header_read_enable[0]),
    .header_read_address (header_read_address[6:0]),
    .header_read_data    (header_read_data[60:0]),
    .read_valid          (read_valid[0]),
    .read_index          (read_index[5:0]),
    .retry_valid         (retry_valid[0]),
    .retry_index         (retry_index[5:0]),
    .retry_grant         (retry_grant[0]),
    .bank_data           (bank_data[511:0]),
    .spill_valid         (spill_valid[0]),
    .spill_index         (spill_index[5:0]),
    .spill_data          (spill_data[511:0]),
    .claim_line          (claim_line[0]),
    .claim_ndr           (claim_ndr[0]),
    .claim_head          (claim_head[1:0]),
    .claim_grant         (claim_grant[0]),
    .deliver_line        (deliver_line[0]),
    .deliver_ndr         (deliver_ndr[0]),
    .deliver_head        (deliver_head[1:0]),
    .deliver_tag         (deliver_tag[15:0]),
    .deliver_data        (deliver_data[511:0]),
    .free_valid          (free_valid[0]),
    .free_id             (free_id[6:0]),
    .release_valid       (release_valid[0]),
    .release_entry       (release_entry[7:0])
  );

  mha_mc_port #(
    .BANK (1'b1)
  ) u_mc_port1 (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .mc_req_valid        (mc1_req_valid),
    .mc_req_write        (mc1_req_write),
    .mc_req_id           (mc1_req_id),
    .mc_req_addr         (mc1_req_addr),
    .mc_req_data         (mc1_req_data),
    .mc_req_credit       (mc1_req_credit),
    .mc_rsp_valid        (mc1_rsp_valid),
    .mc_rsp_write        (mc1_rsp_write),
    .mc_rsp_id           (mc1_rsp_id),
    .mc_rsp_data         (mc1_rsp_data),
    .mc_rsp_credit       (mc1_rsp_credit),
    .commit_read         (commit_valid && !commit_write && commit_mc),
    .commit_id           (commit_id),
    .commit_line         (commit_line),
    .commit_sent         (commit_sent[1]),
    .work                (work),
    .id_head             (id_head),
    .id_write            (id_write),
    .id_drop             (id_drop),
    .id_parked           (id_parked),
    .id_retire           (id_retire),
    .launch_valid        (launch_valid[1]),
    .launch_id           (launch_id[13:7]),
    .launch_issue        (launch_issue[1]),
    .park_valid          (park_valid[1]),
    .park_id             (park_id[13:7]),
    .finish_valid        (finish_valid[1]),
    .finish_id           (finish_id[13:7]),
    .finish_head         (finish_head[3:2]),
    .header_read_enable  (header_read_enable[1]),
    .header_read_address (header_read_address[13:7]),
    .header_read_data    (header_read_data[121:61]),
    .read_valid          (read_valid[1]),
    .read_index          (read_index[11:6]),
    .retry_valid         (retry_valid[1]),
    .retry_index         (retry_index[11:6]),
    .retry_grant         (retry_grant[1]),
    .bank_data           (bank_data[1023:512]),
    .spill_valid         (spill_valid[1]),
    .spill_index         (spill_index[11:6]),
    .spill_data          (spill_data[1023:512]),
    .claim_line          (claim_line[1]),
    .claim_ndr           (claim_ndr[1]),
    .claim_head          (claim_head[3:2]),
    .claim_grant         (claim_grant[1]),
    .deliver_line        (deliver_line[1]),
    .deliver_ndr         (deliver_ndr[1]),
    .deliver_head        (deliver_head[3:2]),
    .deliver_tag         (deliver_tag[31:16]),
    .deliver_data        (deliver_data[1023:512]),
    .free_valid          (free_valid[1]),
    .free_id             (free_id[13:7]),
    .release_valid       (release_valid[1]),
    .release_entry       (release_entry[15:8])
  );

  // S2M dispatch
  logic [7:0] head_claim_grant;

  assign claim_grant[0] = head_claim_grant[0] || head_claim_grant[2] || head_claim_grant[4] || head_claim_grant[6];
  assign claim_grant[1] = head_claim_grant[1] || head_claim_grant[3] || head_claim_grant[5] || head_claim_grant[7];

  for (genvar head = 0; head < 4; head++) begin : g_dispatch
    logic [1:0] to_head;
    logic [1:0] for_head;

    assign to_head[0] = claim_head[1:0] == 2'(head);
    assign to_head[1] = claim_head[3:2] == 2'(head);
    assign for_head[0] = deliver_head[1:0] == 2'(head);
    assign for_head[1] = deliver_head[3:2] == 2'(head);

    mha_s2m_dispatch u_s2m_dispatch (
      .clk           (core_clk),
      .rst_n         (core_rst_n_sync),
      .scan_en       (scan_en),
      .head_reset    (head_in_reset[head]),
      .claim_line    (claim_line & to_head),
      .claim_ndr     (claim_ndr & to_head),
      .claim_grant   (head_claim_grant[2*head +: 2]),
      .deliver_line  (deliver_line & for_head),
      .deliver_ndr   (deliver_ndr & for_head),
      .deliver_tag   (deliver_tag),
      .deliver_data  (deliver_data),
      .snoop_valid   (snoop_valid[head]),
      .snoop_bitag   (snoop_bitag[8*head +: 8]),
      .snoop_line    (snoop_line[34*head +: 34]),
      .snoop_taken   (snoop_taken[head]),
      .up_bicf_valid (up_bicf_valid[head]),
      .up_bicf_tag   (up_bicf_tag[16*head +: 16]),
      .up_s2m_credit (up_s2m_credit[head]),
      .dn_s2m_valid  (dn_s2m_valid[head]),
      .dn_s2m_kind   (dn_s2m_kind[2*head +: 2]),
      .dn_s2m_opcode (dn_s2m_opcode[2*head +: 2]),
      .dn_s2m_tag    (dn_s2m_tag[16*head +: 16]),
      .dn_s2m_last   (dn_s2m_last[head]),
      .dn_s2m_data   (dn_s2m_data[256*head +: 256])
    );
  end

  // registers
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        top_write;
  logic [11:0] top_address;
  logic [3:0]  top_write_data;
  logic [31:0] top_read_data;

  mha_reg_port u_reg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n_sync),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .cfg_running  (cfg_running),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  mha_reg_bus u_reg_bus (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .top_write      (top_write),
    .top_address    (top_address),
    .top_write_data (top_write_data),
    .top_read_data  (top_read_data),
    .dn_reg_valid   (dn_reg_valid),
    .dn_reg_write   (dn_reg_write),
    .dn_reg_addr    (dn_reg_addr),
    .dn_reg_wdata   (dn_reg_wdata),
    .up_reg_ack     (up_reg_ack),
    .up_reg_rdata   (up_reg_rdata)
  );

  mha_top_regs u_top_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .write_valid    (top_write),
    .address        (top_address),
    .write_data     (top_write_data),
    .read_data      (top_read_data),
    .head_in_reset  (head_in_reset),
    .core_ready     (sweep_done),
    .head_in_flight (head_busy | pipe_busy),
    .free_count     (free_count),
    .link_control   (link_control)
  );

endmodule
