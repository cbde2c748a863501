`timescale 1ns / 1ps

module gme_tile_lanes_tb #(
  parameter int LANES = 6
);

  localparam int MF_STEPS = (64 + LANES - 1) / LANES;
  localparam int GRAM_STEPS = 72;
  localparam int SUM_DELAY = 5;
  localparam int FAILURE_LIMIT = 5;
  localparam int WATCHDOG_CYCLES = 60000;

  // tile ports
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         feed_valid = 1'b0;
  logic         feed_gram = 1'b0;
  logic         feed_bank = 1'b0;
  logic [7:0]   feed_mask = '0;
  logic [127:0] feed_data = '0;
  logic         rf_we = 1'b0;
  logic         rf_bank = 1'b0;
  logic [3:0]   rf_addr = '0;
  logic [63:0]  rf_wdata = '0;
  logic         chain_in_valid = 1'b0;
  logic [15:0]  chain_in_tag = '0;
  logic [47:0]  chain_in_data = '0;
  logic         chain_out_valid;
  logic [15:0]  chain_out_tag;
  logic [47:0]  chain_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  gme_tile #(
    .LANES(LANES)
  ) dut (.*);

  // run settings
  string test_name = "";
  real   period_ns = 1.0;
  int    seed = 1;
  int    failures = 0;
  int    operand_kind = 0;
  logic  wide_tokens = 1'b0;
  logic [63:0] last_written [2][16];

  // model of the register file, with the two writes still in flight
  logic [63:0] estimates [2][16];
  logic        pending_we [2];
  logic        pending_bank [2];
  logic [3:0]  pending_address [2];
  logic [63:0] pending_data [2];

  // jobs and the steps and sums they have scheduled, by edge
  logic         job_gram [int];
  logic         job_bank [int];
  logic [7:0]   job_mask [int];
  logic [127:0] job_samples [int];
  int           job_start [int];
  int           job_real [int];
  int           job_imag [int];
  int           step_job [int];
  int           step_index [int];
  logic [47:0]  sum_value [int];
  int           sum_start [int];
  int           jobs_seen = 0;

  // pin register and chain token of the previous edge
  int          edge_count = 0;
  logic        pin_low = 1'b1;
  int          last_reset = -1000;
  int          busy_until = 0;
  logic        token_valid = 1'b0;
  logic [15:0] token_tag = '0;
  logic [47:0] token_data = '0;
  logic        checking = 1'b0;
  logic        expected_valid = 1'b0;
  logic [15:0] expected_tag = '0;
  logic [47:0] expected_data = '0;

  // counts
  int slots_ignored = 0;
  int writes_taken = 0;
  int writes_dropped = 0;
  int sums_added = 0;
  int sums_dropped = 0;
  int tokens_checked = 0;
  int resets = 0;

  // Gram entries row by row: (0,0) .. (0,7), (1,1) .. (7,7)
  function automatic int gram_row(input int entry);
    int row = 0;
    int left = entry;
    while (left >= 8 - row) begin
      left -= 8 - row;
      row++;
    end
    return row;
  endfunction

  function automatic int gram_column(input int entry);
    int row = gram_row(entry);
    return entry - (row * (17 - row)) / 2 + row;
  endfunction

  function automatic int gram_entry(input int row, input int column);
    return (row * (17 - row)) / 2 + column - row;
  endfunction

  // product q = 8 o + a is output o at antenna a; the step's range of products
  function automatic int step_first(input logic gram, input int step);
    return gram ? 8 * (step / 2) + (step % 2) * LANES : LANES * step;
  endfunction

  function automatic int step_last(input logic gram, input int step);
    if (gram) return step % 2 == 0 ? 8 * (step / 2) + LANES - 1 : 8 * (step / 2) + 7;
    return LANES * step + LANES - 1 < 64 ? LANES * step + LANES - 1 : 63;
  endfunction

  function automatic int mf_step(input int layer, input int antenna);
    return (8 * layer + antenna) / LANES;
  endfunction

  function automatic int gram_step(input int entry, input int antenna);
    return 2 * entry + (antenna >= LANES ? 1 : 0);
  endfunction

  function automatic logic [15:0] estimate(input logic bank, input int antenna, input int layer);
    logic [63:0] word = estimates[bank][2 * antenna + layer / 4];
    return word[16 * (layer % 4) +: 16];
  endfunction

  function automatic logic [47:0] add_parts(input logic [47:0] token, input logic [47:0] sum);
    return {token[47:24] + sum[47:24], token[23:0] + sum[23:0]};
  endfunction

  function automatic string token_text(input logic valid, input logic [15:0] tag, input logic [47:0] data);
    return $sformatf("valid %0d tag 0x%04h I %0d Q %0d", valid, tag, $signed(data[23:0]), $signed(data[47:24]));
  endfunction

  task automatic report();
    $display("SUMMARY test=%s lanes=%0d edges=%0d jobs=%0d ignored_slots=%0d writes=%0d dropped_writes=%0d sums=%0d dropped_sums=%0d tokens=%0d resets=%0d failures=%0d",
             test_name, LANES, edge_count, jobs_seen, slots_ignored, writes_taken, writes_dropped, sums_added,
             sums_dropped, tokens_checked, resets, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: edge %0d: %s", test_name, edge_count, message);
    if (failures >= FAILURE_LIMIT) report();
  endtask

  // one lane product of output o at antenna a, added to the job's running sum
  task automatic take_product(input int job, input int out, input int antenna);
    logic [15:0] a;
    logic [15:0] b;
    int layer_a;
    if (job_mask[job][antenna]) return;
    layer_a = job_gram[job] ? gram_row(out) : out;
    a = estimate(job_bank[job], antenna, layer_a);
    b = job_gram[job] ? estimate(job_bank[job], antenna, gram_column(out)) : job_samples[job][16 * antenna +: 16];
    job_real[job] += $signed(a[7:0]) * $signed(b[7:0]) + $signed(a[15:8]) * $signed(b[15:8]);
    job_imag[job] += $signed(a[7:0]) * $signed(b[15:8]) - $signed(a[15:8]) * $signed(b[7:0]);
  endtask

  // the tile's ports, edge by edge
  always @(posedge core_clk) begin : model
    int job;
    int step;
    int out;
    int antenna;
    logic [31:0] sum_real;
    logic [31:0] sum_imag;
    edge_count++;

    // chain output after this edge
    expected_valid = pin_low ? 1'b0 : token_valid;
    expected_tag = token_tag;
    expected_data = token_data;
    if (sum_value.exists(edge_count)) begin
      if (sum_start[edge_count] > last_reset) begin
        expected_data = add_parts(token_data, sum_value[edge_count]);
        sums_added++;
      end else begin
        sums_dropped++;
      end
      sum_value.delete(edge_count);
      sum_start.delete(edge_count);
    end
    checking = edge_count >= 3;

    // reset held in the pin register
    if (pin_low) begin
      last_reset = edge_count;
      busy_until = 0;
      step_job.delete();
      step_index.delete();
    end

    // a write lands two edges after it is sampled, ahead of that edge's read
    if (pending_we[1]) estimates[pending_bank[1]][pending_address[1]] = pending_data[1];

    // the step read at this edge
    if (step_job.exists(edge_count)) begin
      job = step_job[edge_count];
      step = step_index[edge_count];
      for (int product = step_first(job_gram[job], step); product <= step_last(job_gram[job], step); product++) begin
        out = product / 8;
        antenna = product % 8;
        if (antenna == 0) begin
          job_real[job] = 0;
          job_imag[job] = 0;
        end
        take_product(job, out, antenna);
        if (antenna == 7) begin
          sum_real = job_real[job];
          sum_imag = job_imag[job];
          sum_value[edge_count + SUM_DELAY] = {sum_imag[23:0], sum_real[23:0]};
          sum_start[edge_count + SUM_DELAY] = job_start[job];
        end
      end
      step_job.delete(edge_count);
      step_index.delete(edge_count);
    end

    // slot sampled at this edge; one sampled as rst_n falls is cleared at the next edge
    if (feed_valid) begin
      if (pin_low || !rst_n) begin
        slots_ignored++;
      end else begin
        if (edge_count < busy_until) fail($sformatf("protocol: slot %0d edges before the job ends", busy_until - edge_count));
        job = jobs_seen;
        job_gram[job] = feed_gram;
        job_bank[job] = feed_bank;
        job_mask[job] = feed_mask;
        job_samples[job] = feed_data;
        job_start[job] = edge_count;
        job_real[job] = 0;
        job_imag[job] = 0;
        for (int index = 0; index < (feed_gram ? GRAM_STEPS : MF_STEPS); index++) begin
          step_job[edge_count + 2 + index] = job;
          step_index[edge_count + 2 + index] = index;
        end
        busy_until = edge_count + (feed_gram ? GRAM_STEPS : MF_STEPS);
        jobs_seen++;
      end
    end

    // write and token sampled at this edge, dropped while the pin register is low
    pending_we[1] = pending_we[0];
    pending_bank[1] = pending_bank[0];
    pending_address[1] = pending_address[0];
    pending_data[1] = pending_data[0];
    pending_we[0] = rf_we && !pin_low;
    pending_bank[0] = rf_bank;
    pending_address[0] = rf_addr;
    pending_data[0] = rf_wdata;
    if (rf_we && pin_low) writes_dropped++;
    else if (rf_we) writes_taken++;
    token_valid = chain_in_valid && !pin_low;
    token_tag = chain_in_tag;
    token_data = chain_in_data;
    pin_low = !rst_n;
  end

  // tile against model, between edges
  always @(negedge core_clk) begin : compare
    if (checking) begin
      if (chain_out_valid !== expected_valid || chain_out_tag !== expected_tag || chain_out_data !== expected_data) begin
        fail($sformatf("chain_out %s, expected %s", token_text(chain_out_valid, chain_out_tag, chain_out_data),
                       token_text(expected_valid, expected_tag, expected_data)));
      end
      if (scan_out !== 4'd0) fail($sformatf("scan_out %b, expected 0", scan_out));
      if (expected_valid) tokens_checked++;
    end
  end

  // operand values
  function automatic logic [7:0] operand_part();
    case (operand_kind)
      1: return 8'h80;
      2: return 8'h7f;
      3: return $urandom_range(1) ? 8'h7f : 8'h80;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] operand();
    return {operand_part(), operand_part()};
  endfunction

  function automatic logic [63:0] estimate_word();
    return {operand(), operand(), operand(), operand()};
  endfunction

  function automatic logic [127:0] sample_beat();
    logic [127:0] beat;
    for (int antenna = 0; antenna < 8; antenna++) beat[16 * antenna +: 16] = operand();
    return beat;
  endfunction

  function automatic logic [7:0] antenna_mask();
    int pick = $urandom_range(7);
    if (pick < 2) return 8'h00;
    if (pick == 2) return 8'hff;
    return 8'($urandom & $urandom);
  endfunction

  // a word that differs from the old one in every 16-bit part
  function automatic logic [63:0] new_word(input logic [63:0] old);
    logic [63:0] word;
    for (int part = 0; part < 4; part++) begin
      do word[16 * part +: 16] = 16'($urandom); while (word[16 * part +: 16] == old[16 * part +: 16]);
    end
    return word;
  endfunction

  function automatic logic [23:0] token_part();
    int pick = $urandom_range(5);
    if (pick == 0) return 24'h7fffff;
    if (pick == 1) return 24'h800000;
    if (pick == 2) return 24'hffffff;
    return 24'($urandom);
  endfunction

  // stimulus of one cycle, set after the falling edge
  task automatic cycle();
    @(negedge core_clk);
    feed_valid = 1'b0;
    {feed_gram, feed_bank, feed_mask} = 10'($urandom);
    feed_data = {$urandom, $urandom, $urandom, $urandom};
    rf_we = 1'b0;
    {rf_bank, rf_addr} = 5'($urandom);
    rf_wdata = {$urandom, $urandom};
    chain_in_valid = $urandom_range(4) != 0;
    chain_in_tag = 16'($urandom);
    chain_in_data = wide_tokens ? {token_part(), token_part()} : 48'({$urandom, $urandom});
  endtask

  task automatic cycles(input int count);
    repeat (count) cycle();
  endtask

  task automatic start_job(input logic gram, input logic bank, input logic [7:0] mask);
    feed_valid = 1'b1;
    feed_gram = gram;
    feed_bank = bank;
    feed_mask = mask;
    feed_data = sample_beat();
  endtask

  task automatic write_word(input logic bank, input int address, input logic [63:0] word);
    rf_we = 1'b1;
    rf_bank = bank;
    rf_addr = 4'(address);
    rf_wdata = word;
    last_written[bank][address] = word;
  endtask

  task automatic load_estimates();
    for (int word = 0; word < 32; word++) begin
      write_word(1'(word / 16), word % 16, estimate_word());
      cycle();
    end
    cycles(2);
  endtask

  // back-to-back jobs of one kind (0 MF, 1 Gram) or either (2), with gaps and writes
  task automatic job_stream(input int count, input int kind, input int gap_percent, input int write_percent);
    int wait_cycles = 0;
    logic gram;
    for (int job = 0; job < count; ) begin
      if (wait_cycles == 0) begin
        gram = kind == 2 ? 1'($urandom) : 1'(kind);
        start_job(gram, 1'($urandom), antenna_mask());
        wait_cycles = gram ? GRAM_STEPS : MF_STEPS;
        if ($urandom_range(99) < gap_percent) wait_cycles += $urandom_range(1, 12);
        job++;
      end
      if ($urandom_range(99) < write_percent) write_word(1'($urandom), $urandom_range(15), estimate_word());
      cycle();
      wait_cycles--;
    end
    cycles(wait_cycles + GRAM_STEPS + 12);
  endtask

  // A write sampled at edge n+k of a job is seen by reads from edge n+k+2, so
  // a write at k = step lands just before the step's read and one at
  // k = step+1 just after it.
  task automatic mf_write_race(input logic bank, input int address, input int layer, input int late);
    int antenna = address / 2;
    for (int offset = 0; offset < MF_STEPS + 2; offset++) begin
      if (offset == 0) start_job(1'b0, bank, antenna_mask() & ~(8'h01 << antenna));
      if (offset == mf_step(layer, antenna) + late) write_word(bank, address, new_word(last_written[bank][address]));
      cycle();
    end
  endtask

  task automatic gram_write_race(input logic bank, input int address, input int layer, input int late);
    int antenna = address / 2;
    int other = $urandom_range(7);
    int entry = layer <= other ? gram_entry(layer, other) : gram_entry(other, layer);
    for (int offset = 0; offset < GRAM_STEPS + 2; offset++) begin
      if (offset == 0) start_job(1'b1, bank, antenna_mask() & ~(8'h01 << antenna));
      if (offset == gram_step(entry, antenna) + late) write_word(bank, address, new_word(last_written[bank][address]));
      cycle();
    end
  endtask

  // a reset some cycles into a job, with slots, writes and tokens while it is held
  task automatic reset_in_job(input int delay, input int held);
    start_job(1'($urandom), 1'($urandom), antenna_mask());
    repeat (delay) begin
      if ($urandom_range(3) == 0) write_word(1'($urandom), $urandom_range(15), estimate_word());
      cycle();
    end
    rst_n = 1'b0;
    resets++;
    repeat (held) begin
      if ($urandom_range(1)) start_job(1'($urandom), 1'($urandom), antenna_mask());
      if ($urandom_range(1)) write_word(1'($urandom), $urandom_range(15), estimate_word());
      cycle();
    end
    rst_n = 1'b1;
    if ($urandom_range(1)) start_job(1'($urandom), 1'($urandom), antenna_mask());
    if ($urandom_range(1)) write_word(1'($urandom), $urandom_range(15), estimate_word());
    cycle();
    job_stream($urandom_range(1, 3), 2, 0, 20);
  endtask

  initial begin : run
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 16; address++) begin
        estimates[bank][address] = '0;
        last_written[bank][address] = '0;
      end
      pending_we[bank] = 1'b0;
      pending_bank[bank] = 1'b0;
      pending_address[bank] = '0;
      pending_data[bank] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME plusarg");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      $display("BENCH FAIL %s: period_ns is not positive", test_name);
      $finish;
    end
    void'($urandom(seed));
    $display("BENCH %s: %0d lanes, period %0d ps, seed %0d", test_name, LANES, $rtoi(period_ns * 1000.0 + 0.5), seed);
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(period_ns * WATCHDOG_CYCLES);
        fail($sformatf("watchdog: no end within %0d cycles", WATCHDOG_CYCLES));
        report();
      end
    join_none

    // power-on reset, then every word of both banks
    cycles(4);
    rst_n = 1'b1;
    cycle();
    load_estimates();

    case (test_name)
      "mf": job_stream(400, 0, 0, 30);
      "gram": job_stream(90, 1, 0, 30);
      "mixed": job_stream(300, 2, 25, 40);
      "regfile": begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int address = 0; address < 16; address++) begin
            for (int layer = 4 * (address % 2); layer < 4 * (address % 2) + 4; layer++) begin
              mf_write_race(1'(bank), address, layer, 0);
              mf_write_race(1'(bank), address, layer, 1);
              gram_write_race(1'(bank), address, layer, 0);
              gram_write_race(1'(bank), address, layer, 1);
            end
          end
        end
        cycles(GRAM_STEPS + 12);
      end
      "reset": begin
        repeat (40) reset_in_job($urandom_range(0, GRAM_STEPS + 8), $urandom_range(1, 6));
        for (int delay = 0; delay < 3; delay++) reset_in_job(delay, 1);
      end
      "extremes": begin
        wide_tokens = 1'b1;
        for (int kind = 1; kind <= 3; kind++) begin
          operand_kind = kind;
          load_estimates();
          job_stream(40, 2, 0, 0);
        end
        job_stream(60, 2, 10, 30);
      end
      default: begin
        $display("BENCH FAIL %s: unknown test", test_name);
        $finish;
      end
    endcase

    if (jobs_seen == 0 || sums_added == 0 || tokens_checked == 0) fail("no job output was checked");
    report();
  end

endmodule
