`timescale 1ns / 1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int SAMPLE_DEPTH = 4096;
  localparam int EST_DEPTH = 8192;
  localparam int WAIT_DEPTH = 64;
  localparam int FAIL_LIMIT = 10;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_sample_tdata = 'x;
  logic [7:0] s_sample_tuser = 'x;
  logic s_sample_tlast = 1'bx;
  logic s_sample_tvalid = 1'bx;
  logic s_sample_tready;
  logic [63:0] s_est_tdata = 'x;
  logic [7:0] s_est_tuser = 'x;
  logic s_est_tlast = 1'bx;
  logic s_est_tvalid = 1'bx;
  logic s_est_tready;
  logic [63:0] m_mf_tdata;
  logic m_mf_tuser;
  logic m_mf_tlast;
  logic m_mf_tvalid;
  logic m_mf_tready = 1'bx;
  logic [63:0] m_gram_tdata;
  logic m_gram_tlast;
  logic m_gram_tvalid;
  logic m_gram_tready = 1'bx;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [15:0] scan_in = 'x;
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

  always #0.5 core_clk = ~core_clk;

  // case files
  logic [147:0] sample_beats [SAMPLE_DEPTH];
  logic [83:0] est_beats [EST_DEPTH];
  logic [95:0] sample_waits [WAIT_DEPTH];
  logic [95:0] est_waits [WAIT_DEPTH];
  logic [31:0] control [16];

  string case_name = "config";
  int sample_count;
  int est_count;
  int mf_count;
  int gram_count;
  int sample_wait_count;
  int est_wait_count;
  int traffic_limit;

  int edge_count = 0;
  int release_edge = 0;
  int failures = 0;
  int checks = 0;

  int sample_index = 0;
  int sample_gap = 0;
  int est_index = 0;
  int est_gap = 0;
  int mf_index = 0;
  int gram_index = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= FAIL_LIMIT) $display("FOURSTATE FAIL edge %0d: %s", edge_count + 1, message);
  endtask

  task automatic finish_run(input string phase);
    $display("fourstate: %0d cycles checked, %0d sample beats, %0d estimate beats, %0d m_mf beats, %0d m_gram beats",
             checks, sample_index, est_index, mf_index, gram_index);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d unknown values or faults, last phase %s", failures, phase);
      $fatal(1, "FOURSTATE FAIL");
    end
    $finish;
  endtask

  function automatic string case_path(input string suffix);
    return $sformatf("tests/cases/%s_%s.hex", case_name, suffix);
  endfunction

  task automatic load_case();
    int handle;
    handle = $fopen(case_path("control"), "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", case_path("control")));
      finish_run("load");
    end
    $fclose(handle);
    $readmemh(case_path("control"), control);
    sample_count = control[0];
    est_count = control[1];
    mf_count = control[2];
    gram_count = control[3];
    sample_wait_count = control[5];
    est_wait_count = control[6];
    traffic_limit = control[7];
    if (control[4] != 0 || control[13] != 0) begin
      fail($sformatf("case %s holds resets or framing errors, which this bench does not drive", case_name));
      finish_run("load");
    end
    if (sample_count > SAMPLE_DEPTH || est_count > EST_DEPTH || sample_wait_count > WAIT_DEPTH
        || est_wait_count > WAIT_DEPTH) begin
      fail($sformatf("case %s is larger than this bench takes", case_name));
      finish_run("load");
    end
    $readmemh(case_path("samples"), sample_beats, 0, sample_count - 1);
    $readmemh(case_path("est"), est_beats, 0, est_count - 1);
    if (sample_wait_count > 0) $readmemh(case_path("sample_waits"), sample_waits, 0, sample_wait_count - 1);
    if (est_wait_count > 0) $readmemh(case_path("est_waits"), est_waits, 0, est_wait_count - 1);
  endtask

  // a beat waits for the other input and the outputs as its case says
  function automatic bit wait_met(input bit samples);
    logic [95:0] entry;
    int count;
    count = samples ? sample_wait_count : est_wait_count;
    for (int index = 0; index < count; index++) begin
      entry = samples ? sample_waits[index] : est_waits[index];
      if (int'(entry[95:72]) == (samples ? sample_index : est_index)) begin
        return (samples ? est_index : sample_index) >= int'(entry[71:48]) && mf_index >= int'(entry[47:24])
               && gram_index >= int'(entry[23:0]);
      end
    end
    return 1'b1;
  endfunction

  // Each check runs just before a rising edge and judges the values that
  // this edge samples. The handshakes must be known from edge A4 on, every
  // other control output from the first edge after release.
  task automatic check_outputs();
    logic [3:0] handshakes;
    logic [2:0] sidebands;
    handshakes = {s_sample_tready, s_est_tready, m_mf_tvalid, m_gram_tvalid};
    sidebands = {m_mf_tlast, m_mf_tuser, m_gram_tlast};
    if (edge_count + 1 < 4) return;
    checks++;
    if ($isunknown(handshakes)) begin
      fail($sformatf("s_sample_tready %b s_est_tready %b m_mf_tvalid %b m_gram_tvalid %b", s_sample_tready,
                     s_est_tready, m_mf_tvalid, m_gram_tvalid));
    end
    if (release_edge == 0 || edge_count < release_edge) return;
    if ($isunknown(sidebands)) begin
      fail($sformatf("m_mf_tlast %b m_mf_tuser %b m_gram_tlast %b", m_mf_tlast, m_mf_tuser, m_gram_tlast));
    end
    if ($isunknown(scan_out)) fail($sformatf("scan_out %b", scan_out));
  endtask

  task automatic drive_traffic();
    if (s_sample_tvalid !== 1'b1 && sample_index < sample_count
        && wait_met(1'b1)) begin
      if (sample_gap < int'(sample_beats[sample_index][147:140])) begin
        sample_gap++;
      end else begin
        s_sample_tvalid = 1'b1;
        {s_sample_tlast, s_sample_tuser, s_sample_tdata} = sample_beats[sample_index][136:0];
      end
    end
    if (s_est_tvalid !== 1'b1 && est_index < est_count
        && wait_met(1'b0)) begin
      if (est_gap < int'(est_beats[est_index][83:76])) begin
        est_gap++;
      end else begin
        s_est_tvalid = 1'b1;
        {s_est_tlast, s_est_tuser, s_est_tdata} = est_beats[est_index][72:0];
      end
    end
  endtask

  // One cycle: inputs change after the falling edge, and the check and the
  // handshakes are taken from what the next rising edge will sample.
  logic sample_taken = 1'b0;
  logic est_taken = 1'b0;
  logic mf_taken = 1'b0;
  logic gram_taken = 1'b0;

  task automatic step(input bit traffic);
    @(negedge core_clk);
    if (sample_taken) begin
      sample_index++;
      sample_gap = 0;
      s_sample_tvalid = 1'b0;
    end
    if (est_taken) begin
      est_index++;
      est_gap = 0;
      s_est_tvalid = 1'b0;
    end
    if (mf_taken) mf_index++;
    if (gram_taken) gram_index++;

    // the mode pins are static in mode func, so they settle before release
    if (edge_count == RESET_CYCLES / 2) begin
      scan_en = 1'b0;
      test_mode = 1'b0;
    end
    if (edge_count == RESET_CYCLES) begin
      rst_n = 1'b1;
      release_edge = edge_count + 1;
      s_sample_tvalid = 1'b0;
      s_est_tvalid = 1'b0;
    end
    if (release_edge != 0) begin
      if (s_sample_tvalid !== 1'b1) {s_sample_tlast, s_sample_tuser, s_sample_tdata} = 'x;
      if (s_est_tvalid !== 1'b1) {s_est_tlast, s_est_tuser, s_est_tdata} = 'x;
      if (traffic) drive_traffic();
      m_mf_tready = $urandom_range(1);
      m_gram_tready = $urandom_range(1);
    end
    #0.1;
    check_outputs();
    sample_taken = s_sample_tvalid === 1'b1 && s_sample_tready === 1'b1;
    est_taken = s_est_tvalid === 1'b1 && s_est_tready === 1'b1;
    mf_taken = m_mf_tvalid === 1'b1 && m_mf_tready === 1'b1;
    gram_taken = m_gram_tvalid === 1'b1 && m_gram_tready === 1'b1;
  endtask

  always @(posedge core_clk) edge_count <= edge_count + 1;

  initial begin
    string model;
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("icg_model=%s", model)) $display("fourstate: ICGx1_ASAP7_75t_R from %s", model);
    if ($value$plusargs("ram_model=%s", model)) begin
      $display("fourstate: fakeram_256x64 from %s", model);
      $display("fourstate: that model ORs each write into the old word and reads X while ce_in is low");
    end
    load_case();
    $display("fourstate: rst_n low for edges 1 to %0d, then %0d idle cycles, then case %s (%0d sample and %0d estimate beats)",
             RESET_CYCLES, IDLE_CYCLES, case_name, sample_count, est_count);
    $display("fourstate: handshakes judged from edge 4 (A4), sidebands and scan_out from edge %0d, the first after R1",
             RESET_CYCLES + 2);

    // power-on reset with every other input unknown, then idle inputs
    repeat (RESET_CYCLES + IDLE_CYCLES) begin
      step(1'b0);
      if (failures >= FAIL_LIMIT) finish_run("reset and idle");
    end

    // a little traffic
    while (sample_index < sample_count || est_index < est_count || mf_index < mf_count || gram_index < gram_count) begin
      step(1'b1);
      if (failures >= FAIL_LIMIT) finish_run("traffic");
      if (edge_count - release_edge > traffic_limit) begin
        fail($sformatf("traffic did not drain within %0d cycles", traffic_limit));
        finish_run("traffic");
      end
    end
    finish_run("traffic");
  end

endmodule
