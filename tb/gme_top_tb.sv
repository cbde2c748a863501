`timescale 1ns / 1ps

module gme_top_tb;

  localparam int SAMPLE_DEPTH = 16384;
  localparam int EST_DEPTH = 131072;
  localparam int MF_DEPTH = 16384;
  localparam int GRAM_DEPTH = 16384;
  localparam int WAIT_DEPTH = 512;
  localparam int CONTROL_DEPTH = 2048;
  localparam int HEADER_WORDS = 19;
  localparam int RESET_WORDS = 12;
  localparam int BLOCK_WORDS = 5;
  localparam int BLOCK_LIMIT = 16;
  localparam int RACE_LIMIT = 256;
  localparam int ORDERS = 3;
  localparam int FAIL_LIMIT = 10;
  localparam int IDLE_LIMIT = 20000;
  localparam int QUIET_CYCLES = 300;
  localparam int STREAM_EDGES = 32;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_ARMED = 1;
  localparam int PHASE_LOW = 2;
  localparam int PHASE_RELEASED = 3;

  localparam int MODE_TEST = 0;
  localparam int MODE_IDLE = 1;
  localparam int MODE_STREAMING = 2;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_sample_tdata = '0;
  logic [7:0] s_sample_tuser = '0;
  logic s_sample_tlast = 1'b0;
  logic s_sample_tvalid = 1'b0;
  logic s_sample_tready;
  logic [63:0] s_est_tdata = '0;
  logic [7:0] s_est_tuser = '0;
  logic s_est_tlast = 1'b0;
  logic s_est_tvalid = 1'b0;
  logic s_est_tready;
  logic [63:0] m_mf_tdata;
  logic m_mf_tuser;
  logic m_mf_tlast;
  logic m_mf_tvalid;
  logic m_mf_tready = 1'b0;
  logic [63:0] m_gram_tdata;
  logic m_gram_tlast;
  logic m_gram_tvalid;
  logic m_gram_tready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gme_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .s_sample_tdata(s_sample_tdata),
    .s_sample_tuser(s_sample_tuser),
    .s_sample_tlast(s_sample_tlast),
    .s_sample_tvalid(s_sample_tvalid),
    .s_sample_tready(s_sample_tready),
    .s_est_tdata(s_est_tdata),
    .s_est_tuser(s_est_tuser),
    .s_est_tlast(s_est_tlast),
    .s_est_tvalid(s_est_tvalid),
    .s_est_tready(s_est_tready),
    .m_mf_tdata(m_mf_tdata),
    .m_mf_tuser(m_mf_tuser),
    .m_mf_tlast(m_mf_tlast),
    .m_mf_tvalid(m_mf_tvalid),
    .m_mf_tready(m_mf_tready),
    .m_gram_tdata(m_gram_tdata),
    .m_gram_tlast(m_gram_tlast),
    .m_gram_tvalid(m_gram_tvalid),
    .m_gram_tready(m_gram_tready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [147:0] sample_beats [SAMPLE_DEPTH];
  logic [83:0] est_beats [EST_DEPTH];
  logic [75:0] mf_expected [MF_DEPTH];
  logic [71:0] gram_expected [GRAM_DEPTH];
  logic [95:0] sample_waits [WAIT_DEPTH];
  logic [95:0] est_waits [WAIT_DEPTH];
  logic [31:0] control [CONTROL_DEPTH];

  string test_name = "";
  real period_ns = 1.0;
  int sample_count = 0;
  int est_count = 0;
  int mf_count = 0;
  int gram_count = 0;
  int reset_count = 0;
  int error_count = 0;
  int sample_wait_count = 0;
  int est_wait_count = 0;
  int cycle_limit = 0;
  logic [31:0] mf_pattern = '0;
  logic [31:0] gram_pattern = '0;
  logic measure = 1'b0;
  int power_on_low = 8;
  int mf_hold_from = 0;
  int mf_hold_to = 0;
  int alternative_count = 0;
  int repeat_count = 0;
  int block_count = 0;
  int sample_total = 0;
  int est_total = 0;

  // repeated blocks: the first beat number of each input's part, the wait
  // entries of its lines by first-round beat number, and the estimate lines
  // that wait, by place in the round
  int block_start [2][BLOCK_LIMIT];
  int block_waits [2][int];
  int block_waiting [BLOCK_LIMIT][$];

  // run state
  int cycle = 0;
  int failures = 0;
  int last_progress = 0;
  int quiet = 0;

  int sample_index = 0;
  int sample_limit = 0;
  int sample_wait = 0;
  int sample_idle = 0;
  logic sample_valid = 1'b0;
  int est_index = 0;
  int est_limit = 0;
  int est_wait = 0;
  int est_idle = 0;
  int est_copy = 0;
  logic est_valid = 1'b0;
  logic frozen = 1'b1;

  int mf_index = 0;
  int mf_limit = 0;
  int mf_cut_end = 0;
  int gram_index = 0;
  int gram_limit = 0;
  logic mf_held = 1'b0;
  logic [65:0] mf_held_beat = '0;
  logic gram_held = 1'b0;
  logic [64:0] gram_held_beat = '0;

  int phase = PHASE_LOW;
  int reset_number = 0;
  int section = 0;
  int a1 = 1;
  int r1 = 0;
  int release_edge = 0;
  int early = 0;
  logic [31:0] reset_mode = '0;
  int mf_held_until = 0;
  int sample_run = 0;
  int mf_run = 0;
  int low_cycles = 8;
  int delay_left = 0;
  logic force_ready = 1'b0;
  logic power_on = 1'b1;
  int window_sample = 0;
  int window_est = 0;
  int window_mf = 0;
  int window_gram = 0;

  // each output's ready generator keeps its state in one struct that a
  // function returns, because a module variable passed to a task's inout
  // argument is made a temporary of the calling process by Verilator 5.046,
  // which then loses its value from one call to the next
  typedef struct packed {
    logic [31:0] random;
    logic [15:0] stall_left;
    logic ready;
  } readiness_t;

  // orders that each race can still have taken: estimate first, sample
  // first, and both at one edge
  logic [ORDERS-1:0] race_orders [RACE_LIMIT];

  readiness_t mf_readiness = '0;
  readiness_t gram_readiness = '0;
  logic [31:0] junk_random = 32'h3;

  // figures
  int sample_beats_taken = 0;
  int est_beats_taken = 0;
  int mf_beats_checked = 0;
  int responses_checked = 0;
  int gram_beats_checked = 0;
  int beats_lost_after_framing = 0;
  int est_beats_skipped = 0;
  int mf_stalls = 0;
  int gram_stalls = 0;
  int rb_number = 0;
  int rb_beats = 0;
  int measure_start = 0;
  int measure_end = 0;
  int measure_res = 0;
  int measure_rbs = 0;

  // case loading
  // The cases are taken from the tree that holds this file, so that a
  // patched copy of the project reads its own cases and not the checkout's.
  localparam string BENCH_FILE = `__FILE__;
  localparam string BENCH_NAME = "tb/gme_top_tb.sv";

  function automatic string case_path(input string suffix);
    string root;
    root = BENCH_FILE.substr(0, BENCH_FILE.len() - BENCH_NAME.len() - 1);
    return $sformatf("%stests/cases/%s_%s.hex", root, test_name, suffix);
  endfunction

  function automatic bit case_file_exists(input string suffix);
    int handle;
    handle = $fopen(case_path(suffix), "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic abort(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $fatal(1, "BENCH FAIL %s", message);
  endtask

  task automatic load_case();
    string suffixes [7];
    suffixes = '{"control", "samples", "est", "mf", "gram", "sample_waits", "est_waits"};
    foreach (suffixes[index]) begin
      if (!case_file_exists(suffixes[index])) begin
        abort($sformatf("case file %s is missing", case_path(suffixes[index])));
      end
    end
    foreach (control[index]) control[index] = '0;
    $readmemh(case_path("control"), control);
    sample_count = control[0];
    est_count = control[1];
    mf_count = control[2];
    gram_count = control[3];
    reset_count = control[4];
    sample_wait_count = control[5];
    est_wait_count = control[6];
    cycle_limit = control[7];
    mf_pattern = control[8];
    gram_pattern = control[9];
    mf_readiness.random = control[10] | 32'h1;
    gram_readiness.random = (control[10] ^ 32'h5A5A_0F0F) | 32'h1;
    junk_random = (control[10] ^ 32'hC3C3_3C3C) | 32'h1;
    measure = control[11][0];
    power_on_low = control[12];
    error_count = control[13];
    mf_hold_from = control[14];
    mf_hold_to = control[15];
    alternative_count = control[16];
    repeat_count = control[17];
    block_count = control[18];
    if (sample_count == 0 || sample_count > SAMPLE_DEPTH || est_count > EST_DEPTH || mf_count > MF_DEPTH
        || gram_count > GRAM_DEPTH || sample_wait_count > WAIT_DEPTH || est_wait_count > WAIT_DEPTH
        || block_count > BLOCK_LIMIT || block_base(block_count) > CONTROL_DEPTH || power_on_low < 1
        || cycle_limit < 1) begin
      abort($sformatf("control file %s holds sizes that the testbench cannot take", case_path("control")));
    end
    load_blocks();
    if (mf_hold_to > sample_total) begin
      abort($sformatf("control file %s holds m_mf beyond the sample beats", case_path("control")));
    end
    $readmemh(case_path("samples"), sample_beats, 0, sample_count - 1);
    if (est_count > 0) $readmemh(case_path("est"), est_beats, 0, est_count - 1);
    if (mf_count > 0) $readmemh(case_path("mf"), mf_expected, 0, mf_count - 1);
    if (gram_count > 0) $readmemh(case_path("gram"), gram_expected, 0, gram_count - 1);
    if (sample_wait_count > 0) $readmemh(case_path("sample_waits"), sample_waits, 0, sample_wait_count - 1);
    if (est_wait_count > 0) $readmemh(case_path("est_waits"), est_waits, 0, est_wait_count - 1);
    for (int entry = 0; entry < sample_wait_count; entry++) note_block_wait(0, int'(sample_waits[entry][95:72]), entry);
    for (int entry = 0; entry < est_wait_count; entry++) note_block_wait(1, int'(est_waits[entry][95:72]), entry);
    foreach (race_orders[race]) race_orders[race] = '1;
    for (int number = 0; number < alternative_count; number++) begin
      if (control[alternative_base(number) + 1][31:4] >= RACE_LIMIT || control[alternative_base(number) + 1][3:0] >= ORDERS) begin
        abort($sformatf("control file %s names a race or an order that the testbench cannot take", case_path("control")));
      end
    end
  endtask

  // control words after the header
  function automatic int reset_base(input int number);
    return HEADER_WORDS + RESET_WORDS * number;
  endfunction

  function automatic int error_base(input int number);
    return reset_base(reset_count) + 4 * number;
  endfunction

  function automatic int alternative_base(input int number);
    return error_base(error_count) + 3 * number;
  endfunction

  function automatic int repeat_base(input int number);
    return alternative_base(alternative_count) + 2 * number;
  endfunction

  function automatic int block_base(input int number);
    return repeat_base(repeat_count) + BLOCK_WORDS * number;
  endfunction

  // kind 0 is the sample input and kind 1 the estimate input
  function automatic int block_first_line(input int kind, input int number);
    return control[block_base(number) + 2 * kind];
  endfunction

  function automatic int block_lines(input int kind, input int number);
    return control[block_base(number) + 2 * kind + 1];
  endfunction

  function automatic int block_rounds(input int number);
    return control[block_base(number) + 4];
  endfunction

  // beat numbers count every round of every block, so a line after a block
  // is offered as a later beat number than its line number
  task automatic load_blocks();
    int line_end [2];
    int shift [2];
    line_end = '{0, 0};
    shift = '{0, 0};
    for (int number = 0; number < block_count; number++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (block_rounds(number) < 1 || block_first_line(kind, number) < line_end[kind]
            || block_first_line(kind, number) + block_lines(kind, number) > (kind == 0 ? sample_count : est_count)) begin
          abort($sformatf("control file %s holds a repeated block that the testbench cannot take", case_path("control")));
        end
        block_start[kind][number] = block_first_line(kind, number) + shift[kind];
        line_end[kind] = block_first_line(kind, number) + block_lines(kind, number);
        shift[kind] += (block_rounds(number) - 1) * block_lines(kind, number);
      end
    end
    sample_total = sample_count + shift[0];
    est_total = est_count + shift[1];
  endtask

  task automatic note_block_wait(input int kind, input int index, input int entry);
    int number;
    number = block_of(kind, index);
    if (number < 0) return;
    block_waits[kind][index] = entry;
    if (kind == 1) block_waiting[number].push_back(index - block_start[kind][number]);
  endtask

  function automatic int block_of(input int kind, input int index);
    for (int number = 0; number < block_count; number++) begin
      if (index >= block_start[kind][number]
          && index < block_start[kind][number] + block_lines(kind, number) * block_rounds(number)) begin
        return number;
      end
    end
    return -1;
  endfunction

  function automatic int line_of(input int kind, input int index);
    int shift;
    int span;
    shift = 0;
    for (int number = 0; number < block_count; number++) begin
      if (index < block_start[kind][number]) break;
      span = block_lines(kind, number) * block_rounds(number);
      if (index < block_start[kind][number] + span) begin
        return block_first_line(kind, number) + (index - block_start[kind][number]) % block_lines(kind, number);
      end
      shift += span - block_lines(kind, number);
    end
    return index - shift;
  endfunction

  // a block line's wait holds in every round, and a count inside the other
  // input's part of the block counts in the same round
  function automatic bit block_wait_met(input int kind, input int number, input int index);
    logic [95:0] entry;
    int round;
    int first;
    int target;
    round = (index - block_start[kind][number]) / block_lines(kind, number);
    first = index - round * block_lines(kind, number);
    if (!block_waits[kind].exists(first)) return 1'b1;
    entry = kind == 0 ? sample_waits[block_waits[kind][first]] : est_waits[block_waits[kind][first]];
    target = int'(entry[71:48]);
    if (target >= block_start[1 - kind][number]) target += round * block_lines(1 - kind, number);
    return (kind == 0 ? est_index : sample_index) >= target && mf_index >= int'(entry[47:24])
           && gram_index >= int'(entry[23:0]);
  endfunction

  // Estimate lines of a block that a met wait of a later line passes over
  // are skipped. Such a wait follows a sample framing error, which drops
  // them anyway, and the skip lets a design take the error's sample beats
  // before their estimate group has closed.
  task automatic skip_estimates();
    int number;
    int lines;
    int round;
    int position;
    int next;
    number = block_of(1, est_index);
    if (number < 0 || est_valid) return;
    lines = block_lines(1, number);
    round = (est_index - block_start[1][number]) / lines;
    position = est_index - block_start[1][number] - round * lines;
    next = -1;
    foreach (block_waiting[number][entry]) begin
      if (block_waiting[number][entry] > position && (next < 0 || block_waiting[number][entry] < next)) begin
        next = block_waiting[number][entry];
      end
    end
    if (next < 0) begin
      if (round + 1 >= block_rounds(number)) return;
      foreach (block_waiting[number][entry]) begin
        if (next < 0 || block_waiting[number][entry] < next) next = block_waiting[number][entry];
      end
      if (next < 0) return;
      next += lines;
    end
    next += block_start[1][number] + round * lines;
    if (!block_wait_met(1, number, next)) return;
    est_beats_skipped += next - est_index;
    est_index = next;
    est_copy = 0;
    est_idle = 0;
  endtask

  function automatic int est_copies(input int index);
    for (int number = 0; number < repeat_count; number++) begin
      if (int'(control[repeat_base(number)]) == index) return control[repeat_base(number) + 1] + 1;
    end
    return 1;
  endfunction

  // sections between resets
  function automatic int section_start(input int kind, input int number);
    if (number == 0) return 0;
    return control[reset_base(number - 1) + 6 + kind];
  endfunction

  function automatic int section_end(input int kind, input int number);
    if (number < reset_count) return control[reset_base(number) + 6 + kind];
    case (kind)
      0: return sample_total;
      1: return est_total;
      2: return mf_count;
      default: return gram_count;
    endcase
  endfunction

  function automatic int reset_word(input int number, input int word);
    return control[reset_base(number) + word];
  endfunction

  // messages
  function automatic string describe_mf(input logic tuser, input logic tlast, input logic [63:0] tdata);
    if (tuser) begin
      return $sformatf("response tag 0x%02h address %0d write %0d status %0d data 0x%08h (tlast %0d, tdata 0x%016h)",
                       tdata[39:32], tdata[43:40], tdata[44], tdata[47:45], tdata[31:0], tlast, tdata);
    end
    return $sformatf("z layer %0d I %0d Q %0d exponent %0d (tlast %0d, tdata 0x%016h)", tdata[50:48],
                     $signed(tdata[23:0]), $signed(tdata[47:24]), tdata[55:51], tlast, tdata);
  endfunction

  function automatic string describe_gram(input logic tlast, input logic [63:0] tdata);
    return $sformatf("G(%0d,%0d) I %0d Q %0d exponent %0d (tlast %0d, tdata 0x%016h)", tdata[50:48], tdata[53:51],
                     $signed(tdata[23:0]), $signed(tdata[47:24]), tdata[58:54], tlast, tdata);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    if (failures >= FAIL_LIMIT) finish_run();
  endtask

  task automatic finish_run(input bit completed = 1'b0);
    int span;
    int schedule;
    int race;
    int last_race;
    last_race = -1;
    $display("SUMMARY test=%s cycles=%0d sample_beats=%0d est_beats=%0d mf_beats=%0d responses=%0d gram_beats=%0d resets=%0d lost_after_framing=%0d est_beats_skipped=%0d mf_stall_cycles=%0d gram_stall_cycles=%0d failures=%0d",
             test_name, cycle, sample_beats_taken, est_beats_taken, mf_beats_checked, responses_checked,
             gram_beats_checked, reset_number, beats_lost_after_framing, est_beats_skipped, mf_stalls, gram_stalls,
             failures);
    for (int number = 0; number < alternative_count; number++) begin
      race = int'(control[alternative_base(number) + 1][31:4]);
      if (race != last_race) begin
        $display("RACE %0d: orders still possible %03b (bit 0 estimate first, 1 sample first, 2 both at one edge)",
                 race, race_orders[race]);
      end
      last_race = race;
    end
    if (measure && completed) begin
      span = measure_end - measure_start + 1;
      schedule = 8 * measure_res + 36 * measure_rbs;
      $display("FIGURE workload_cycles %0d", span);
      $display("FIGURE workload_res %0d", measure_res);
      $display("FIGURE workload_rbs %0d", measure_rbs);
      $display("workload ratio %0d/%0d = %0d.%04d of 8 cycles an RE and 36 an RB (limit 1.01)", span, schedule,
               span / schedule, (span % schedule) * 10000 / schedule);
      if (100 * span > 101 * schedule) begin
        failures++;
        $display("BENCH FAIL %s: workload took %0d cycles for %0d REs in %0d RBs, above 1.01 times %0d", test_name,
                 span, measure_res, measure_rbs, schedule);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  endtask

  // random sequences
  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  function automatic readiness_t next_readiness(input logic [31:0] pattern, input readiness_t current);
    readiness_t next;
    next = current;
    if (pattern == 0) begin
      next.ready = 1'b1;
    end else if (current.stall_left > 0) begin
      next.stall_left = current.stall_left - 16'd1;
      next.ready = 1'b0;
    end else begin
      next.random = next_random(current.random);
      if (pattern[15:8] != 0 && next.random[9:0] < 10'(pattern[15:8])) begin
        next.random = next_random(next.random);
        next.stall_left = next.random[31:16] % (pattern[31:16] | 16'h1);
        next.ready = 1'b0;
      end else begin
        next.ready = next.random[31:24] >= pattern[7:0];
      end
    end
    return next;
  endfunction

  // wait conditions of the next beat
  function automatic bit sample_wait_met();
    logic [95:0] entry;
    int number;
    number = block_of(0, sample_index);
    if (number >= 0) return block_wait_met(0, number, sample_index);
    while (sample_wait < sample_wait_count && int'(sample_waits[sample_wait][95:72]) < sample_index) sample_wait++;
    if (sample_wait >= sample_wait_count) return 1'b1;
    entry = sample_waits[sample_wait];
    if (int'(entry[95:72]) != sample_index) return 1'b1;
    return est_index >= int'(entry[71:48]) && mf_index >= int'(entry[47:24]) && gram_index >= int'(entry[23:0]);
  endfunction

  function automatic bit est_wait_met();
    logic [95:0] entry;
    int number;
    number = block_of(1, est_index);
    if (number >= 0) return block_wait_met(1, number, est_index);
    while (est_wait < est_wait_count && int'(est_waits[est_wait][95:72]) < est_index) est_wait++;
    if (est_wait >= est_wait_count) return 1'b1;
    entry = est_waits[est_wait];
    if (int'(entry[95:72]) != est_index) return 1'b1;
    return sample_index >= int'(entry[71:48]) && mf_index >= int'(entry[47:24]) && gram_index >= int'(entry[23:0]);
  endfunction

  // output checks
  function automatic logic [ORDERS-1:0] orders_shown(input int index, output int race);
    logic [31:0] data [ORDERS];
    logic [ORDERS-1:0] shown;
    int base;
    race = -1;
    for (int order = 0; order < ORDERS; order++) data[order] = mf_expected[index][31:0];
    for (int number = 0; number < alternative_count; number++) begin
      base = alternative_base(number);
      if (int'(control[base]) == index) begin
        race = int'(control[base + 1][31:4]);
        data[control[base + 1][3:0]] = control[base + 2];
      end
    end
    for (int order = 0; order < ORDERS; order++) shown[order] = m_mf_tdata[31:0] == data[order];
    return shown;
  endfunction

  // a response after a race may show any order that the race can still have
  // taken, and every later response of that race must agree with it
  function automatic bit mf_matches(input int index);
    logic [75:0] expected;
    logic [ORDERS-1:0] shown;
    int race;
    expected = mf_expected[index];
    if ({m_mf_tuser, m_mf_tlast, m_mf_tdata[63:32]} != {expected[68], expected[64], expected[63:32]}) return 1'b0;
    shown = orders_shown(index, race);
    if (race < 0) return shown[0];
    return (shown & race_orders[race]) != '0;
  endfunction

  task automatic settle_race(input int index);
    logic [ORDERS-1:0] shown;
    int race;
    shown = orders_shown(index, race);
    if (race >= 0) race_orders[race] &= shown;
  endtask

  function automatic bit gram_matches(input int index);
    logic [71:0] expected;
    expected = gram_expected[index];
    return {m_gram_tlast, m_gram_tdata} == {expected[64], expected[63:0]};
  endfunction

  function automatic bit error_beat_taken(input int kind, input int run_end);
    int base;
    for (int number = 0; number < error_count; number++) begin
      base = error_base(number);
      if (int'(control[base + kind]) == run_end) begin
        if (control[base + 2] == 0) return sample_index > int'(control[base + 3]);
        return est_index > int'(control[base + 3]);
      end
    end
    return 1'b0;
  endfunction

  // end of the run that holds an m_mf beat
  function automatic int mf_run_end(input int index);
    int base;
    for (int number = 0; number < error_count; number++) begin
      base = error_base(number);
      if (int'(control[base]) > index) return control[base];
    end
    return -1;
  endfunction

  // a framing error may cut the MF results of the run before it, once the
  // beat that is the error has been taken, but every response of the run
  // must still follow in order
  function automatic int mf_after_cut(input int index, output int cut_end);
    int next;
    int run_end;
    next = index;
    cut_end = mf_cut_end;
    while (next < mf_limit && mf_expected[next][72]) begin
      run_end = mf_run_end(next);
      if (run_end < 0 || !error_beat_taken(0, run_end)) return -1;
      cut_end = run_end;
      while (next < run_end && next < mf_limit && !mf_expected[next][68]) next++;
      if (next < mf_limit && mf_matches(next)) return next;
    end
    return -1;
  endfunction

  // a framing error may cut the run of outputs before it, once the beat that
  // is the error has been taken, so a beat that matches the first beat after
  // the run ends the run
  function automatic int gram_after_run(input int index);
    int next;
    next = index;
    while (next < gram_limit && gram_expected[next][68]) begin
      next++;
      while (next < gram_limit && gram_expected[next][68] && !gram_expected[next][69]) next++;
      if (!error_beat_taken(1, next)) return -1;
      if (next < gram_limit && gram_matches(next)) return next;
    end
    return -1;
  endfunction

  task automatic check_mf();
    logic [75:0] expected;
    int first;
    int next;
    int cut_end;
    first = mf_index;
    while (first < mf_cut_end && first < mf_limit && !mf_expected[first][68]) first++;
    if (first >= mf_limit) begin
      fail($sformatf("m_mf beat %0d is beyond the %0d expected before the next reset or the end: got %s",
                     first, mf_limit, describe_mf(m_mf_tuser, m_mf_tlast, m_mf_tdata)));
      return;
    end
    next = first;
    if (!mf_matches(first)) begin
      next = mf_after_cut(first, cut_end);
      if (next < 0) begin
        expected = mf_expected[first];
        fail($sformatf("m_mf beat %0d: expected %s, got %s", first, describe_mf(expected[68], expected[64],
                       expected[63:0]), describe_mf(m_mf_tuser, m_mf_tlast, m_mf_tdata)));
        next = first;
      end else begin
        mf_cut_end = cut_end;
      end
    end
    if (mf_matches(next)) settle_race(next);
    beats_lost_after_framing += next - mf_index;
    mf_index = next + 1;
    mf_beats_checked++;
    if (m_mf_tuser) responses_checked++;
  endtask

  task automatic check_gram();
    logic [71:0] expected;
    int next;
    if (gram_index >= gram_limit) begin
      fail($sformatf("m_gram beat %0d is beyond the %0d expected before the next reset or the end: got %s",
                     gram_index, gram_limit, describe_gram(m_gram_tlast, m_gram_tdata)));
      return;
    end
    next = gram_matches(gram_index) ? gram_index : gram_after_run(gram_index);
    if (next < 0) begin
      expected = gram_expected[gram_index];
      fail($sformatf("m_gram beat %0d: expected %s, got %s", gram_index, describe_gram(expected[64], expected[63:0]),
                     describe_gram(m_gram_tlast, m_gram_tdata)));
      next = gram_index;
    end
    beats_lost_after_framing += next - gram_index;
    gram_index = next + 1;
    gram_beats_checked++;
  endtask

  task automatic count_sample_beat(input logic [147:0] beat);
    if (beat[132]) return;
    if (rb_beats == 0) begin
      rb_number++;
      if (rb_number == 2) measure_start = cycle;
    end
    rb_beats++;
    if (beat[136]) begin
      if (rb_number >= 2) begin
        measure_end = cycle;
        measure_res += rb_beats / 8;
        measure_rbs++;
      end
      rb_beats = 0;
    end
  endtask

  task automatic start_section(input int number);
    sample_index = section_start(0, number);
    est_index = section_start(1, number);
    mf_index = section_start(2, number);
    gram_index = section_start(3, number);
    sample_limit = section_end(0, number);
    est_limit = section_end(1, number);
    mf_limit = section_end(2, number);
    gram_limit = section_end(3, number);
    sample_valid = 1'b0;
    est_valid = 1'b0;
    sample_idle = 0;
    est_idle = 0;
    est_copy = 0;
    mf_cut_end = 0;
    mf_held = 1'b0;
    gram_held = 1'b0;
    rb_beats = 0;
  endtask

  // setup and clock
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME plusarg");
      $fatal(1, "no +test plusarg");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns plusarg, the clock runs at 1.0 ns");
    end
    if (period_ns <= 0.0) abort("period_ns is not positive");
    load_case();
    low_cycles = power_on_low;
    start_section(0);
    $display("BENCH %s: period %0d ps, %0d sample beats, %0d estimate beats, %0d m_mf beats, %0d m_gram beats, %0d resets",
             test_name, $rtoi(period_ns * 1000.0 + 0.5), sample_total, est_total, mf_count, gram_count, reset_count);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin : bench
    logic [147:0] sample_beat;
    logic [83:0] est_beat;
    logic closed;
    logic done;

    cycle++;
    closed = (phase == PHASE_LOW && cycle >= a1 + 3 - early)
             || (phase == PHASE_RELEASED && cycle >= a1 + 3 - early && cycle <= release_edge + 4 - early);

    // ports closed from A4 to R5, and open at R6, where R1 is never before A5
    // and test_mode 1 brings every edge two earlier
    if (phase == PHASE_LOW && reset_mode[MODE_IDLE] && cycle >= a1 && cycle <= a1 + 2 - early
        && (s_sample_tready !== 1'b1 || s_est_tready !== 1'b1 || m_mf_tvalid !== 1'b0 || m_gram_tvalid !== 1'b0)) begin
      fail($sformatf("ports not open and empty at edge A%0d of reset %0d, which comes while idle: s_sample_tready %b s_est_tready %b m_mf_tvalid %b m_gram_tvalid %b",
                     cycle - a1 + 1, reset_number, s_sample_tready, s_est_tready, m_mf_tvalid, m_gram_tvalid));
    end
    if (closed && (s_sample_tready !== 1'b0 || s_est_tready !== 1'b0 || m_mf_tvalid !== 1'b0 || m_gram_tvalid !== 1'b0)) begin
      fail($sformatf("port open at edge A%0d of reset %0d: s_sample_tready %b s_est_tready %b m_mf_tvalid %b m_gram_tvalid %b",
                     cycle - a1 + 1, reset_number, s_sample_tready, s_est_tready, m_mf_tvalid, m_gram_tvalid));
    end
    if (phase == PHASE_RELEASED && cycle == release_edge + 5 - early) begin
      if (s_sample_tready !== 1'b1 || s_est_tready !== 1'b1) begin
        fail($sformatf("s_sample_tready %b s_est_tready %b at R%0d of reset %0d, not both high", s_sample_tready, s_est_tready,
                       6 - early, reset_number));
      end
      if (m_mf_tvalid !== 1'b0 || m_gram_tvalid !== 1'b0) fail($sformatf("an output is valid at R%0d of reset %0d", 6 - early, reset_number));
      if (m_mf_tlast !== 1'b0 || m_mf_tuser !== 1'b0 || m_gram_tlast !== 1'b0) begin
        fail($sformatf("m_mf_tlast %b m_mf_tuser %b m_gram_tlast %b at R%0d of reset %0d, not their reset values",
                       m_mf_tlast, m_mf_tuser, m_gram_tlast, 6 - early, reset_number));
      end
      if (!power_on) begin
        $display("RESET %0d: test_mode %0d, rst_n low at edges %0d to %0d, R1 at edge %0d, ports closed from edge %0d to %0d, transfers at A1 to A%0d: sample %0d estimate %0d m_mf %0d m_gram %0d, first beats taken at R%0d (edge %0d)",
                 reset_number, reset_mode[MODE_TEST], a1, r1 - 1, release_edge, a1 + 3 - early, release_edge + 4 - early,
                 3 - early, window_sample, window_est, window_mf, window_gram, 6 - early, cycle);
        mf_held_until = cycle + reset_word(reset_number, 11);
        reset_number++;
      end
      power_on = 1'b0;
      force_ready = 1'b0;
      phase = PHASE_IDLE;
    end

    // no unknowns once the ports have closed
    if (!(power_on && cycle < a1 + 3)) begin
      if ($isunknown({s_sample_tready, s_est_tready, m_mf_tvalid, m_gram_tvalid})) begin
        fail($sformatf("unknown handshake: s_sample_tready %b s_est_tready %b m_mf_tvalid %b m_gram_tvalid %b",
                       s_sample_tready, s_est_tready, m_mf_tvalid, m_gram_tvalid));
      end
      if (!power_on && $isunknown({m_mf_tlast, m_mf_tuser, m_gram_tlast})) begin
        fail($sformatf("unknown sideband: m_mf_tlast %b m_mf_tuser %b m_gram_tlast %b", m_mf_tlast, m_mf_tuser, m_gram_tlast));
      end
      if (m_mf_tvalid === 1'b1 && $isunknown(m_mf_tdata)) fail($sformatf("unknown m_mf_tdata %h", m_mf_tdata));
      if (m_gram_tvalid === 1'b1 && $isunknown(m_gram_tdata)) fail($sformatf("unknown m_gram_tdata %h", m_gram_tdata));
    end

    // a valid output beat stays, unchanged, until it is taken or the ports close
    if (!power_on && !closed && !(phase == PHASE_RELEASED && cycle == release_edge + 5 - early)) begin
      if (mf_held && (m_mf_tvalid !== 1'b1 || {m_mf_tuser, m_mf_tlast, m_mf_tdata} !== mf_held_beat)) begin
        fail($sformatf("m_mf changed before it was taken: held %s, now valid %b %s", describe_mf(mf_held_beat[65],
                       mf_held_beat[64], mf_held_beat[63:0]), m_mf_tvalid, describe_mf(m_mf_tuser, m_mf_tlast, m_mf_tdata)));
      end
      if (gram_held && (m_gram_tvalid !== 1'b1 || {m_gram_tlast, m_gram_tdata} !== gram_held_beat)) begin
        fail($sformatf("m_gram changed before it was taken: held %s, now valid %b %s", describe_gram(gram_held_beat[64],
                       gram_held_beat[63:0]), m_gram_tvalid, describe_gram(m_gram_tlast, m_gram_tdata)));
      end
    end
    mf_held = m_mf_tvalid === 1'b1 && m_mf_tready === 1'b0;
    mf_held_beat = {m_mf_tuser, m_mf_tlast, m_mf_tdata};
    gram_held = m_gram_tvalid === 1'b1 && m_gram_tready === 1'b0;
    gram_held_beat = {m_gram_tlast, m_gram_tdata};
    if (m_mf_tvalid === 1'b1 && m_mf_tready === 1'b0) mf_stalls++;
    if (m_gram_tvalid === 1'b1 && m_gram_tready === 1'b0) gram_stalls++;

    // transfers
    if (s_sample_tvalid && s_sample_tready === 1'b1) begin
      sample_beat = sample_beats[line_of(0, sample_index)];
      sample_beats_taken++;
      if (measure) count_sample_beat(sample_beat);
      sample_index++;
      sample_valid = 1'b0;
      sample_idle = 0;
      last_progress = cycle;
      if (phase == PHASE_LOW && cycle < a1 + 3 - early) window_sample++;
    end
    if (s_est_tvalid && s_est_tready === 1'b1) begin
      est_beats_taken++;
      est_copy++;
      if (est_copy >= est_copies(line_of(1, est_index))) begin
        est_index++;
        est_copy = 0;
      end
      est_valid = 1'b0;
      est_idle = 0;
      last_progress = cycle;
      if (phase == PHASE_LOW && cycle < a1 + 3 - early) window_est++;
    end
    if (m_mf_tvalid === 1'b1 && m_mf_tready) begin
      if (!power_on || cycle >= a1 + 3) check_mf();
      last_progress = cycle;
      if (phase == PHASE_LOW && cycle < a1 + 3 - early) window_mf++;
    end
    sample_run = s_sample_tvalid && s_sample_tready === 1'b1 ? sample_run + 1 : 0;
    mf_run = m_mf_tvalid === 1'b1 && m_mf_tready ? mf_run + 1 : 0;
    if (m_gram_tvalid === 1'b1 && m_gram_tready) begin
      if (!power_on || cycle >= a1 + 3) check_gram();
      last_progress = cycle;
      if (phase == PHASE_LOW && cycle < a1 + 3 - early) window_gram++;
    end

    // reset sequence
    case (phase)
      PHASE_IDLE: begin
        if (reset_number < reset_count && sample_index >= reset_word(reset_number, 0)
            && est_index >= reset_word(reset_number, 1) && mf_index >= reset_word(reset_number, 2)
            && gram_index >= reset_word(reset_number, 3)) begin
          phase = PHASE_ARMED;
          delay_left = reset_word(reset_number, 4);
          low_cycles = reset_word(reset_number, 5);
          reset_mode = reset_word(reset_number, 10);
          early = reset_mode[MODE_TEST] ? 2 : 0;
          test_mode <= reset_mode[MODE_TEST];
          force_ready = 1'b1;
        end
      end
      PHASE_ARMED: begin
        if (delay_left > 0) delay_left--;
      end
      default: begin
      end
    endcase
    if (phase == PHASE_ARMED && delay_left == 0) begin
      rst_n <= 1'b0;
      a1 = cycle + 1;
      r1 = 0;
      window_sample = 0;
      window_est = 0;
      window_mf = 0;
      window_gram = 0;
      phase = PHASE_LOW;
    end else if (phase == PHASE_LOW && cycle == a1 + low_cycles - 1) begin
      rst_n <= 1'b1;
      r1 = cycle + 1;
      release_edge = r1 > a1 + 4 ? r1 : a1 + 4;
    end

    // a reset in full traffic must find both the sample input and m_mf
    // moving at every edge before the ports close, so that tile 7 still
    // sends results while the units behind the ports take their reset
    if (phase == PHASE_LOW && cycle == a1 + 2 - early && reset_mode[MODE_STREAMING]
        && (sample_run < STREAM_EDGES || mf_run < STREAM_EDGES)) begin
      fail($sformatf("reset %0d is to come in full traffic, but at edge A%0d the sample input had moved at the last %0d edges and m_mf at the last %0d, not %0d",
                     reset_number, 3 - early, sample_run, mf_run, STREAM_EDGES));
    end
    if (phase == PHASE_LOW && cycle == a1 + 2 - early) begin
      frozen = 1'b1;
      section = power_on ? 0 : reset_number + 1;
      if (!power_on && (mf_index > section_start(2, section) || gram_index > section_start(3, section))) begin
        fail($sformatf("more outputs before reset %0d than expected", reset_number));
      end
      start_section(section);
    end
    if (phase == PHASE_LOW && r1 != 0 && cycle >= a1 + 2) begin
      phase = PHASE_RELEASED;
    end
    if (phase == PHASE_RELEASED && frozen && cycle >= r1 && cycle >= a1 + 2) begin
      frozen = 1'b0;
    end
    if (phase == PHASE_RELEASED && power_on) force_ready = cycle >= r1;

    // input drivers
    if (!frozen) skip_estimates();
    if (!frozen && !sample_valid && sample_index < sample_limit && sample_wait_met()) begin
      if (sample_idle >= int'(sample_beats[line_of(0, sample_index)][147:140])) sample_valid = 1'b1;
      else sample_idle++;
    end
    if (!frozen && !est_valid && est_index < est_limit && est_wait_met()) begin
      if (est_idle >= int'(est_beats[line_of(1, est_index)][83:76]) || est_copy > 0) est_valid = 1'b1;
      else est_idle++;
    end
    junk_random = next_random(junk_random);
    sample_beat = sample_valid ? sample_beats[line_of(0, sample_index)] : {20'h0, {4{junk_random}}};
    est_beat = est_valid ? est_beats[line_of(1, est_index)] : {20'h0, {2{junk_random}}};
    s_sample_tvalid <= sample_valid;
    s_sample_tlast <= sample_valid ? sample_beat[136] : junk_random[0];
    s_sample_tuser <= sample_valid ? sample_beat[135:128] : junk_random[15:8];
    s_sample_tdata <= sample_beat[127:0];
    s_est_tvalid <= est_valid;
    s_est_tlast <= est_valid ? est_beat[72] : junk_random[1];
    s_est_tuser <= est_valid ? est_beat[71:64] : junk_random[23:16];
    s_est_tdata <= est_beat[63:0];

    // output readiness, with m_mf held from one sample transfer to another
    // and for the cycles that a reset gives after R6
    mf_readiness = next_readiness(mf_pattern, mf_readiness);
    gram_readiness = next_readiness(gram_pattern, gram_readiness);
    if (power_on) begin
      m_mf_tready <= force_ready;
      m_gram_tready <= force_ready;
    end else begin
      m_mf_tready <= force_ready || (mf_readiness.ready && !(sample_index > mf_hold_from && sample_index <= mf_hold_to)
                                     && cycle >= mf_held_until);
      m_gram_tready <= force_ready || gram_readiness.ready;
    end

    // end of the run, and watchdogs
    done = phase == PHASE_IDLE && reset_number == reset_count && sample_index == sample_total
           && est_index == est_total && mf_index == mf_count && gram_index == gram_count;
    quiet = done ? quiet + 1 : 0;
    if (quiet >= QUIET_CYCLES) finish_run(1'b1);
    if (cycle - last_progress > IDLE_LIMIT || cycle >= cycle_limit) begin
      fail($sformatf("watchdog: %s, sample beat %0d of %0d, estimate beat %0d of %0d, m_mf beat %0d of %0d, m_gram beat %0d of %0d, reset %0d of %0d, s_sample_tvalid %b s_sample_tready %b s_est_tvalid %b s_est_tready %b",
                     cycle >= cycle_limit ? $sformatf("cycle limit of %0d", cycle_limit)
                                          : $sformatf("no transfer for %0d cycles", IDLE_LIMIT),
                     sample_index, sample_total, est_index, est_total, mf_index, mf_count, gram_index, gram_count,
                     reset_number, reset_count, s_sample_tvalid, s_sample_tready, s_est_tvalid, s_est_tready));
      finish_run();
    end
  end

endmodule
