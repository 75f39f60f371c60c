// S2M landing buffer and the merge into the S2M crossing FIFO.
// Messages from the top land in four credited slots. Local Err completions wait in a
// small queue of their own, and the two sources take turns at the FIFO. A snoop's
// device line address is turned back into a host address in two steps: the decoder
// window is found on the way into the landing buffer, and the base is applied on the
// way out.
module mha_head_s2m_land (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          dn_s2m_valid,
  input  logic [1:0]    dn_s2m_kind,
  input  logic [1:0]    dn_s2m_opcode,
  input  logic [15:0]   dn_s2m_tag,
  input  logic          dn_s2m_last,
  input  logic [255:0]  dn_s2m_data,
  output logic          up_s2m_credit,

  input  logic [95:0]   dec_base,
  input  logic [95:0]   dec_size,
  input  logic [47:0]   dec_dpa,

  input  logic          read_error,
  input  logic [15:0]   read_error_tag,
  output logic          read_error_full,
  input  logic          write_error,
  input  logic [15:0]   write_error_tag,
  output logic          write_error_take,
  output logic          error_done,

  output logic          fifo_valid,
  output logic [276:0]  fifo_data,
  input  logic          fifo_ready
);

  localparam logic [1:0] KIND_NDR   = 2'd0;
  localparam logic [1:0] KIND_DRS   = 2'd1;
  localparam logic [1:0] KIND_BISNP = 2'd2;
  localparam logic [1:0] NDR_ERR    = 2'd1;

  // boundary input flops
  logic         in_valid;
  logic [1:0]   in_kind;
  logic [1:0]   in_opcode;
  logic [15:0]  in_tag;
  logic         in_last;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dn_s2m_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind <= dn_s2m_kind;
    in_opcode <= dn_s2m_opcode;
    in_tag <= dn_s2m_tag;
    in_last <= dn_s2m_last;
    in_data <= dn_s2m_data;
  end

  // reverse decode, window search
  logic [11:0] snoop_window;
  logic        window_found;
  logic [1:0]  window_index;

  assign snoop_window = in_data[33:22];

  always_comb begin
    window_found = 1'b0;
    window_index = '0;
    for (int d = 3; d >= 0; d--) begin
      logic [24:0] difference;
      difference = {13'h0000, snoop_window} - {13'h0000, dec_dpa[d*12 +: 12]};
      if (!difference[24] && (difference[23:0] < dec_size[d*24 +: 24])) begin
        window_found = 1'b1;
        window_index = 2'(d);
      end
    end
  end

  // A snoop carries only 42 bits of data, so the window search result rides in bits
  // [44:42] of its landing entry.
  logic [255:0] land_data;

  always_comb begin
    land_data = in_data;
    if (in_kind == KIND_BISNP) begin
      land_data[44:42] = {window_found, window_index};
    end
  end

  // landing buffer
  logic         land_pop;
  logic [276:0] land_front;
  logic         land_empty;
  logic         land_full;

  mha_fifo #(
    .WIDTH      (277),
    .DEPTH_LOG2 (2)
  ) u_landing (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (in_valid),
    .push_data  ({in_kind, in_opcode, in_tag, in_last, land_data}),
    .pop        (land_pop),
    .front_data (land_front),
    .empty      (land_empty),
    .full       (land_full),
    .count      ()
  );

  // error queue, decode has priority over the write-order queue
  logic        error_push;
  logic [15:0] error_push_tag;
  logic        error_pop;
  logic [15:0] error_front;
  logic        error_empty;
  logic        error_full;

  assign read_error_full = error_full;
  assign write_error_take = write_error && !read_error && !error_full;
  assign error_push = read_error || write_error_take;
  assign error_push_tag = read_error ? read_error_tag : write_error_tag;

  mha_fifo #(
    .WIDTH      (16),
    .DEPTH_LOG2 (2)
  ) u_errors (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (error_push),
    .push_data  (error_push_tag),
    .pop        (error_pop),
    .front_data (error_front),
    .empty      (error_empty),
    .full       (error_full),
    .count      ()
  );

  // reverse decode, base applied
  logic [1:0]   front_kind;
  logic [255:0] front_data;
  logic [1:0]   front_index;
  logic [23:0]  host_window;
  logic [255:0] out_data;

  assign front_kind = land_front[276:275];
  assign front_data = land_front[255:0];
  assign front_index = front_data[43:42];
  assign host_window = front_data[44]
                     ? {12'h000, front_data[33:22]} - {12'h000, dec_dpa[front_index*12 +: 12]}
                       + dec_base[front_index*24 +: 24]
                     : {12'h000, front_data[33:22]};

  always_comb begin
    out_data = front_data;
    if (front_kind == KIND_BISNP) begin
      out_data[53:0] = {front_data[41:34], host_window, front_data[21:0]};
    end
  end

  // merge, taking turns when both wait
  // A read's two DRS beats leave back to back, so an Err waits while beat 1 is due.
  logic error_turn;
  logic beat_due;
  logic pick_error;

  assign pick_error = !error_empty && !beat_due && (land_empty || error_turn);
  assign fifo_valid = fifo_ready && (!land_empty || (!error_empty && !beat_due));
  assign land_pop = fifo_valid && !pick_error;
  assign error_pop = fifo_valid && pick_error;
  assign fifo_data = pick_error ? {KIND_NDR, NDR_ERR, error_front, 1'b0, 256'h0}
                                : {land_front[276:256], out_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_turn <= 1'b0;
      beat_due <= 1'b0;
      up_s2m_credit <= 1'b0;
      error_done <= 1'b0;
    end else begin
      if (fifo_valid) begin
        error_turn <= !pick_error;
      end
      if (land_pop) begin
        beat_due <= front_kind == KIND_DRS && !land_front[256];
      end
      up_s2m_credit <= land_pop;
      error_done <= error_pop;
    end
  end

  // checks
  // rst_n can be a register without a reset of its own, which holds its start value at
  // the first edge, so nothing is judged before rst_n has been low at an edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(in_valid && land_full && !land_pop))
        else $error("mha_head_s2m_land: S2M message without a landing credit");
      assert (!(read_error && error_full))
        else $error("mha_head_s2m_land: read error pushed into a full queue");
    end
  end

endmodule
