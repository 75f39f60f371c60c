// Line buffer of 128 lines in two single-port banks, one per MC port (bank = ID[0],
// index = ID[6:1]). A bank does one 512-bit access per cycle, granted in this order: the
// port's spill, because its data register is reloaded in the next cycle, the port's
// registered read for a write issue, a retried line, and one assembled line. The line is
// chosen from registers alone, the spare line first and then in turn from the heads whose
// bank has no spill or issue read, and a retried line of the same cycle only keeps it
// from being written.
module mha_write_buffer (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [1:0]    spill_valid,
  input  logic [11:0]   spill_index,
  input  logic [1023:0] spill_data,

  input  logic [3:0]    line_valid,
  input  logic [27:0]   line_id,
  input  logic [3:0]    line_bank,
  input  logic [2047:0] line_data,
  output logic [3:0]    line_grant,

  input  logic          spare_valid,
  input  logic [6:0]    spare_id,
  input  logic          spare_bank,
  input  logic [511:0]  spare_data,
  output logic          spare_grant,

  input  logic [1:0]    read_valid,
  input  logic [11:0]   read_index,
  input  logic [1:0]    retry_valid,
  input  logic [11:0]   retry_index,
  output logic [1:0]    retry_grant,

  output logic [1023:0] bank_data,

  output logic [1:0]    fill_valid,
  output logic [13:0]   fill_id
);

  // one line per cycle, rotating among the heads; the choice across both banks sets the
  // grant and the fill, and each bank takes its data from its own candidate below
  logic [1:0]   bank_taken;
  logic [1:0]   line_here;
  logic [3:0]   line_offer;
  logic [3:0]   line_ready;
  logic         spare_ready;
  logic [1:0]   head_turn;
  logic         line_chosen;
  logic         chosen_bank;
  logic [6:0]   chosen_id;
  logic [511:0] chosen_data;

  assign bank_taken = spill_valid | read_valid;
  assign spare_ready = spare_valid && !bank_taken[spare_bank];

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      line_ready[head] = line_valid[head] && !bank_taken[line_bank[head]];
    end
    line_offer = '0;
    for (int step = 3; step >= 0; step--) begin
      if (line_ready[(int'(head_turn) + step) % 4] && !spare_ready) begin
        line_offer = '0;
        line_offer[(int'(head_turn) + step) % 4] = 1'b1;
      end
    end
    chosen_id = spare_id;
    chosen_data = spare_data;
    for (int head = 0; head < 4; head++) begin
      if (line_offer[head]) begin
        chosen_id = line_id[7*head +: 7];
        chosen_data = line_data[512*head +: 512];
      end
    end
  end

  assign line_chosen = line_offer != '0 || spare_ready;
  assign chosen_bank = spare_ready ? spare_bank : (line_offer & line_bank) != '0;
  assign line_grant = line_offer & {4{line_here != '0}};
  assign spare_grant = spare_ready && line_here != '0;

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
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [511:0] write_data;

    assign line_here[bank] = line_chosen && chosen_bank == bank[0] && !retry_valid[bank];
    assign retry_grant[bank] = retry_valid[bank] && !bank_taken[bank];

    // The bank's own candidate: the spare line if it is for this bank, else the first head
    // in turn whose line is for this bank. It depends on no spill or read, and whenever
    // the bank writes an assembled line it is the chosen line, since a chosen line's bank
    // is free and every line for a free bank is ready. So the macro's data pass the
    // spill's and the spare line's multiplexers, not the rotation and the 512-bit choice
    // behind it.
    logic         bank_spare;
    logic [3:0]   bank_offer;
    logic [5:0]   bank_index;
    logic [511:0] bank_line;

    assign bank_spare = spare_valid && spare_bank == bank[0];

    always_comb begin
      bank_offer = '0;
      for (int step = 3; step >= 0; step--) begin
        if (line_valid[(int'(head_turn) + step) % 4] && line_bank[(int'(head_turn) + step) % 4] == bank[0]
            && !bank_spare) begin
          bank_offer = '0;
          bank_offer[(int'(head_turn) + step) % 4] = 1'b1;
        end
      end
      bank_index = bank_spare ? spare_id[6:1] : '0;
      bank_line = '0;
      for (int head = 0; head < 4; head++) begin
        if (bank_offer[head]) begin
          bank_index = line_id[7*head+1 +: 6];
          bank_line = line_data[512*head +: 512];
        end
      end
    end

    // macro port
    assign enable = bank_taken[bank] || line_here[bank] || retry_grant[bank];
    assign write = spill_valid[bank] || line_here[bank];
    assign address = spill_valid[bank] ? spill_index[6*bank +: 6]
                   : read_valid[bank] ? read_index[6*bank +: 6]
                   : line_here[bank] ? bank_index
                   : retry_index[6*bank +: 6];
    assign write_data = spill_valid[bank] ? spill_data[512*bank +: 512] : bank_spare ? spare_data : bank_line;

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

    assign fill_valid[bank] = line_here[bank];
    assign fill_id[7*bank +: 7] = chosen_id;

    // A write issue's read follows a picked item in stage A, and a spill follows a
    // response there, so the two never meet in one cycle.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(spill_valid[bank] && read_valid[bank]))
          else $error("write buffer: spill and write-issue read in one cycle on bank %0d", bank);
        assert (!line_here[bank] || (bank_offer == line_offer && (bank_spare ? spare_data : bank_line) == chosen_data))
          else $error("write buffer: bank %0d writes another line than the chosen one", bank);
      end
    end
  end

endmodule
