// Line buffer of 128 lines in two single-port banks, one per MC port (bank = ID[0],
// index = ID[6:1]). A bank does one 512-bit access per cycle. The port's spill always
// wins, because its data register is reloaded in the next cycle. The port's reads come
// next, because a refused read costs the port a header read, but a line that has waited
// four cycles goes ahead of them. One assembled line is written per cycle, taken in turn
// from the heads whose bank is free, which is twice the average write rate.
module mha_write_buffer (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [1:0]    spill_valid,
  input  logic [11:0]   spill_index,
  input  logic [1023:0] spill_data,

  input  logic [3:0]    line_valid,
  input  logic [27:0]   line_id,
  input  logic [2047:0] line_data,
  output logic [3:0]    line_grant,

  input  logic [1:0]    read_valid,
  input  logic [11:0]   read_index,
  output logic [1:0]    read_grant,

  output logic [1023:0] bank_data,

  output logic [1:0]    fill_valid,
  output logic [13:0]   fill_id
);

  // bank availability for a line
  logic [1:0] bank_open;
  logic [1:0] line_wait [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_open
    assign bank_open[bank] = !spill_valid[bank] && !(read_valid[bank] && line_wait[bank] != 2'd3);
  end

  // one line per cycle, rotating among the heads
  logic [3:0]   line_ready;
  logic [1:0]   head_turn;
  logic         line_chosen;
  logic [6:0]   chosen_id;
  logic [511:0] chosen_data;

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      line_ready[head] = line_valid[head] && bank_open[line_id[7*head]];
    end
    line_grant = '0;
    for (int step = 3; step >= 0; step--) begin
      if (line_ready[(int'(head_turn) + step) % 4]) begin
        line_grant = '0;
        line_grant[(int'(head_turn) + step) % 4] = 1'b1;
      end
    end
    chosen_id = '0;
    chosen_data = '0;
    for (int head = 0; head < 4; head++) begin
      if (line_grant[head]) begin
        chosen_id = line_id[7*head +: 7];
        chosen_data = line_data[512*head +: 512];
      end
    end
  end

  assign line_chosen = line_grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_turn <= '0;
    end else begin
      for (int head = 0; head < 4; head++) begin
        if (line_grant[head]) begin
          head_turn <= 2'(head + 1);
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         line_here;
    logic         line_asked;
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [511:0] write_data;

    assign line_here = line_chosen && chosen_id[0] == bank[0];
    assign read_grant[bank] = read_valid[bank] && !spill_valid[bank] && !line_here;

    always_comb begin
      line_asked = 1'b0;
      for (int head = 0; head < 4; head++) begin
        if (line_valid[head] && line_id[7*head] == bank[0]) begin
          line_asked = 1'b1;
        end
      end
    end

    // macro port
    assign enable = spill_valid[bank] || line_here || read_grant[bank];
    assign write = spill_valid[bank] || line_here;
    assign address = spill_valid[bank] ? spill_index[6*bank +: 6]
                   : line_here ? chosen_id[6:1]
                   : read_index[6*bank +: 6];
    assign write_data = spill_valid[bank] ? spill_data[512*bank +: 512] : chosen_data;

    mha_ram_64x256 u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[255:0]),
      .read_data  (bank_data[512*bank +: 256])
    );

    mha_ram_64x256 u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[511:256]),
      .read_data  (bank_data[512*bank+256 +: 256])
    );

    // Consecutive cycles in which a line for this bank lost to a read.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_wait[bank] <= '0;
      end else if (!line_asked || line_here) begin
        line_wait[bank] <= '0;
      end else if (line_wait[bank] != 2'd3) begin
        line_wait[bank] <= line_wait[bank] + 2'd1;
      end
    end

    assign fill_valid[bank] = line_here;
    assign fill_id[7*bank +: 7] = chosen_id;
  end

endmodule
