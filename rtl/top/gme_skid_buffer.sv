module gme_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int SECOND_LSB = 0,
  parameter int SECOND_WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic                    second_valid,
  output logic [SECOND_WIDTH-1:0] second_data
);

  logic [1:0]            entry_valid;
  logic [1:0][WIDTH-1:0] entry_data;
  logic                  write_select;
  logic                  read_select;
  logic                  push;
  logic                  pop;
  logic                  both_valid;
  logic                  one_valid;
  logic                  full_next;
  logic [WIDTH-1:0]      second_word;

  assign push = in_valid && in_ready;
  assign out_valid = entry_valid[read_select];
  assign out_data = entry_data[read_select];
  assign pop = out_valid && out_ready;

  // Only a few bits of the beat behind the head are given, since the top is
  // synthesized with its hierarchy and a full-width second read mux doubled
  // the load on read_select, the start of the sample input's longest paths.
  assign second_valid = entry_valid[!read_select];
  assign second_word = entry_data[!read_select];
  assign second_data = second_word[SECOND_LSB +: SECOND_WIDTH];

  // a free entry samples the pins in every cycle, so tvalid reaches only the
  // valid bits and the ready register
  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;

    gme_clock_gate gate (
      .clk(clk),
      .enable(!entry_valid[entry]),
      .scan_en(scan_en),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= in_data;
    end

    assign entry_data[entry] = entry_word;
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (pop && read_select == entry[0]) begin
          entry_valid[entry] <= 1'b0;
        end

        if (push && write_select == entry[0]) begin
          entry_valid[entry] <= 1'b1;
        end
      end

      write_select <= write_select ^ push;
      read_select <= read_select ^ pop;
    end
  end

  // ready register, with tvalid entering at the last gate
  assign both_valid = &entry_valid;
  assign one_valid = ^entry_valid;
  assign full_next = !pop && (both_valid || (one_valid && in_ready && in_valid));

  always_ff @(posedge clk) begin
    in_ready <= port_enable && !full_next;
  end

endmodule
