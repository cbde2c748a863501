module gme_sample_input (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            beat_valid,
  input  logic [7:4]      beat_user,
  input  logic            beat_last,
  output logic            beat_ready,
  output logic            in_sync,
  output logic            takes_slot_start,
  output logic            slot_dropped,
  input  logic            est_in_sync,
  input  logic [1:0]      group_open,
  input  logic [1:0]      group_paired,
  input  logic [1:0][1:0] group_size,
  input  logic [1:0]      group_slot_start,
  input  logic [1:0]      group_parity,
  output logic            group_pair,
  output logic            group_pair_slot,
  input  logic            flush,
  output logic            sample_error,
  input  logic            fifo_space,
  output logic            fifo_load,
  output logic            fifo_write,
  output logic            fifo_commit,
  output logic            fifo_drop,
  input  logic            event_space,
  output logic            event_push,
  output logic [1:0]      event_kind,
  input  logic            context_space,
  output logic            context_push,
  input  logic            response_space,
  output logic            config_valid,
  output logic            config_in_rb,
  output logic            set_partial_re,
  output logic            set_sample_framing,
  output logic            set_resync,
  output logic            count_re,
  output logic            count_rb
);

  localparam logic [1:0] EVENT_RE = 2'd0;
  localparam logic [1:0] EVENT_RB = 2'd1;
  localparam logic [1:0] EVENT_RESPONSE = 2'd2;

  logic       in_rb;
  logic       group_slot;
  logic [1:0] group_size_current;
  logic [2:0] rb_started;
  logic [2:0] re_beat;

  logic       beat_config;
  logic       beat_group_start;
  logic       beat_slot_start;
  logic       beat_parity;
  logic       target;
  logic       target_ready;
  logic       all_started;
  logic       first_beat;
  logic       early_group;
  logic       missing_group;
  logic       slot_mismatch;
  logic       framing_error;
  logic       waits_for_group;
  logic       resync_attempt;
  logic       resync_match;
  logic       opens_rb;
  logic       continues_rb;
  logic       accept;
  logic       sample_accept;
  logic       store;
  logic       ends_rb;
  logic       completes_re;
  logic       new_group;

  assign beat_config = beat_user[4];
  assign beat_group_start = beat_user[5] || beat_user[6];
  assign beat_slot_start = beat_user[6];
  assign beat_parity = beat_user[7];

  // group pairing and framing checks at the first beat of an RB
  assign target = in_sync && !group_slot;
  assign target_ready = group_open[target] && !group_paired[target];
  assign all_started = rb_started == {1'b0, group_size_current} + 3'd1;
  assign first_beat = in_sync && !in_rb;

  assign early_group = beat_group_start && !all_started;
  assign missing_group = !beat_group_start && all_started;
  assign slot_mismatch = beat_group_start && (beat_slot_start ? beat_parity != group_parity[target] : group_slot_start[target]);
  assign framing_error = first_beat && (early_group || missing_group || (target_ready && slot_mismatch));
  assign waits_for_group = first_beat && beat_group_start && !early_group && !target_ready;

  assign resync_attempt = !in_sync && beat_slot_start;
  assign resync_match = est_in_sync && target_ready && beat_parity == group_parity[target];

  assign opens_rb = (first_beat && !framing_error && !waits_for_group) || (resync_attempt && resync_match);
  assign continues_rb = in_sync && in_rb;
  assign new_group = !in_sync || beat_group_start;

  // pop
  always_comb begin
    if (beat_config) begin
      beat_ready = response_space && event_space;
    end else if (waits_for_group) begin
      beat_ready = 1'b0;
    end else if (opens_rb) begin
      beat_ready = fifo_space && event_space && context_space;
    end else if (continues_rb) begin
      beat_ready = fifo_space && event_space;
    end else begin
      beat_ready = 1'b1;
    end
  end

  assign accept = beat_valid && beat_ready;
  assign sample_accept = accept && !beat_config;
  assign sample_error = sample_accept && framing_error;

  // a beat taken in the cycle of a flush is dropped with the RB it belongs to
  assign store = sample_accept && (opens_rb || continues_rb) && !flush;
  assign ends_rb = store && beat_last;
  assign completes_re = store && continues_rb && re_beat == 3'd7;

  assign fifo_load = sample_accept && (opens_rb || continues_rb);
  assign fifo_write = store && !(ends_rb && !completes_re);
  assign fifo_commit = completes_re;
  assign fifo_drop = flush || (ends_rb && !completes_re);

  // events in stream order, at most one a cycle
  assign config_valid = accept && beat_config;
  assign config_in_rb = in_sync && in_rb;
  assign context_push = store && opens_rb;
  assign event_push = config_valid || context_push || completes_re;

  always_comb begin
    if (beat_config) begin
      event_kind = EVENT_RESPONSE;
    end else if (opens_rb) begin
      event_kind = EVENT_RB;
    end else begin
      event_kind = EVENT_RE;
    end
  end

  assign group_pair = context_push && new_group;
  assign group_pair_slot = target;

  // status and counters
  assign set_partial_re = ends_rb && !completes_re;
  assign set_sample_framing = sample_error;
  assign set_resync = sample_accept && resync_attempt && (!resync_match || flush);
  assign count_re = completes_re;
  assign count_rb = ends_rb;

  // slot start taken, and dropped to resynchronize
  assign takes_slot_start = sample_accept && beat_slot_start;
  assign slot_dropped = sample_accept && resync_attempt && !resync_match && !flush;

  // stream state
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      in_sync <= 1'b0;
      in_rb <= 1'b0;
      re_beat <= 3'd0;
    end else if (store) begin
      in_sync <= 1'b1;
      in_rb <= !beat_last;
      re_beat <= beat_last ? 3'd0 : re_beat + 3'd1;
    end
  end

  // position in the estimate groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_slot <= 1'b0;
      group_size_current <= 2'd0;
      rb_started <= 3'd0;
    end else if (context_push) begin
      if (new_group) begin
        group_slot <= target;
        group_size_current <= group_size[target];
        rb_started <= 3'd1;
      end else begin
        rb_started <= rb_started + 3'd1;
      end
    end
  end

endmodule
