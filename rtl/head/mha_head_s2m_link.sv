// Link side of the S2M path. NDR and DRS messages leave the crossing FIFO in committed
// order, each into its own output register, and a message is loaded only when both
// registers are empty or being taken, so at most one of them is valid at a time. A snoop
// at the FIFO front moves into the snoop queue under the same condition, so it never
// overtakes an earlier NDR or DRS, while later NDR and DRS can pass a waiting snoop.
module mha_head_s2m_link (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          fifo_valid,
  input  logic [276:0]  fifo_data,
  output logic          fifo_pop,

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
  output logic [45:0]   s2m_bisnp_addr
);

  localparam logic [1:0] KIND_NDR   = 2'd0;
  localparam logic [1:0] KIND_DRS   = 2'd1;
  localparam logic [1:0] KIND_BISNP = 2'd2;

  logic [1:0]   kind;
  logic [1:0]   opcode;
  logic [15:0]  tag;
  logic         last;
  logic [255:0] data;

  assign {kind, opcode, tag, last, data} = fifo_data;

  // FIFO front dispatch
  logic ndr_free;
  logic drs_free;
  logic stream_free;
  logic snoop_full;
  logic load_ndr;
  logic load_drs;
  logic load_snoop;

  // A stall on either channel holds every later NDR and DRS, or a read's data could
  // reach the host ahead of an older write's Cmp to the same line.
  assign ndr_free = !s2m_ndr_valid || s2m_ndr_ready;
  assign drs_free = !s2m_drs_valid || s2m_drs_ready;
  assign stream_free = ndr_free && drs_free;
  assign load_ndr = fifo_valid && (kind == KIND_NDR) && stream_free;
  assign load_drs = fifo_valid && (kind == KIND_DRS) && stream_free;
  assign load_snoop = fifo_valid && (kind == KIND_BISNP) && stream_free && !snoop_full;
  assign fifo_pop = load_ndr || load_drs || load_snoop;

  // NDR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2m_ndr_valid <= 1'b0;
    end else if (load_ndr) begin
      s2m_ndr_valid <= 1'b1;
    end else if (s2m_ndr_ready) begin
      s2m_ndr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_ndr) begin
      s2m_ndr_opcode <= opcode;
      s2m_ndr_tag <= tag;
    end
  end

  // DRS
  logic drs_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2m_drs_valid <= 1'b0;
    end else if (load_drs) begin
      s2m_drs_valid <= 1'b1;
    end else if (s2m_drs_ready) begin
      s2m_drs_valid <= 1'b0;
    end
  end

  mha_clock_gate u_drs_gate (
    .clk         (clk),
    .enable      (load_drs),
    .test_enable (scan_en),
    .gclk        (drs_clk)
  );

  always_ff @(posedge drs_clk) begin
    s2m_drs_tag <= tag;
    s2m_drs_last <= last;
    s2m_drs_data <= data;
  end

  // snoop queue
  logic        snoop_empty;
  logic        snoop_take;
  logic [53:0] snoop_front;

  assign snoop_take = !snoop_empty && (!s2m_bisnp_valid || s2m_bisnp_ready);

  mha_fifo #(
    .WIDTH      (54),
    .DEPTH_LOG2 (3)
  ) u_snoops (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (load_snoop),
    .push_data  (data[53:0]),
    .pop        (snoop_take),
    .front_data (snoop_front),
    .empty      (snoop_empty),
    .full       (snoop_full),
    .count      ()
  );

  // BISnp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2m_bisnp_valid <= 1'b0;
    end else if (snoop_take) begin
      s2m_bisnp_valid <= 1'b1;
    end else if (s2m_bisnp_ready) begin
      s2m_bisnp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_take) begin
      {s2m_bisnp_bitag, s2m_bisnp_addr} <= snoop_front;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fifo_valid && kind == 2'd3))
        else $error("mha_head_s2m_link: unknown S2M message kind");
      assert (!(s2m_ndr_valid && s2m_drs_valid))
        else $error("mha_head_s2m_link: NDR and DRS offered together");
    end
  end

endmodule
