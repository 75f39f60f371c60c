// Random pattern through every scan chain, checked at scan_out
`timescale 1ns / 1ps

module scan_flush #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 65536;

  int lengths [CHAINS];
  int delays [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [CHAINS-1:0] history [MAX_CYCLES];

  string table_path;
  int table_file;
  int index;
  int length;
  int delay;
  int longest;
  int failed;
  logic expected;

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // chain table
    // One line a chain: scan index, flops, shift cycles from scan_in to scan_out.
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "SHIFT FAIL: no +chains= table");
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $fatal(1, "SHIFT FAIL: cannot open %0s", table_path);
    end
    while ($fscanf(table_file, "%d %d %d\n", index, length, delay) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        lengths[index] = length;
        delays[index] = delay;
      end
    end
    $fclose(table_file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1) begin
        $fatal(1, "SHIFT FAIL: chain %0d missing from %0s", chain, table_path);
      end
      longest = (delays[chain] > longest) ? delays[chain] : longest;
    end
    if (longest + WINDOW > MAX_CYCLES) begin
      $fatal(1, "SHIFT FAIL: chains longer than %0d cycles", MAX_CYCLES - WINDOW);
    end

    // shift
    // Each SDF flop inverts (QN only), so a chain of odd length returns the pattern inverted.
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= delays[chain] && cycle < delays[chain] + WINDOW) begin
          expected = history[cycle - delays[chain]][chain] ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: first mismatch at cycle %0d, scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[cycle][chain] = 1'($urandom());
      end
      scan_in = history[cycle];
    end

    // result
    failed = 0;
    $display("%6s %7s %7s %8s %7s", "chain", "length", "cycles", "checked", "errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%6d %7d %7d %8d %7d", chain, lengths[chain], delays[chain], checked[chain], errors[chain]);
      failed += (errors[chain] > 0);
    end
    if (failed > 0) begin
      $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
