// Head partition: one host link, its crossings into core_clk and the head's share of
// the core side. M2S channels enter async FIFOs straight from the link. Request headers
// are decoded and wait in the credit queue until the top accepts them, and write beats
// follow the write-order queue. S2M messages from the top and local Err completions
// merge into one crossing FIFO that feeds the link in committed order.
module mha_head #(
  parameter int CREDIT_DEPTH = 12
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          head_clk,
  input  logic          head_rst_n,

  // M2S
  input  logic          m2s_req_valid,
  output logic          m2s_req_ready,
  input  logic          m2s_req_write,
  input  logic [45:0]   m2s_req_addr,
  input  logic [15:0]   m2s_req_tag,
  input  logic          m2s_rwd_valid,
  output logic          m2s_rwd_ready,
  input  logic [255:0]  m2s_rwd_data,
  input  logic          m2s_birsp_valid,
  output logic          m2s_birsp_ready,
  input  logic [7:0]    m2s_birsp_bitag,
  input  logic          m2s_bicf_valid,
  output logic          m2s_bicf_ready,
  input  logic [15:0]   m2s_bicf_tag,

  // S2M
  output logic          s2m_ndr_valid,
  input  logic          s2m_ndr_ready,
  output logic [1:0]    s2m_ndr_opcode,
  output logic [15:0]   s2m_ndr_tag,
  output logic          s2m_drs_valid,
  input  logic          s2m_drs_ready,
  output logic [15:0]   s2m_drs_tag,
  output logic [255:0]  s2m_drs_data,
  output logic          s2m_drs_last,
  output logic          s2m_bisnp_valid,
  input  logic          s2m_bisnp_ready,
  output logic [7:0]    s2m_bisnp_bitag,
  output logic [45:0]   s2m_bisnp_addr,

  // head to top
  output logic          up_req_push,
  output logic          up_req_valid,
  output logic          up_req_epoch,
  output logic          up_req_write,
  output logic [33:0]   up_req_line,
  output logic [15:0]   up_req_tag,
  output logic          up_wdata_valid,
  output logic [255:0]  up_wdata,
  output logic          up_birsp_valid,
  output logic [7:0]    up_birsp_bitag,
  output logic          up_bicf_valid,
  output logic [15:0]   up_bicf_tag,
  output logic          up_s2m_credit,
  output logic          up_reg_ack,
  output logic [31:0]   up_reg_rdata,
  output logic          up_in_reset,

  // top to head
  input  logic          dn_grant,
  input  logic          dn_accept,
  input  logic          dn_refuse,
  input  logic          dn_s2m_valid,
  input  logic [1:0]    dn_s2m_kind,
  input  logic [1:0]    dn_s2m_opcode,
  input  logic [15:0]   dn_s2m_tag,
  input  logic          dn_s2m_last,
  input  logic [255:0]  dn_s2m_data,
  input  logic          dn_reg_valid,
  input  logic          dn_reg_write,
  input  logic [9:0]    dn_reg_addr,
  input  logic [31:0]   dn_reg_wdata,
  input  logic          dn_link_enable,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  // Chains are stitched after placement, so scan_in has no reader in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  assign scan_out = 4'b0000;

  // resets
  // The synchronized resets act asynchronously on the synchronizers and FIFO handshake
  // flops and synchronously everywhere else.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n_sync;
  logic head_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */

  mha_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  mha_reset_sync u_head_reset (
    .clk       (head_clk),
    .rst_n_in  (head_rst_n),
    .test_mode (test_mode),
    .rst_n_out (head_rst_n_sync)
  );

  // link enable into head_clk
  logic link_enable_core;
  logic link_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      link_enable_core <= 1'b0;
    end else begin
      link_enable_core <= dn_link_enable;
    end
  end

  mha_sync2 #(.WIDTH(1)) u_link_enable_sync (
    .clk   (head_clk),
    .rst_n (head_rst_n_sync),
    .d     (link_enable_core),
    .q     (link_enable)
  );

  // link input samples
  // Every link input is sampled on the falling edge of head_clk. The top times its link
  // ports from the clock source while our registers are clocked about 400 ps later, so a
  // rising-edge capture would need that much hold delay on each of the 350 input bits. The
  // falling edge moves the hold check half a period away, and the rising-edge logic behind
  // it still sees each transfer in the cycle that the host sees it.
  logic         link_req_valid;
  logic [62:0]  link_req_header;
  logic         link_rwd_valid;
  logic [255:0] link_rwd_data;
  logic         link_birsp_valid;
  logic [7:0]   link_birsp_bitag;
  logic         link_bicf_valid;
  logic [15:0]  link_bicf_tag;
  logic         link_ndr_ready;
  logic         link_drs_ready;
  logic         link_bisnp_ready;

  mha_link_capture #(.WIDTH(64)) u_req_capture (
    .clk (head_clk),
    .d   ({m2s_req_valid, m2s_req_write, m2s_req_addr, m2s_req_tag}),
    .q   ({link_req_valid, link_req_header})
  );

  mha_link_capture #(.WIDTH(257)) u_rwd_capture (
    .clk (head_clk),
    .d   ({m2s_rwd_valid, m2s_rwd_data}),
    .q   ({link_rwd_valid, link_rwd_data})
  );

  mha_link_capture #(.WIDTH(9)) u_birsp_capture (
    .clk (head_clk),
    .d   ({m2s_birsp_valid, m2s_birsp_bitag}),
    .q   ({link_birsp_valid, link_birsp_bitag})
  );

  mha_link_capture #(.WIDTH(17)) u_bicf_capture (
    .clk (head_clk),
    .d   ({m2s_bicf_valid, m2s_bicf_tag}),
    .q   ({link_bicf_valid, link_bicf_tag})
  );

  mha_link_capture #(.WIDTH(3)) u_ready_capture (
    .clk (head_clk),
    .d   ({s2m_ndr_ready, s2m_drs_ready, s2m_bisnp_ready}),
    .q   ({link_ndr_ready, link_drs_ready, link_bisnp_ready})
  );

  // M2S crossings
  logic         core_side_rst_n;
  logic         core_unit_rst_n;
  logic         req_valid;
  logic [62:0]  req_header;
  logic         req_pop;
  logic         req_core_reset;

  logic         rwd_valid;
  logic [255:0] rwd_beat;
  logic         rwd_pop;
  logic [4:0]   rwd_level;
  logic         rwd_core_reset;

  logic         birsp_valid;
  logic [7:0]   birsp_bitag;
  logic         birsp_core_reset;

  logic         bicf_valid;
  logic [15:0]  bicf_tag;
  logic         bicf_core_reset;

  mha_async_fifo #(
    .WIDTH      (63),
    .DEPTH_LOG2 (3)
  ) u_req_fifo (
    .scan_en     (scan_en),
    .wr_clk      (head_clk),
    .wr_rst_n    (head_rst_n_sync),
    .wr_open     (link_enable),
    .wr_valid    (link_req_valid),
    .wr_data     (link_req_header),
    .wr_ready    (m2s_req_ready),
    .wr_in_reset (),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n_sync),
    .rd_valid    (req_valid),
    .rd_data     (req_header),
    .rd_pop      (req_pop),
    .rd_level    (),
    .rd_in_reset (req_core_reset)
  );

  mha_async_fifo #(
    .WIDTH      (256),
    .DEPTH_LOG2 (4)
  ) u_rwd_fifo (
    .scan_en     (scan_en),
    .wr_clk      (head_clk),
    .wr_rst_n    (head_rst_n_sync),
    .wr_open     (link_enable),
    .wr_valid    (link_rwd_valid),
    .wr_data     (link_rwd_data),
    .wr_ready    (m2s_rwd_ready),
    .wr_in_reset (),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n_sync),
    .rd_valid    (rwd_valid),
    .rd_data     (rwd_beat),
    .rd_pop      (rwd_pop),
    .rd_level    (rwd_level),
    .rd_in_reset (rwd_core_reset)
  );

  mha_async_fifo #(
    .WIDTH      (8),
    .DEPTH_LOG2 (2)
  ) u_birsp_fifo (
    .scan_en     (scan_en),
    .wr_clk      (head_clk),
    .wr_rst_n    (head_rst_n_sync),
    .wr_open     (link_enable),
    .wr_valid    (link_birsp_valid),
    .wr_data     (link_birsp_bitag),
    .wr_ready    (m2s_birsp_ready),
    .wr_in_reset (),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n_sync),
    .rd_valid    (birsp_valid),
    .rd_data     (birsp_bitag),
    .rd_pop      (birsp_valid && core_unit_rst_n),
    .rd_level    (),
    .rd_in_reset (birsp_core_reset)
  );

  mha_async_fifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (2)
  ) u_bicf_fifo (
    .scan_en     (scan_en),
    .wr_clk      (head_clk),
    .wr_rst_n    (head_rst_n_sync),
    .wr_open     (link_enable),
    .wr_valid    (link_bicf_valid),
    .wr_data     (link_bicf_tag),
    .wr_ready    (m2s_bicf_ready),
    .wr_in_reset (),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n_sync),
    .rd_valid    (bicf_valid),
    .rd_data     (bicf_tag),
    .rd_pop      (bicf_valid && core_unit_rst_n),
    .rd_level    (),
    .rd_in_reset (bicf_core_reset)
  );

  // S2M crossing
  logic         s2m_push;
  logic [276:0] s2m_message;
  logic         s2m_ready;
  logic         s2m_core_reset;
  logic         s2m_valid;
  logic [276:0] s2m_front;
  logic         s2m_pop;
  logic         s2m_link_reset;

  mha_async_fifo #(
    .WIDTH      (277),
    .DEPTH_LOG2 (3)
  ) u_s2m_fifo (
    .scan_en     (scan_en),
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n_sync),
    .wr_open     (1'b1),
    .wr_valid    (s2m_push),
    .wr_data     (s2m_message),
    .wr_ready    (s2m_ready),
    .wr_in_reset (s2m_core_reset),
    .rd_clk      (head_clk),
    .rd_rst_n    (head_rst_n_sync),
    .rd_valid    (s2m_valid),
    .rd_data     (s2m_front),
    .rd_pop      (s2m_pop),
    .rd_level    (),
    .rd_in_reset (s2m_link_reset)
  );

  // Core-side state of this head is cleared while any crossing is in reset, which
  // covers a head reset seen through the FIFO handshakes as well as a core reset.
  always_ff @(posedge core_clk) begin
    core_side_rst_n <= core_rst_n_sync
                    && !req_core_reset
                    && !rwd_core_reset
                    && !birsp_core_reset
                    && !bicf_core_reset
                    && !s2m_core_reset;
  end

  always_ff @(posedge core_clk) begin
    up_in_reset <= !core_side_rst_n;
  end

  // The units behind the core-side ports also take the synchronized reset itself, so
  // that they offer nothing from the first edge of a core reset.
  assign core_unit_rst_n = core_side_rst_n && core_rst_n_sync;

  // link-side reset
  logic link_side_rst_n;

  always_ff @(posedge head_clk) begin
    link_side_rst_n <= head_rst_n_sync && !s2m_link_reset;
  end

  // registers
  logic [95:0]  dec_base;
  logic [95:0]  dec_size;
  logic [47:0]  dec_dpa;
  logic [255:0] permit;
  logic         error_done;

  mha_head_regs u_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .dn_reg_valid (dn_reg_valid),
    .dn_reg_write (dn_reg_write),
    .dn_reg_addr  (dn_reg_addr),
    .dn_reg_wdata (dn_reg_wdata),
    .up_reg_ack   (up_reg_ack),
    .up_reg_rdata (up_reg_rdata),
    .error_done   (error_done),
    .dec_base     (dec_base),
    .dec_size     (dec_size),
    .dec_dpa      (dec_dpa),
    .permit       (permit)
  );

  // decode
  logic        decoded_valid;
  logic        decoded_write;
  logic        decoded_good;
  logic [33:0] decoded_line;
  logic [15:0] decoded_tag;
  logic        decoded_take;

  mha_head_decode u_decode (
    .clk        (core_clk),
    .rst_n      (core_unit_rst_n),
    .in_valid   (req_valid),
    .in_header  (req_header),
    .in_pop     (req_pop),
    .dec_base   (dec_base),
    .dec_size   (dec_size),
    .dec_dpa    (dec_dpa),
    .permit     (permit),
    .out_valid  (decoded_valid),
    .out_write  (decoded_write),
    .out_good   (decoded_good),
    .out_line   (decoded_line),
    .out_tag    (decoded_tag),
    .out_take   (decoded_take)
  );

  // routing of decoded headers
  logic queue_full;
  logic order_full;
  logic read_error_full;

  always_comb begin
    if (decoded_good) begin
      decoded_take = decoded_valid && !queue_full && !(decoded_write && order_full);
    end else if (decoded_write) begin
      decoded_take = decoded_valid && !order_full;
    end else begin
      decoded_take = decoded_valid && !read_error_full;
    end
  end

  // credit queue
  logic write_claimed;
  logic write_accepted;

  mha_head_credit_queue #(
    .CREDIT_DEPTH (CREDIT_DEPTH)
  ) u_credit_queue (
    .clk            (core_clk),
    .rst_n          (core_unit_rst_n),
    .scan_en        (scan_en),
    .push           (decoded_take && decoded_good),
    .push_write     (decoded_write),
    .push_line      (decoded_line),
    .push_tag       (decoded_tag),
    .full           (queue_full),
    .write_claimed  (write_claimed),
    .write_accepted (write_accepted),
    .dn_grant       (dn_grant),
    .dn_accept      (dn_accept),
    .dn_refuse      (dn_refuse),
    .up_req_push    (up_req_push),
    .up_req_valid   (up_req_valid),
    .up_req_epoch   (up_req_epoch),
    .up_req_write   (up_req_write),
    .up_req_line    (up_req_line),
    .up_req_tag     (up_req_tag)
  );

  // write order and beats
  logic        write_error;
  logic [15:0] write_error_tag;
  logic        write_error_take;

  mha_head_write_order #(
    .DEPTH (CREDIT_DEPTH)
  ) u_write_order (
    .clk            (core_clk),
    .rst_n          (core_unit_rst_n),
    .scan_en        (scan_en),
    .push           (decoded_take && decoded_write),
    .push_good      (decoded_good),
    .push_tag       (decoded_tag),
    .full           (order_full),
    .write_claimed  (write_claimed),
    .write_accepted (write_accepted),
    .beat_valid     (rwd_valid),
    .beat_data      (rwd_beat),
    .beat_level     (rwd_level),
    .beat_pop       (rwd_pop),
    .error_valid    (write_error),
    .error_tag      (write_error_tag),
    .error_take     (write_error_take),
    .up_wdata_valid (up_wdata_valid),
    .up_wdata       (up_wdata)
  );

  // S2M landing and merge
  mha_head_s2m_land u_s2m_land (
    .clk              (core_clk),
    .rst_n            (core_unit_rst_n),
    .scan_en          (scan_en),
    .dn_s2m_valid     (dn_s2m_valid),
    .dn_s2m_kind      (dn_s2m_kind),
    .dn_s2m_opcode    (dn_s2m_opcode),
    .dn_s2m_tag       (dn_s2m_tag),
    .dn_s2m_last      (dn_s2m_last),
    .dn_s2m_data      (dn_s2m_data),
    .up_s2m_credit    (up_s2m_credit),
    .dec_base         (dec_base),
    .dec_size         (dec_size),
    .dec_dpa          (dec_dpa),
    .read_error       (decoded_take && !decoded_good && !decoded_write),
    .read_error_tag   (decoded_tag),
    .read_error_full  (read_error_full),
    .write_error      (write_error),
    .write_error_tag  (write_error_tag),
    .write_error_take (write_error_take),
    .error_done       (error_done),
    .fifo_valid       (s2m_push),
    .fifo_data        (s2m_message),
    .fifo_ready       (s2m_ready)
  );

  // S2M link outputs
  // The head reset, asserted at once by its synchronizer, also clears the output flops,
  // so every S2M valid is low from the first head_clk edge after head_rst_n falls, a
  // cycle ahead of link_side_rst_n.
  // A combinational gate on the valids would put the reset port on a path to a link
  // output, which the output budget cannot hold.
  mha_head_s2m_link u_s2m_link (
    .clk             (head_clk),
    .rst_n           (link_side_rst_n && head_rst_n_sync),
    .scan_en         (scan_en),
    .fifo_valid      (s2m_valid),
    .fifo_data       (s2m_front),
    .fifo_pop        (s2m_pop),
    .s2m_ndr_valid   (s2m_ndr_valid),
    .s2m_ndr_ready   (link_ndr_ready),
    .s2m_ndr_opcode  (s2m_ndr_opcode),
    .s2m_ndr_tag     (s2m_ndr_tag),
    .s2m_drs_valid   (s2m_drs_valid),
    .s2m_drs_ready   (link_drs_ready),
    .s2m_drs_tag     (s2m_drs_tag),
    .s2m_drs_data    (s2m_drs_data),
    .s2m_drs_last    (s2m_drs_last),
    .s2m_bisnp_valid (s2m_bisnp_valid),
    .s2m_bisnp_ready (link_bisnp_ready),
    .s2m_bisnp_bitag (s2m_bisnp_bitag),
    .s2m_bisnp_addr  (s2m_bisnp_addr)
  );

  // snoop responses and BIConflict to the top
  always_ff @(posedge core_clk) begin
    if (!core_unit_rst_n) begin
      up_birsp_valid <= 1'b0;
      up_bicf_valid <= 1'b0;
    end else begin
      up_birsp_valid <= birsp_valid;
      up_bicf_valid <= bicf_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    up_birsp_bitag <= birsp_bitag;
    up_bicf_tag <= bicf_tag;
  end

endmodule
