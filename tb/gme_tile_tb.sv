`timescale 1ns / 1ps

module gme_tile_tb;

  localparam int RING = 64;
  localparam int JOBS = 8;
  localparam int MF_STEPS = 8;
  localparam int GRAM_STEPS = 36;
  localparam int FAIL_LIMIT = 5;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int POWER_ON_LOW = 4;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic feed_valid = 1'b0;
  logic feed_gram = 1'b0;
  logic feed_bank = 1'b0;
  logic [7:0] feed_mask = '0;
  logic [127:0] feed_data = '0;
  logic rf_we = 1'b0;
  logic rf_bank = 1'b0;
  logic [3:0] rf_addr = '0;
  logic [63:0] rf_wdata = '0;
  logic chain_in_valid = 1'b0;
  logic [15:0] chain_in_tag = '0;
  logic [47:0] chain_in_data = '0;
  logic chain_out_valid;
  logic [15:0] chain_out_tag;
  logic [47:0] chain_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  gme_tile dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_gram(feed_gram),
    .feed_bank(feed_bank),
    .feed_mask(feed_mask),
    .feed_data(feed_data),
    .rf_we(rf_we),
    .rf_bank(rf_bank),
    .rf_addr(rf_addr),
    .rf_wdata(rf_wdata),
    .chain_in_valid(chain_in_valid),
    .chain_in_tag(chain_in_tag),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_tag(chain_out_tag),
    .chain_out_data(chain_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  real period_ns = 1.0;
  int seed = 1;
  int failures = 0;
  int extreme_mode = 0;
  logic token_extremes = 1'b0;
  logic [63:0] written [2][16];

  // reference model state
  int edge_count = 0;
  logic [63:0] model_rf [2][16];
  logic write_new_valid = 1'b0;
  logic write_new_bank = 1'b0;
  logic [3:0] write_new_address = '0;
  logic [63:0] write_new_data = '0;
  logic write_old_valid = 1'b0;
  logic write_old_bank = 1'b0;
  logic [3:0] write_old_address = '0;
  logic [63:0] write_old_data = '0;
  logic read_due [RING];
  int read_job [RING];
  int read_step [RING];
  logic job_gram [JOBS];
  logic job_bank [JOBS];
  logic [7:0] job_mask [JOBS];
  logic [127:0] job_samples [JOBS];
  int job_start [JOBS];
  int job_next = 0;
  logic add_due [RING];
  logic [47:0] add_value [RING];
  int add_start [RING];
  logic reset_seen = 1'b0;
  logic token_valid_seen = 1'b0;
  logic [15:0] token_tag_seen = '0;
  logic [47:0] token_data_seen = '0;
  int last_reset_edge = -1000;
  int busy_until = 0;
  logic expect_ready = 1'b0;
  logic expect_valid = 1'b0;
  logic [15:0] expect_tag = '0;
  logic [47:0] expect_data = '0;

  // counts
  int jobs_taken = 0;
  int slots_ignored = 0;
  int writes_taken = 0;
  int sums_added = 0;
  int sums_dropped = 0;
  int valid_tokens_checked = 0;
  int resets = 0;

  // gram entries, row by row
  function automatic int entry_row(input int entry);
    int remaining;
    remaining = entry;
    for (int row = 0; row < 8; row++) begin
      if (remaining < 8 - row) return row;
      remaining = remaining - (8 - row);
    end
    return 7;
  endfunction

  function automatic int entry_column(input int entry);
    int remaining;
    remaining = entry;
    for (int row = 0; row < 8; row++) begin
      if (remaining < 8 - row) return row + remaining;
      remaining = remaining - (8 - row);
    end
    return 7;
  endfunction

  function automatic int entry_index(input int row, input int column);
    int index;
    index = 0;
    for (int above = 0; above < row; above++) index = index + 8 - above;
    return index + column - row;
  endfunction

  // reference arithmetic
  function automatic logic [15:0] model_estimate(input logic bank, input int antenna, input int layer);
    logic [63:0] word;
    word = model_rf[bank][2 * antenna + layer / 4];
    return word[16 * (layer % 4) +: 16];
  endfunction

  function automatic logic [47:0] contribution(input logic gram, input logic bank, input logic [7:0] mask,
                                                input logic [127:0] samples, input int step);
    int layer_a;
    int layer_b;
    int sum_real;
    int sum_imag;
    logic [15:0] a;
    logic [15:0] b;
    int a_real;
    int a_imag;
    int b_real;
    int b_imag;
    logic [31:0] packed_real;
    logic [31:0] packed_imag;
    layer_a = gram ? entry_row(step) : step;
    layer_b = entry_column(step);
    sum_real = 0;
    sum_imag = 0;
    for (int antenna = 0; antenna < 8; antenna++) begin
      if (!mask[antenna]) begin
        a = model_estimate(bank, antenna, layer_a);
        b = gram ? model_estimate(bank, antenna, layer_b) : samples[16 * antenna +: 16];
        a_real = int'($signed(a[7:0]));
        a_imag = int'($signed(a[15:8]));
        b_real = int'($signed(b[7:0]));
        b_imag = int'($signed(b[15:8]));
        sum_real = sum_real + a_real * b_real + a_imag * b_imag;
        sum_imag = sum_imag + a_real * b_imag - a_imag * b_real;
      end
    end
    packed_real = sum_real;
    packed_imag = sum_imag;
    return {packed_imag[23:0], packed_real[23:0]};
  endfunction

  function automatic logic [47:0] chain_sum(input logic [47:0] token, input logic [47:0] addend);
    logic [23:0] sum_real;
    logic [23:0] sum_imag;
    sum_real = token[23:0] + addend[23:0];
    sum_imag = token[47:24] + addend[47:24];
    return {sum_imag, sum_real};
  endfunction

  function automatic string show(input logic valid, input logic [15:0] tag, input logic [47:0] data);
    return $sformatf("valid %0d tag 0x%04h I %0d Q %0d", valid, tag, $signed(data[23:0]), $signed(data[47:24]));
  endfunction

  // verdict
  task automatic finish_run();
    $display("SUMMARY test=%s edges=%0d jobs=%0d ignored_slots=%0d writes=%0d sums=%0d dropped=%0d valid_tokens=%0d resets=%0d failures=%0d",
             test_name, edge_count, jobs_taken, slots_ignored, writes_taken, sums_added, sums_dropped,
             valid_tokens_checked, resets, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: edge %0d: %s", test_name, edge_count, message);
    if (failures >= FAIL_LIMIT) finish_run();
  endtask

  // reference model, one step per rising edge
  always @(posedge core_clk) begin : model
    int slot;
    int job;
    int step_count;
    edge_count = edge_count + 1;

    // chain output after this edge, without the sums of a job that a reset cut short
    slot = edge_count % RING;
    expect_valid = reset_seen ? 1'b0 : token_valid_seen;
    expect_tag = token_tag_seen;
    expect_data = token_data_seen;
    if (add_due[slot]) begin
      if (add_start[slot] > last_reset_edge) begin
        expect_data = chain_sum(token_data_seen, add_value[slot]);
        sums_added++;
      end else begin
        sums_dropped++;
      end
      add_due[slot] = 1'b0;
    end

    // outputs are judged from the first edge after the power-on reset has cleared the valid bits
    expect_ready = edge_count >= 3;

    // reset acting at this edge
    if (reset_seen) begin
      last_reset_edge = edge_count;
      busy_until = 0;
      for (int index = 0; index < RING; index++) read_due[index] = 1'b0;
    end

    // write sampled two edges ago
    if (write_old_valid) model_rf[write_old_bank][write_old_address] = write_old_data;

    // read for the job step at this edge
    if (read_due[slot]) begin
      job = read_job[slot];
      add_due[(edge_count + 4) % RING] = 1'b1;
      add_value[(edge_count + 4) % RING] = contribution(job_gram[job], job_bank[job], job_mask[job], job_samples[job],
                                                        read_step[slot]);
      add_start[(edge_count + 4) % RING] = job_start[job];
      read_due[slot] = 1'b0;
    end

    // slot sampled at this edge
    if (feed_valid) begin
      if (reset_seen || !rst_n) begin
        slots_ignored++;
      end else begin
        if (edge_count < busy_until) begin
          fail($sformatf("protocol: slot sampled %0d edges before the running job ends", busy_until - edge_count));
        end
        step_count = feed_gram ? GRAM_STEPS : MF_STEPS;
        busy_until = edge_count + step_count;
        job_gram[job_next] = feed_gram;
        job_bank[job_next] = feed_bank;
        job_mask[job_next] = feed_mask;
        job_samples[job_next] = feed_data;
        job_start[job_next] = edge_count;
        for (int step = 0; step < step_count; step++) begin
          read_due[(edge_count + 2 + step) % RING] = 1'b1;
          read_job[(edge_count + 2 + step) % RING] = job_next;
          read_step[(edge_count + 2 + step) % RING] = step;
        end
        job_next = (job_next + 1) % JOBS;
        jobs_taken++;
      end
    end

    // write and token sampled at this edge
    write_old_valid = write_new_valid;
    write_old_bank = write_new_bank;
    write_old_address = write_new_address;
    write_old_data = write_new_data;
    write_new_valid = rf_we;
    write_new_bank = rf_bank;
    write_new_address = rf_addr;
    write_new_data = rf_wdata;
    if (rf_we) writes_taken++;

    // the chain_in valid bit is held clear while the reset acts, so a token at the releasing edge is lost
    token_valid_seen = chain_in_valid && !reset_seen;
    token_tag_seen = chain_in_tag;
    token_data_seen = chain_in_data;
    reset_seen = !rst_n;
  end

  // compare the tile with the model between edges
  always @(negedge core_clk) begin : compare
    if (expect_ready) begin
      if (chain_out_valid !== expect_valid || chain_out_tag !== expect_tag || chain_out_data !== expect_data) begin
        fail($sformatf("chain_out %s, expected %s", show(chain_out_valid, chain_out_tag, chain_out_data),
                       show(expect_valid, expect_tag, expect_data)));
      end
      if (expect_valid) valid_tokens_checked++;
    end
  end

  // stimulus values
  function automatic logic [7:0] random_part();
    case (extreme_mode)
      1: return 8'h80;
      2: return 8'h7f;
      3: return $urandom_range(1) == 0 ? 8'h80 : 8'h7f;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] random_value();
    return {random_part(), random_part()};
  endfunction

  function automatic logic [15:0] random_nonzero();
    logic [15:0] value;
    value = random_value();
    while (value == '0) value = random_value();
    return value;
  endfunction

  function automatic logic [63:0] random_word();
    return {random_value(), random_value(), random_value(), random_value()};
  endfunction

  function automatic logic [127:0] random_samples();
    logic [127:0] samples;
    for (int antenna = 0; antenna < 8; antenna++) samples[16 * antenna +: 16] = random_nonzero();
    return samples;
  endfunction

  // every lane of the word changes, so any read of it sees the difference
  function automatic logic [63:0] changed_word(input logic [63:0] word);
    logic [63:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] flip;
      flip = 16'($urandom);
      while (flip == '0) flip = 16'($urandom);
      result[16 * lane +: 16] = word[16 * lane +: 16] ^ flip;
    end
    return result;
  endfunction

  function automatic logic [7:0] random_mask();
    case ($urandom_range(9))
      0: return 8'h00;
      1: return 8'hff;
      2: return 8'h00;
      default: return 8'($urandom & $urandom);
    endcase
  endfunction

  function automatic logic [23:0] token_part();
    case ($urandom_range(7))
      0: return 24'h7fffff;
      1: return 24'h800000;
      2: return 24'hffffff;
      3: return 24'h000000;
      4: return 24'h7fffff - 24'($urandom_range(300000));
      5: return 24'h800000 + 24'($urandom_range(300000));
      default: return 24'($urandom);
    endcase
  endfunction

  // one cycle of stimulus
  task automatic drive_token();
    chain_in_valid = $urandom_range(3) != 0;
    chain_in_tag = 16'($urandom);
    if (token_extremes) begin
      chain_in_data = {token_part(), token_part()};
    end else begin
      chain_in_data = 48'({$urandom, $urandom});
    end
  endtask

  task automatic step();
    @(negedge core_clk);
    feed_valid = 1'b0;
    feed_gram = 1'($urandom);
    feed_bank = 1'($urandom);
    feed_mask = 8'($urandom);
    feed_data = {$urandom, $urandom, $urandom, $urandom};
    rf_we = 1'b0;
    rf_bank = 1'($urandom);
    rf_addr = 4'($urandom);
    rf_wdata = {$urandom, $urandom};
    drive_token();
  endtask

  task automatic steps(input int count);
    for (int index = 0; index < count; index++) step();
  endtask

  task automatic send_job(input logic gram, input logic bank, input logic [7:0] mask, input logic [127:0] samples);
    feed_valid = 1'b1;
    feed_gram = gram;
    feed_bank = bank;
    feed_mask = mask;
    feed_data = samples;
  endtask

  task automatic send_write(input logic bank, input logic [3:0] address, input logic [63:0] data);
    rf_we = 1'b1;
    rf_bank = bank;
    rf_addr = address;
    rf_wdata = data;
    written[bank][address] = data;
  endtask

  task automatic fill_register_file();
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 16; address++) begin
        send_write(1'(bank), 4'(address), random_word());
        step();
      end
    end
    steps(2);
  endtask

  task automatic drain();
    steps(GRAM_STEPS + 12);
  endtask

  // jobs at the minimum spacing, with optional gaps and register-file writes
  task automatic run_jobs(input int count, input int kind, input int gap_percent, input int write_percent);
    int wait_cycles;
    int issued;
    logic gram;
    wait_cycles = 0;
    issued = 0;
    while (issued < count) begin
      if (wait_cycles == 0) begin
        gram = kind == 2 ? 1'($urandom) : 1'(kind);
        send_job(gram, 1'($urandom), random_mask(), random_samples());
        wait_cycles = gram ? GRAM_STEPS : MF_STEPS;
        if ($urandom_range(99) < gap_percent) wait_cycles = wait_cycles + $urandom_range(1, 12);
        issued++;
      end
      if ($urandom_range(99) < write_percent) send_write(1'($urandom), 4'($urandom), random_word());
      step();
      wait_cycles--;
    end
    drain();
  endtask

  // word written at edge n+offset of an MF job on its own bank
  task automatic mf_write_case(input logic bank, input int address, input int offset);
    int antenna;
    int other;
    antenna = address / 2;
    other = $urandom_range(MF_STEPS - 1);
    for (int edge_offset = 0; edge_offset < MF_STEPS; edge_offset++) begin
      if (edge_offset == 0) begin
        send_job(1'b0, bank, random_mask() & ~(8'h01 << antenna), random_samples());
      end
      if (edge_offset == offset) begin
        send_write(bank, 4'(address), changed_word(written[bank][address]));
      end else if (edge_offset == other) begin
        send_write(!bank, 4'(address), changed_word(written[!bank][address]));
      end
      step();
    end
  endtask

  task automatic gram_write_case(input logic bank, input int address, input int offset_extra);
    int half;
    int column;
    int row;
    int entry;
    half = address % 2;
    column = 4 * half + $urandom_range(2);
    row = $urandom_range(column);
    entry = entry_index(row, column);
    for (int edge_offset = 0; edge_offset < GRAM_STEPS; edge_offset++) begin
      if (edge_offset == 0) begin
        send_job(1'b1, bank, random_mask() & ~(8'h01 << (address / 2)), random_samples());
      end
      if (edge_offset == entry + offset_extra) begin
        send_write(bank, 4'(address), changed_word(written[bank][address]));
      end
      step();
    end
  endtask

  // reset in mid-job, then a slot at the first edge that may take one
  task automatic reset_case(input int delay, input int low_cycles);
    logic gram;
    gram = 1'($urandom);
    send_job(gram, 1'($urandom), random_mask(), random_samples());
    for (int index = 0; index < delay; index++) begin
      if (index < delay - 1 && $urandom_range(3) == 0) send_write(1'($urandom), 4'($urandom), random_word());
      step();
    end
    rst_n = 1'b0;
    resets++;
    for (int index = 0; index < low_cycles; index++) begin
      if ($urandom_range(1) == 0) send_job(1'($urandom), 1'($urandom), random_mask(), random_samples());
      step();
    end

    rst_n = 1'b1;
    if ($urandom_range(1) == 0) send_job(1'($urandom), 1'($urandom), random_mask(), random_samples());
    step();
    run_jobs($urandom_range(1, 3), 2, 0, 20);
  endtask

  // setup and clock
  initial begin : run
    for (int index = 0; index < RING; index++) begin
      read_due[index] = 1'b0;
      read_job[index] = 0;
      read_step[index] = 0;
      add_due[index] = 1'b0;
      add_value[index] = '0;
      add_start[index] = 0;
    end
    for (int index = 0; index < JOBS; index++) begin
      job_gram[index] = 1'b0;
      job_bank[index] = 1'b0;
      job_mask[index] = '0;
      job_samples[index] = '0;
      job_start[index] = 0;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 16; address++) begin
        model_rf[bank][address] = '0;
        written[bank][address] = '0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME plusarg");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns plusarg, the clock runs at 1.0 ns");
    end
    if (period_ns <= 0.0) begin
      $display("BENCH FAIL %s: period_ns is not positive", test_name);
      $finish;
    end
    void'($urandom(seed));
    $display("BENCH %s: period %0d ps, seed %0d", test_name, $rtoi(period_ns * 1000.0 + 0.5), seed);
    drive_token();
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(period_ns * WATCHDOG_CYCLES);
        fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    // power-on reset
    steps(POWER_ON_LOW);
    rst_n = 1'b1;
    step();
    fill_register_file();

    case (test_name)
      "mf": begin
        run_jobs(400, 0, 0, 30);
      end
      "gram": begin
        run_jobs(90, 1, 0, 30);
      end
      "mixed": begin
        run_jobs(300, 2, 25, 40);
      end
      "regfile": begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int address = 0; address < 16; address++) begin
            for (int layer = 0; layer < 3; layer++) begin
              mf_write_case(1'(bank), address, 4 * (address % 2) + layer + 1);
              mf_write_case(1'(bank), address, 4 * (address % 2) + layer);
            end
            gram_write_case(1'(bank), address, 1);
            gram_write_case(1'(bank), address, 0);
          end
        end
        drain();
      end
      "reset": begin
        for (int index = 0; index < 40; index++) begin
          reset_case($urandom_range(0, 44), $urandom_range(1, 6));
        end
        reset_case(0, 1);
        reset_case(1, 1);
        reset_case(2, 1);
      end
      "extremes": begin
        token_extremes = 1'b1;
        for (int mode = 1; mode <= 3; mode++) begin
          extreme_mode = mode;
          fill_register_file();
          run_jobs(40, 2, 0, 0);
        end
        extreme_mode = 3;
        run_jobs(60, 2, 10, 30);
      end
      default: begin
        $display("BENCH FAIL %s: unknown test", test_name);
        $finish;
      end
    endcase

    if (jobs_taken == 0 || sums_added == 0 || valid_tokens_checked == 0) begin
      fail("the run checked no job output");
    end
    finish_run();
  end

endmodule
