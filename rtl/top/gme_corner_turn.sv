module gme_corner_turn (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic [1:0]           write_sram,
  input  logic [7:0]           write_address,
  input  logic [63:0]          write_data,
  output logic                 write_accept,
  input  logic                 flush,
  input  logic [1:0]           group_complete,
  input  logic [1:0]           group_taken,
  input  logic [1:0][1:0]      group_size,
  input  logic [1:0][3:0][3:0] group_exponent,
  input  logic [1:0][3:0]      group_half,
  output logic                 take,
  output logic                 take_slot,
  output logic                 region_free,
  output logic                 region_free_half,
  output logic [1:0]           region_free_sram,
  input  logic                 swap,
  output logic                 next_ready,
  output logic                 next_bank,
  output logic [3:0]           next_exponent,
  output logic [7:0]           rf_select,
  output logic                 rf_bank,
  output logic [3:0]           rf_address,
  output logic [63:0]          rf_data
);

  logic       active;
  logic [6:0] word;
  logic       slot;
  logic [1:0] rb;
  logic       start;
  logic       reading;
  logic       last_word;
  logic       load_address_half;
  logic       in_group;
  logic       load_half;
  logic [1:0] load_size;
  logic [3:0][3:0] load_exponent;
  logic [3:0] load_halves;
  logic [3:0][3:0] slot_exponent;
  logic [3:0] slot_halves;

  logic [3:0]       sram_enable;
  logic [3:0]       sram_write;
  logic [3:0][7:0]  sram_address;
  logic [63:0]      sram_write_data;
  logic [3:0][63:0] sram_read_data;
  logic             write_data_clk;

  logic       read_valid;
  logic [6:0] read_word;
  logic [1:0] read_sram;
  logic       read_last;
  logic       data_valid;
  logic [6:0] data_word;
  logic [1:0] data_sram;
  logic       data_last;

  // A load of one RB reads its SRAM for 128 cycles and has priority over
  // estimate writes to that SRAM. The first load of a group takes the
  // group's size, exponents and halves, so that its group slot can be freed
  // once it is paired, and each load frees the SRAM half that it read.
  assign start = !active && !read_last && !data_last && !next_ready
                 && (in_group || (group_complete[slot] && !group_taken[slot]));
  assign take = start && !in_group;
  assign take_slot = slot;
  assign reading = active || start;
  assign last_word = word == 7'd127;
  assign write_accept = !(reading && write_sram == rb);
  assign slot_exponent = slot ? group_exponent[1] : group_exponent[0];
  assign slot_halves = slot ? group_half[1] : group_half[0];
  assign load_half = take ? slot_halves[0] : load_halves[rb];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active <= 1'b0;
      word <= 7'd0;
      slot <= 1'b0;
      rb <= 2'd0;
      in_group <= 1'b0;
    end else if (reading) begin
      active <= !last_word;
      word <= word + 7'd1;

      if (last_word) begin
        rb <= rb == load_size ? 2'd0 : rb + 2'd1;
        slot <= slot ^ (rb == load_size);
        in_group <= rb != load_size;
      end else if (take) begin
        in_group <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      load_size <= group_size[slot];
      load_exponent <= slot_exponent;
      load_halves <= slot_halves;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_address_half <= 1'b0;
    end else if (start) begin
      load_address_half <= load_half;
    end
  end

  assign region_free = !flush && reading && last_word;
  assign region_free_half = load_address_half;
  assign region_free_sram = rb;

  always_ff @(posedge clk) begin
    if (start) begin
      next_exponent <= take ? slot_exponent[0] : load_exponent[rb];
    end
  end

  // SRAM ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 4'd0;
    end else begin
      for (int sram = 0; sram < 4; sram++) begin
        sram_enable[sram] <= (reading && rb == sram[1:0]) || (write_valid && write_accept && write_sram == sram[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 4; sram++) begin
      sram_write[sram] <= !(reading && rb == sram[1:0]);
      sram_address[sram] <= reading && rb == sram[1:0] ? {start ? load_half : load_address_half, word} : write_address;
    end
  end

  gme_clock_gate write_data_gate (
    .clk(clk),
    .enable(write_valid && write_accept),
    .scan_en(scan_en),
    .clk_gated(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    sram_write_data <= write_data;
  end

  for (genvar sram = 0; sram < 4; sram++) begin : srams
    gme_sram_256x64 ram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(sram_enable[sram]),
      .write(sram_write[sram]),
      .address(sram_address[sram]),
      .write_data(sram_write_data),
      .read_data(sram_read_data[sram])
    );
  end

  // read pipeline, the SRAM data is registered in the first feeder stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= reading;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= word;
    read_sram <= rb;
    data_word <= read_word;
    data_sram <= read_sram;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_last <= 1'b0;
      data_last <= 1'b0;
    end else begin
      read_last <= reading && last_word;
      data_last <= read_last;
    end
  end

  assign rf_select = data_valid ? 8'd1 << data_word[6:4] : 8'd0;
  assign rf_address = data_word[3:0];
  assign rf_data = sram_read_data[data_sram];

  // bank handover, the sequencer swaps when it starts the loaded RB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
      next_bank <= 1'b0;
    end else begin
      if (swap) begin
        next_ready <= 1'b0;
        next_bank <= !next_bank;
      end else if (flush) begin
        next_ready <= 1'b0;
      end else if (data_valid && data_last) begin
        next_ready <= 1'b1;
      end
    end
  end

  assign rf_bank = next_bank;

endmodule
