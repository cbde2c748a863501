module gme_gram_buffer #(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic        write,
  input  logic [2:0]  write_slot,
  input  logic [5:0]  write_entry,
  input  logic [63:0] write_word,
  input  logic        write_last,
  output logic        credit_return,
  output logic        m_gram_tvalid,
  output logic [63:0] m_gram_tdata,
  output logic        m_gram_tlast,
  input  logic        m_gram_tready
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] QUEUE_LIMIT = COUNT_WIDTH'(QUEUE_DEPTH);

  logic [3:0]             released;
  logic [2:0]             read_slot;
  logic [2:0]             read_row;
  logic [2:0]             read_column;
  logic [COUNT_WIDTH-1:0] outstanding;
  logic                   read_last;
  logic                   conflict;
  logic                   issue;

  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [63:0]      sram_write_data;
  logic [1:0][63:0] sram_read_data;
  logic             write_data_clk;

  logic        access_valid;
  logic        access_sram;
  logic        access_last;
  logic        output_valid;
  logic        output_sram;
  logic        output_last;
  logic        data_valid;
  logic [63:0] data_word;
  logic        data_last;
  logic        data_clk;

  logic [64:0] queue_head;
  logic        queue_valid;
  logic        queue_ready;
  logic        queue_pop;

  // collector writes cannot wait, so a read gives way when it wants the SRAM
  // that a write takes in the same cycle, which happens only when the reader
  // is two RBs behind because RB slots alternate between the two SRAMs
  assign read_last = read_row == 3'd7;
  assign conflict = write && write_slot[0] == read_slot[0];
  assign issue = released != 4'd0 && outstanding != QUEUE_LIMIT && !conflict;
  assign credit_return = issue && read_last;

  // reader, RBs in order, entries in row order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 4'd0;
      read_slot <= 3'd0;
      read_row <= 3'd0;
      read_column <= 3'd0;
      outstanding <= '0;
    end else begin
      released <= released + 4'(write && write_last) - 4'(issue && read_last);
      outstanding <= outstanding + COUNT_WIDTH'(issue) - COUNT_WIDTH'(queue_pop);

      if (issue) begin
        if (read_column != 3'd7) begin
          read_column <= read_column + 3'd1;
        end else begin
          read_row <= read_row + 3'd1;
          read_column <= read_row + 3'd1;
        end

        if (read_last) begin
          read_slot <= read_slot + 3'd1;
        end
      end
    end
  end

  // SRAM ports, address {slot, row, column}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 2'd0;
    end else begin
      for (int sram = 0; sram < 2; sram++) begin
        sram_enable[sram] <= (write && write_slot[0] == sram[0]) || (issue && read_slot[0] == sram[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 2; sram++) begin
      sram_write[sram] <= write && write_slot[0] == sram[0];
      sram_address[sram] <= write && write_slot[0] == sram[0] ? {write_slot[2:1], write_entry} : {read_slot[2:1], read_row, read_column};
    end
  end

  gme_clock_gate write_data_gate (
    .clk(clk),
    .enable(write),
    .scan_en(scan_en),
    .clk_gated(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    sram_write_data <= write_word;
  end

  for (genvar sram = 0; sram < 2; sram++) begin : srams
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

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      output_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= issue;
      output_valid <= access_valid;
      data_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_sram <= read_slot[0];
    access_last <= read_last;
    output_sram <= access_sram;
    output_last <= access_last;
  end

  gme_clock_gate data_gate (
    .clk(clk),
    .enable(output_valid),
    .scan_en(scan_en),
    .clk_gated(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_word <= sram_read_data[output_sram];
    data_last <= output_last;
  end

  // output queue, sized with the read latency so that m_gram can stream
  gme_fifo #(
    .WIDTH(65),
    .DEPTH(QUEUE_DEPTH)
  ) queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(data_valid),
    .push_data({data_last, data_word}),
    .pop(queue_pop),
    .head(queue_head),
    .valid(queue_valid),
    .full()
  );

  assign queue_pop = queue_valid && queue_ready;

  gme_stream_output #(
    .DATA_WIDTH(64),
    .SIDE_WIDTH(1)
  ) port_register (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .in_valid(queue_valid),
    .in_data(queue_head[63:0]),
    .in_side(queue_head[64]),
    .in_ready(queue_ready),
    .tvalid(m_gram_tvalid),
    .tdata(m_gram_tdata),
    .tside(m_gram_tlast),
    .tready(m_gram_tready)
  );

endmodule
