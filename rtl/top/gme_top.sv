module gme_top (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [127:0] s_sample_tdata,
  input  logic [7:0]   s_sample_tuser,
  input  logic         s_sample_tlast,
  input  logic         s_sample_tvalid,
  output logic         s_sample_tready,
  input  logic [63:0]  s_est_tdata,
  input  logic [7:0]   s_est_tuser,
  input  logic         s_est_tlast,
  input  logic         s_est_tvalid,
  output logic         s_est_tready,
  output logic [63:0]  m_mf_tdata,
  output logic [0:0]   m_mf_tuser,
  output logic         m_mf_tlast,
  output logic         m_mf_tvalid,
  input  logic         m_mf_tready,
  output logic [63:0]  m_gram_tdata,
  output logic         m_gram_tlast,
  output logic         m_gram_tvalid,
  input  logic         m_gram_tready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TILES = 8;
  localparam int MF_DEPTH = 40;

  localparam int LEAF_SAMPLE = 0;
  localparam int LEAF_ESTIMATE = 1;
  localparam int LEAF_SEQUENCER = 2;
  localparam int LEAF_COLLECTOR = 3;
  localparam int LEAF_GRAM = 4;
  localparam int LEAF_TILE = 5;
  localparam int LEAVES = LEAF_TILE + TILES;

  logic [LEAVES-1:0] leaf_rst_n;
  logic              port_enable;

  // reset
  gme_reset #(
    .LEAVES(LEAVES)
  ) reset_tree (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .leaf_rst_n(leaf_rst_n),
    .port_enable(port_enable)
  );

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  logic flush;
  logic sample_error;
  logic est_error;

  assign flush = sample_error || est_error;

  // sample input
  logic         sample_valid;
  logic [136:0] sample_beat;
  logic         sample_ready;
  logic         sample_second_valid;
  logic [2:0]   sample_second_user;

  gme_skid_buffer #(
    .WIDTH(137),
    .SECOND_LSB(132),
    .SECOND_WIDTH(3)
  ) sample_skid (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_SAMPLE]),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .in_valid(s_sample_tvalid),
    .in_ready(s_sample_tready),
    .in_data({s_sample_tlast, s_sample_tuser, s_sample_tdata}),
    .out_valid(sample_valid),
    .out_ready(sample_ready),
    .out_data(sample_beat),
    .second_valid(sample_second_valid),
    .second_data(sample_second_user)
  );

  logic                 sample_in_sync;
  logic                 sample_slot_start;
  logic                 slot_dropped;
  logic                 relock;
  logic                 est_restart;
  logic                 est_in_sync;
  logic [1:0]           group_open;
  logic [1:0]           group_complete;
  logic [1:0]           group_paired;
  logic [1:0]           group_taken;
  logic [1:0][3:0]      group_half;
  logic [1:0][1:0]      group_size;
  logic [1:0]           group_slot_start;
  logic [1:0]           group_parity;
  logic [1:0][3:0][3:0] group_exponent;
  logic                 group_pair;
  logic                 group_pair_slot;
  logic                 group_take;
  logic                 group_take_slot;
  logic                 region_free;
  logic                 region_free_half;
  logic [1:0]           region_free_sram;
  logic                 abandon;

  logic         fifo_space;
  logic         fifo_load;
  logic         fifo_write;
  logic         fifo_commit;
  logic         fifo_drop;
  logic         fifo_read;
  logic         fifo_skip;
  logic [127:0] fifo_head;

  logic       event_space;
  logic       event_push;
  logic [1:0] event_kind;
  logic       event_valid;
  logic [1:0] event_head_kind;
  logic       event_head_discard;
  logic       event_pop;

  logic        context_full;
  logic        context_push;
  logic        context_pop;
  logic [68:0] context_head;
  logic [63:0] mask;
  logic        gram_enable;

  logic        response_full;
  logic        response_pop;
  logic [47:0] response_head;
  logic [47:0] response;

  logic config_valid;
  logic config_in_rb;
  logic set_partial_re;
  logic set_sample_framing;
  logic set_resync;
  logic count_re;
  logic count_rb;

  gme_sample_input sample_input (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_SAMPLE]),
    .beat_valid(sample_valid),
    .beat_user(sample_beat[135:132]),
    .beat_last(sample_beat[136]),
    .beat_ready(sample_ready),
    .in_sync(sample_in_sync),
    .takes_slot_start(sample_slot_start),
    .slot_dropped(slot_dropped),
    .est_in_sync(est_in_sync),
    .group_open(group_open),
    .group_paired(group_paired),
    .group_size(group_size),
    .group_slot_start(group_slot_start),
    .group_parity(group_parity),
    .group_pair(group_pair),
    .group_pair_slot(group_pair_slot),
    .flush(flush),
    .sample_error(sample_error),
    .fifo_space(fifo_space),
    .fifo_load(fifo_load),
    .fifo_write(fifo_write),
    .fifo_commit(fifo_commit),
    .fifo_drop(fifo_drop),
    .event_space(event_space),
    .event_push(event_push),
    .event_kind(event_kind),
    .context_space(!context_full),
    .context_push(context_push),
    .response_space(!response_full),
    .config_valid(config_valid),
    .config_in_rb(config_in_rb),
    .set_partial_re(set_partial_re),
    .set_sample_framing(set_sample_framing),
    .set_resync(set_resync),
    .count_re(count_re),
    .count_rb(count_rb)
  );

  gme_re_fifo re_fifo (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_SAMPLE]),
    .scan_en(scan_en),
    .load(fifo_load),
    .write(fifo_write),
    .commit(fifo_commit),
    .drop(fifo_drop),
    .write_data(sample_beat[127:0]),
    .read(fifo_read),
    .skip(fifo_skip),
    .head(fifo_head),
    .space(fifo_space)
  );

  gme_event_queue event_queue (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_SAMPLE]),
    .push(event_push),
    .push_kind(event_kind),
    .discard_all(flush),
    .pop(event_pop),
    .head_kind(event_head_kind),
    .head_discard(event_head_discard),
    .valid(event_valid),
    .space(event_space)
  );

  // RB context: {gram_enable, sample exponent, mask}
  gme_fifo #(
    .WIDTH(69),
    .DEPTH(2)
  ) context_queue (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_SAMPLE]),
    .scan_en(scan_en),
    .push(context_push),
    .push_data({gram_enable, sample_beat[131:128], mask}),
    .pop(context_pop),
    .head(context_head),
    .valid(),
    .full(context_full)
  );

  // configuration
  gme_config configuration (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_SAMPLE]),
    .packet_valid(config_valid),
    .packet_data(sample_beat[44:0]),
    .packet_last(sample_beat[136]),
    .packet_in_rb(config_in_rb),
    .set_partial_re(set_partial_re),
    .set_est_framing(est_error),
    .set_sample_framing(set_sample_framing),
    .set_resync(set_resync),
    .count_re(count_re),
    .count_rb(count_rb),
    .response(response),
    .mask(mask),
    .gram_enable(gram_enable)
  );

  gme_fifo #(
    .WIDTH(48),
    .DEPTH(4)
  ) response_queue (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_SAMPLE]),
    .scan_en(scan_en),
    .push(config_valid),
    .push_data(response),
    .pop(response_pop),
    .head(response_head),
    .valid(),
    .full(response_full)
  );

  // estimate input and corner-turn buffer
  logic        est_valid;
  logic [72:0] est_beat;
  logic        est_ready;
  logic        est_write_valid;
  logic [1:0]  est_write_sram;
  logic [7:0]  est_write_address;
  logic        est_write_accept;
  logic        est_second_valid;
  logic        est_second_slot_start;
  logic        est_slot_held;
  logic        sample_slot_taken;
  logic        est_slot_seen;
  logic        sample_slot_waiting;

  gme_skid_buffer #(
    .WIDTH(73),
    .SECOND_LSB(70),
    .SECOND_WIDTH(1)
  ) est_skid (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_ESTIMATE]),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .in_valid(s_est_tvalid),
    .in_ready(s_est_tready),
    .in_data({s_est_tlast, s_est_tuser, s_est_tdata}),
    .out_valid(est_valid),
    .out_ready(est_ready),
    .out_data(est_beat),
    .second_valid(est_second_valid),
    .second_data(est_second_slot_start)
  );

  // slot starts at the pins, registered before they meet
  assign est_slot_held = (est_valid && est_beat[70] && !est_ready) || (est_second_valid && est_second_slot_start);

  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n[LEAF_ESTIMATE]) begin
      sample_slot_taken <= 1'b0;
      est_slot_seen <= 1'b0;
    end else begin
      sample_slot_taken <= s_sample_tvalid && s_sample_tready && s_sample_tuser[6] && !s_sample_tuser[4];
      est_slot_seen <= (s_est_tvalid && s_est_tuser[6]) || est_slot_held;
    end
  end

  // sample slot start not yet judged
  assign sample_slot_waiting = (sample_valid && sample_beat[134] && !sample_beat[132]) || (sample_second_valid && sample_second_user[2] && !sample_second_user[0]);

  // estimate input restart
  assign est_restart = slot_dropped || relock || abandon;

  gme_estimate_input estimate_input (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_ESTIMATE]),
    .beat_valid(est_valid),
    .beat_user(est_beat[71:64]),
    .beat_last(est_beat[72]),
    .beat_ready(est_ready),
    .flush(flush),
    .restart(est_restart),
    .behind_set(sample_slot_taken && est_slot_seen),
    .slot_error(sample_error && sample_slot_start),
    .sample_slot_start(sample_slot_start),
    .sample_slot_parity(sample_beat[135]),
    .sample_dropped(sample_valid && sample_ready && !sample_in_sync && !sample_beat[134] && !sample_beat[132]),
    .sample_dropped_beat(sample_valid && sample_ready && !sample_in_sync && !sample_beat[132]),
    .sample_beat_last(sample_beat[136]),
    .sample_in_sync(sample_in_sync),
    .sample_slot_waiting(sample_slot_waiting),
    .relock(relock),
    .abandon(abandon),
    .est_error(est_error),
    .write_valid(est_write_valid),
    .write_sram(est_write_sram),
    .write_address(est_write_address),
    .write_accept(est_write_accept),
    .in_sync(est_in_sync),
    .group_open(group_open),
    .group_complete(group_complete),
    .group_paired(group_paired),
    .group_taken(group_taken),
    .group_half(group_half),
    .group_size(group_size),
    .group_slot_start(group_slot_start),
    .group_parity(group_parity),
    .group_exponent(group_exponent),
    .pair(group_pair),
    .pair_slot(group_pair_slot),
    .take(group_take),
    .take_slot(group_take_slot),
    .region_free(region_free),
    .region_free_half(region_free_half),
    .region_free_sram(region_free_sram)
  );

  logic       swap;
  logic       next_ready;
  logic       next_bank;
  logic [3:0] next_exponent;

  logic [TILES:0][7:0]   slot_select;
  logic [TILES:0]        slot_gram;
  logic [TILES:0]        slot_bank;
  logic [TILES:0][7:0]   slot_mask;
  logic [TILES:0][127:0] slot_data;
  logic [TILES:0][7:0]   rf_select;
  logic [TILES:0]        rf_bank;
  logic [TILES:0][3:0]   rf_address;
  logic [TILES:0][63:0]  rf_data;

  gme_corner_turn corner_turn (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_ESTIMATE]),
    .scan_en(scan_en),
    .write_valid(est_write_valid),
    .write_sram(est_write_sram),
    .write_address(est_write_address),
    .write_data(est_beat[63:0]),
    .write_accept(est_write_accept),
    .flush(flush || est_restart),
    .group_complete(group_complete),
    .group_taken(group_taken),
    .group_size(group_size),
    .group_exponent(group_exponent),
    .group_half(group_half),
    .take(group_take),
    .take_slot(group_take_slot),
    .region_free(region_free),
    .region_free_half(region_free_half),
    .region_free_sram(region_free_sram),
    .swap(swap),
    .next_ready(next_ready),
    .next_bank(next_bank),
    .next_exponent(next_exponent),
    .rf_select(rf_select[0]),
    .rf_bank(rf_bank[0]),
    .rf_address(rf_address[0]),
    .rf_data(rf_data[0])
  );

  // sequencer
  logic       mf_credit_return;
  logic [1:0] mf_credit_pipe;
  logic       gram_credit_return;
  logic [1:0] gram_credit_pipe;

  logic        token_valid;
  logic [15:0] token_tag;
  logic [47:0] token_data;

  gme_sequencer #(
    .MF_CREDITS(MF_DEPTH)
  ) sequencer (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_SEQUENCER]),
    .event_valid(event_valid),
    .event_kind(event_head_kind),
    .event_discard(event_head_discard),
    .event_pop(event_pop),
    .fifo_head(fifo_head),
    .fifo_read(fifo_read),
    .fifo_skip(fifo_skip),
    .context_mask(context_head[63:0]),
    .context_gram(context_head[68]),
    .context_exponent(context_head[67:64]),
    .context_pop(context_pop),
    .response_head(response_head),
    .response_pop(response_pop),
    .next_ready(next_ready),
    .next_bank(next_bank),
    .next_exponent(next_exponent),
    .swap(swap),
    .mf_credit_return(mf_credit_pipe[1]),
    .gram_credit_return(gram_credit_pipe[1]),
    .slot_select(slot_select[0]),
    .slot_gram(slot_gram[0]),
    .slot_bank(slot_bank[0]),
    .slot_mask(slot_mask[0]),
    .slot_data(slot_data[0]),
    .token_valid(token_valid),
    .token_tag(token_tag),
    .token_data(token_data)
  );

  // credit returns cross the row in two register stages
  always_ff @(posedge core_clk) begin
    if (!leaf_rst_n[LEAF_SEQUENCER]) begin
      mf_credit_pipe <= 2'd0;
      gram_credit_pipe <= 2'd0;
    end else begin
      mf_credit_pipe <= {mf_credit_pipe[0], mf_credit_return};
      gram_credit_pipe <= {gram_credit_pipe[0], gram_credit_return};
    end
  end

  // feeder bus and tiles, one stage under each tile
  logic [TILES:0]        chain_valid;
  logic [TILES:0][15:0]  chain_tag;
  logic [TILES:0][47:0]  chain_data;

  assign chain_valid[0] = token_valid;
  assign chain_tag[0] = token_tag;
  assign chain_data[0] = token_data;

  for (genvar tile = 0; tile < TILES; tile++) begin : tiles
    logic         stage_slot_valid;
    logic         stage_rf_write;
    logic         tile_gram;
    logic         tile_bank;
    logic [7:0]   tile_mask;
    logic [127:0] tile_data;

    gme_feed_stage #(
      .INDEX(tile)
    ) feed_stage (
      .clk(core_clk),
      .rst_n(leaf_rst_n[LEAF_SEQUENCER]),
      .scan_en(scan_en),
      .in_slot_select(slot_select[tile]),
      .in_slot_gram(slot_gram[tile]),
      .in_slot_bank(slot_bank[tile]),
      .in_slot_mask(slot_mask[tile]),
      .in_slot_data(slot_data[tile]),
      .in_rf_select(rf_select[tile]),
      .in_rf_bank(rf_bank[tile]),
      .in_rf_address(rf_address[tile]),
      .in_rf_data(rf_data[tile]),
      .slot_valid(stage_slot_valid),
      .slot_gram(slot_gram[tile+1]),
      .slot_bank(slot_bank[tile+1]),
      .slot_mask(slot_mask[tile+1]),
      .slot_data(slot_data[tile+1]),
      .tile_gram(tile_gram),
      .tile_bank(tile_bank),
      .tile_mask(tile_mask),
      .tile_data(tile_data),
      .rf_write(stage_rf_write),
      .rf_bank(rf_bank[tile+1]),
      .rf_address(rf_address[tile+1]),
      .rf_data(rf_data[tile+1]),
      .pass_slot_select(slot_select[tile+1]),
      .pass_rf_select(rf_select[tile+1])
    );

    gme_tile tile_instance (
      .core_clk(core_clk),
      .rst_n(leaf_rst_n[LEAF_TILE+tile]),
      .feed_valid(stage_slot_valid),
      .feed_gram(tile_gram),
      .feed_bank(tile_bank),
      .feed_mask(tile_mask),
      .feed_data(tile_data),
      .rf_we(stage_rf_write),
      .rf_bank(rf_bank[tile+1]),
      .rf_addr(rf_address[tile+1]),
      .rf_wdata(rf_data[tile+1]),
      .chain_in_valid(chain_valid[tile]),
      .chain_in_tag(chain_tag[tile]),
      .chain_in_data(chain_data[tile]),
      .chain_out_valid(chain_valid[tile+1]),
      .chain_out_tag(chain_tag[tile+1]),
      .chain_out_data(chain_data[tile+1]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(4'd0),
      .scan_out()
    );
  end

  // collector
  logic        mf_push;
  logic [57:0] mf_entry;
  logic        gram_write;
  logic [2:0]  gram_slot;
  logic [5:0]  gram_entry;
  logic [63:0] gram_word;
  logic        gram_last;

  gme_collector collector (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_COLLECTOR]),
    .chain_valid(chain_valid[TILES]),
    .chain_tag(chain_tag[TILES][13:0]),
    .chain_data(chain_data[TILES]),
    .mf_push(mf_push),
    .mf_entry(mf_entry),
    .gram_write(gram_write),
    .gram_slot(gram_slot),
    .gram_entry(gram_entry),
    .gram_word(gram_word),
    .gram_last(gram_last)
  );

  // MF output
  logic [57:0] mf_head;
  logic        mf_valid;
  logic        mf_ready;

  gme_fifo #(
    .WIDTH(58),
    .DEPTH(MF_DEPTH)
  ) mf_queue (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_COLLECTOR]),
    .scan_en(scan_en),
    .push(mf_push),
    .push_data(mf_entry),
    .pop(mf_credit_return),
    .head(mf_head),
    .valid(mf_valid),
    .full()
  );

  assign mf_credit_return = mf_valid && mf_ready;

  logic [55:0] mf_tdata;
  logic [1:0]  mf_side;

  gme_stream_output #(
    .DATA_WIDTH(56),
    .SIDE_WIDTH(2)
  ) mf_port (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_COLLECTOR]),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .in_valid(mf_valid),
    .in_data(mf_head[55:0]),
    .in_side(mf_head[57:56]),
    .in_ready(mf_ready),
    .tvalid(m_mf_tvalid),
    .tdata(mf_tdata),
    .tside(mf_side),
    .tready(m_mf_tready)
  );

  assign m_mf_tdata = {8'd0, mf_tdata};
  assign m_mf_tuser = mf_side[1];
  assign m_mf_tlast = mf_side[0];

  // Gram buffer and output
  gme_gram_buffer gram_buffer (
    .clk(core_clk),
    .rst_n(leaf_rst_n[LEAF_GRAM]),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .write(gram_write),
    .write_slot(gram_slot),
    .write_entry(gram_entry),
    .write_word(gram_word),
    .write_last(gram_last),
    .credit_return(gram_credit_return),
    .m_gram_tvalid(m_gram_tvalid),
    .m_gram_tdata(m_gram_tdata),
    .m_gram_tlast(m_gram_tlast),
    .m_gram_tready(m_gram_tready)
  );

endmodule
