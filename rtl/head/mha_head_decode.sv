// HDM decode and pool permission check of request headers, in two stages.
// The first stage compares the host address with every decoder window and keeps the
// offset into each. The second picks the lowest-numbered hit, adds the DPA base and
// looks up the permission bit of the 4 GiB region. The result waits in the second
// stage until the credit queue, the write-order queue or the error queue takes it.
module mha_head_decode (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  input  logic [62:0]   in_header,
  output logic          in_pop,

  input  logic [95:0]   dec_base,
  input  logic [95:0]   dec_size,
  input  logic [47:0]   dec_dpa,
  input  logic [255:0]  permit,

  output logic          out_valid,
  output logic          out_write,
  output logic          out_good,
  output logic [33:0]   out_line,
  output logic [15:0]   out_tag,
  input  logic          out_take
);

  // header fields
  logic        in_write;
  logic [45:0] in_addr;
  logic [15:0] in_tag;
  logic [23:0] in_window;

  assign {in_write, in_addr, in_tag} = in_header;
  assign in_window = in_addr[45:22];

  // pipeline control
  logic s1_valid;
  logic s1_move;
  logic s2_free;

  assign s2_free = !out_valid || out_take;
  assign s1_move = s1_valid && s2_free;
  assign in_pop = in_valid && (!s1_valid || s1_move);

  // stage 1: window compare
  logic [3:0]  hit;
  logic [3:0]  near;
  logic [3:0][11:0] offset;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [24:0] difference;
      difference = {1'b0, in_window} - {1'b0, dec_base[d*24 +: 24]};
      hit[d] = !difference[24] && (difference[23:0] < dec_size[d*24 +: 24]);
      near[d] = (difference[23:12] == 12'h000);
      offset[d] = difference[11:0];
    end
  end

  logic        s1_write;
  logic [15:0] s1_tag;
  logic [21:0] s1_low;
  logic [3:0]  s1_hit;
  logic [3:0]  s1_near;
  logic [3:0][11:0] s1_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (in_pop) begin
      s1_valid <= 1'b1;
    end else if (s1_move) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      s1_write <= in_write;
      s1_tag <= in_tag;
      s1_low <= in_addr[21:0];
      s1_hit <= hit;
      s1_near <= near;
      s1_offset <= offset;
    end
  end

  // stage 2: translate and check permission
  logic        chosen_near;
  logic [11:0] chosen_offset;
  logic [11:0] chosen_dpa;
  logic [12:0] sum;
  logic        translated;

  always_comb begin
    chosen_near = 1'b0;
    chosen_offset = '0;
    chosen_dpa = '0;
    for (int d = 3; d >= 0; d--) begin
      if (s1_hit[d]) begin
        chosen_near = s1_near[d];
        chosen_offset = s1_offset[d];
        chosen_dpa = dec_dpa[d*12 +: 12];
      end
    end
    sum = {1'b0, chosen_offset} + {1'b0, chosen_dpa};
    translated = (s1_hit != 4'b0000) && chosen_near && !sum[12];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (s1_move) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      out_write <= s1_write;
      out_tag <= s1_tag;
      out_line <= {sum[11:0], s1_low};
      out_good <= translated && permit[sum[11:4]];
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
      assert (!(out_take && !out_valid))
        else $error("mha_head_decode: take without a decoded header");
    end
  end

endmodule
