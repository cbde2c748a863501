`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real HALF_PERIOD = 5.0;
  localparam int WALK = 32;
  localparam int EXTRA = 64;
  localparam int DEPTH = 8192;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit parity [CHAINS];
  bit pattern [CHAINS][DEPTH];
  int size [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  bit seen [CHAINS];

  initial begin
    string chain_table;
    int file;
    int chain;
    int stages;
    int inversions;
    string end_port;
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%s", chain_table)) $fatal(1, "SCAN SHIFT FAIL: no +chains= table");
    file = $fopen(chain_table, "r");
    if (file == 0) $fatal(1, "SCAN SHIFT FAIL: cannot read %s", chain_table);
    while ($fscanf(file, "%d %d %d %s\n", chain, stages, inversions, end_port) == 4) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "SCAN SHIFT FAIL: chain %0d in %s is not a port", chain, chain_table);
      length[chain] = stages;
      parity[chain] = inversions % 2;
      seen[chain] = 1'b1;
    end
    $fclose(file);

    // a walking one, then a random sequence longer than the chain
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c] || length[c] < 1) $fatal(1, "SCAN SHIFT FAIL: chain %0d has no length in %s", c, chain_table);
      size[c] = WALK + length[c] + EXTRA;
      if (size[c] > DEPTH) $fatal(1, "SCAN SHIFT FAIL: chain %0d is longer than this bench takes", c);
      for (int bit_index = 0; bit_index < size[c]; bit_index++) begin
        pattern[c][bit_index] = bit_index < WALK ? bit_index == 0 : $urandom_range(1);
      end
      if (size[c] + length[c] > cycles) cycles = size[c] + length[c];
      first_wrong[c] = -1;
    end

    // a bit applied while the clock is low reaches scan_out length cycles later
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && cycle - length[c] < size[c]) begin
          if (scan_out[c] !== (pattern[c][cycle - length[c]] ^ parity[c])) begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = cycle - length[c];
          end
        end
        scan_in[c] = cycle < size[c] ? pattern[c][cycle] : 1'b0;
      end
      #HALF_PERIOD core_clk = 1'b1;
      #HALF_PERIOD core_clk = 1'b0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0) begin
        $display("chain %0d: %0d flops, %0d bits through, PASS", c, length[c], size[c]);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong from bit %0d, FAIL", c, length[c], wrong[c],
                 size[c], first_wrong[c]);
      end
    end
    $display("%0d cycles at 100 MHz with scan_en and test_mode at 1", cycles);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
