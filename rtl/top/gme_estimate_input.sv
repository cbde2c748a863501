module gme_estimate_input (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 beat_valid,
  input  logic [7:0]           beat_user,
  input  logic                 beat_last,
  output logic                 beat_ready,
  input  logic                 flush,
  input  logic                 restart,
  input  logic                 behind_set,
  input  logic                 slot_error,
  input  logic                 sample_slot_start,
  input  logic                 sample_slot_parity,
  input  logic                 sample_dropped,
  input  logic                 sample_dropped_beat,
  input  logic                 sample_beat_last,
  input  logic                 sample_in_sync,
  input  logic                 sample_slot_waiting,
  output logic                 relock,
  output logic                 abandon,
  output logic                 est_error,
  output logic                 write_valid,
  output logic [1:0]           write_sram,
  output logic [7:0]           write_address,
  input  logic                 write_accept,
  output logic                 in_sync,
  output logic [1:0]           group_open,
  output logic [1:0]           group_complete,
  output logic [1:0]           group_paired,
  output logic [1:0]           group_taken,
  output logic [1:0][3:0]      group_half,
  output logic [1:0][1:0]      group_size,
  output logic [1:0]           group_slot_start,
  output logic [1:0]           group_parity,
  output logic [1:0][3:0][3:0] group_exponent,
  input  logic                 pair,
  input  logic                 pair_slot,
  input  logic                 take,
  input  logic                 take_slot,
  input  logic                 region_free,
  input  logic                 region_free_half,
  input  logic [1:0]           region_free_sram
);

  logic       in_group;
  logic       write_slot;
  logic       slot_parity;
  logic [5:0] antenna;
  logic [1:0] rb;
  logic       half;

  logic       beat_slot_start;
  logic       opens_group;
  logic       discards;
  logic [1:0] size;
  logic       last_beat;
  logic       accept;
  logic       writes;
  logic       closes_group;
  logic [1:0] release_slot;
  logic       clear;
  logic       takes_slot_start;
  logic       behind_record;
  logic       behind;
  logic       skip;
  logic       skip_next;
  logic       holds;
  logic        passed_valid;
  logic        dropped_seen;
  logic        given_up;
  logic        given_up_parity;
  logic        late_start;
  logic        tracking;
  logic        counting;
  logic        exceeded;
  logic [6:0]  dropped_beats;
  logic [15:0] est_rbs;
  logic [15:0] sample_rbs;
  logic        sample_rb_open;
  logic        sample_rb_start;
  logic [7:0] region_busy;
  logic [3:0] slot_halves;
  logic       rb_first;
  logic       region_wait;
  logic       write_half;

  assign beat_slot_start = beat_user[6];
  assign clear = flush || restart;

  // a group opens at a slot start when out of sync, else at the beat after a group
  assign opens_group = in_sync ? !in_group : beat_slot_start && !skip;
  assign discards = !in_sync && (!beat_slot_start || skip);
  assign size = opens_group ? beat_user[5:4] : group_size[write_slot];
  assign last_beat = antenna == 6'd63 && rb == size && half;

  // while the sample input is out of sync, a slot start waits for a sample
  // slot start still to be judged, and with none left it relocks, because the
  // lead rule then says that the slot held here can no longer pair
  assign holds = !sample_in_sync && sample_slot_waiting && opens_group && beat_slot_start;
  assign relock = !sample_in_sync && !sample_slot_waiting && in_sync && beat_valid && beat_slot_start;

  // While the sample input drops, two groups held and a beat that opens a
  // third group without slot start mean a slot of three groups or more,
  // whose next sample RB the upstream may hold until that third group is in.
  // The held groups are given up unless the slot's sample slot start is
  // known to be still to come: after reset while no sample beat was dropped
  // and no sample slot start taken, or while tracking after the late sample
  // slot start of the slot given up last, until the sample input has started
  // more RBs than that slot had estimate RBs, or its RBs reached the count's
  // limit.
  assign abandon = !sample_in_sync && !sample_slot_waiting && in_sync && beat_valid && opens_group && !beat_slot_start
                   && group_open[write_slot]
                   && (tracking ? exceeded : passed_valid || dropped_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_seen <= 1'b0;
    end else if (sample_dropped) begin
      dropped_seen <= 1'b1;
    end
  end

  // the late sample slot start of the slot given up last
  assign late_start = sample_slot_start && given_up && sample_slot_parity == given_up_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_valid <= 1'b0;
      given_up <= 1'b0;
      given_up_parity <= 1'b0;
      tracking <= 1'b0;
    end else if (sample_slot_start) begin
      passed_valid <= 1'b1;
      given_up <= 1'b0;
      tracking <= late_start;
    end else if (abandon) begin
      passed_valid <= 1'b1;
      given_up <= 1'b1;
      given_up_parity <= group_parity[write_slot];
      tracking <= 1'b0;
    end else if (relock) begin
      given_up <= 1'b0;
      tracking <= 1'b0;
    end
  end

  // Estimate RBs of the slot given up: those of the two groups held, and one
  // for every 128 beats dropped after the give-up up to the next slot-start
  // beat, that of the give-up included. RBs that the sample input starts from
  // the late slot start on while it drops, that one included. Both hold at
  // their limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      dropped_beats <= 7'd0;
      est_rbs <= 16'd0;
    end else if (abandon) begin
      counting <= 1'b1;
      dropped_beats <= 7'd0;
      est_rbs <= {14'd0, group_size[0]} + {14'd0, group_size[1]} + 16'd2;
    end else begin
      counting <= counting && !takes_slot_start;
      dropped_beats <= dropped_beats + {6'd0, counting && accept && discards && !beat_slot_start};
      est_rbs <= est_rbs + {15'd0, counting && accept && discards && !beat_slot_start && &dropped_beats && !(&est_rbs)};
    end
  end

  // compared a cycle late, off the restart's path, while the third group waits
  always_ff @(posedge clk) begin
    if (!rst_n || late_start || abandon) begin
      exceeded <= 1'b0;
    end else begin
      exceeded <= sample_rbs > est_rbs || &est_rbs;
    end
  end

  assign sample_rb_start = sample_dropped_beat && !sample_rb_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_rb_open <= 1'b0;
      sample_rbs <= 16'd0;
    end else begin
      sample_rb_open <= sample_dropped_beat ? !sample_beat_last : sample_rb_open;
      sample_rbs <= late_start ? 16'd1 : sample_rbs + {15'd0, sample_rb_start && !(&sample_rbs)};
    end
  end

  // Each SRAM holds one RB of a group in either half, so the first beat of an
  // RB takes the half of its group slot, or the other half where that one
  // still holds an RB not yet loaded, and waits while both do.
  assign rb_first = antenna == 6'd0 && !half;
  assign slot_halves = write_slot ? group_half[1] : group_half[0];
  assign region_wait = rb_first && region_busy[{1'b0, rb}] && region_busy[{1'b1, rb}];
  assign write_half = rb_first ? (region_busy[{write_slot, rb}] ? !write_slot : write_slot) : slot_halves[rb];

  assign write_valid = beat_valid && !discards && !holds && !relock && !abandon && !region_wait
                       && !(opens_group && group_open[write_slot]);
  assign write_sram = rb;
  assign write_address = {write_half, antenna, half};
  assign beat_ready = discards || (write_valid && write_accept);

  assign accept = beat_valid && beat_ready;
  assign writes = accept && !discards;
  assign est_error = writes && beat_last != last_beat;
  assign closes_group = writes && last_beat && beat_last && !clear;
  assign takes_slot_start = accept && beat_slot_start;

  // estimate slot start behind a sample slot start, skipped if that one is
  // dropped or is a framing error
  assign behind = behind_record || behind_set;

  always_comb begin
    if (slot_error) begin
      skip_next = behind;
    end else if (flush) begin
      skip_next = 1'b0;
    end else if (restart) begin
      skip_next = behind;
    end else begin
      skip_next = skip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_record <= 1'b0;
      skip <= 1'b0;
    end else begin
      behind_record <= behind && !takes_slot_start && !sample_slot_start;
      skip <= skip_next && !takes_slot_start;
    end
  end

  // beat position: antenna, then RB, then half
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      in_sync <= 1'b0;
      in_group <= 1'b0;
      write_slot <= 1'b0;
      antenna <= 6'd0;
      rb <= 2'd0;
      half <= 1'b0;
    end else if (writes) begin
      in_sync <= 1'b1;
      in_group <= !closes_group;
      write_slot <= write_slot ^ closes_group;
      half <= !half;

      if (half) begin
        rb <= rb == size ? 2'd0 : rb + 2'd1;

        if (rb == size) begin
          antenna <= antenna + 6'd1;
        end
      end
    end
  end

  // slot parity carries over the groups of a slot
  always_ff @(posedge clk) begin
    if (writes && opens_group && beat_slot_start) begin
      slot_parity <= beat_user[7];
    end
  end

  // SRAM halves that hold an RB not yet loaded, indexed {half, SRAM}
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      region_busy <= 8'd0;
    end else begin
      for (int region = 0; region < 8; region++) begin
        if (writes && rb_first && {write_half, rb} == region[2:0]) begin
          region_busy[region] <= 1'b1;
        end else if (region_free && {region_free_half, region_free_sram} == region[2:0]) begin
          region_busy[region] <= 1'b0;
        end
      end
    end
  end

  // group slots, one per group parity; a group keeps its slot until it is
  // paired and its loads have begun, since the loads then carry its size,
  // exponents and halves
  for (genvar slot = 0; slot < 2; slot++) begin : slots
    assign release_slot[slot] = group_paired[slot] && group_taken[slot];

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        group_open[slot] <= 1'b0;
        group_complete[slot] <= 1'b0;
        group_paired[slot] <= 1'b0;
        group_taken[slot] <= 1'b0;
      end else if (release_slot[slot]) begin
        group_open[slot] <= 1'b0;
        group_complete[slot] <= 1'b0;
        group_paired[slot] <= 1'b0;
        group_taken[slot] <= 1'b0;
      end else begin
        if (writes && opens_group && write_slot == slot[0]) begin
          group_open[slot] <= 1'b1;
        end

        if (closes_group && write_slot == slot[0]) begin
          group_complete[slot] <= 1'b1;
        end

        if (pair && pair_slot == slot[0]) begin
          group_paired[slot] <= 1'b1;
        end

        if (take && take_slot == slot[0]) begin
          group_taken[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (writes && opens_group && write_slot == slot[0]) begin
        group_size[slot] <= beat_user[5:4];
        group_slot_start[slot] <= beat_slot_start;
        group_parity[slot] <= beat_slot_start ? beat_user[7] : slot_parity;
      end

      if (writes && rb_first && write_slot == slot[0]) begin
        group_exponent[slot][rb] <= beat_user[3:0];
        group_half[slot][rb] <= write_half;
      end
    end
  end

endmodule
