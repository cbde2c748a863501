module gme_tile_operands (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         start,
  input  logic [7:0]   start_mask,
  input  logic [127:0] start_sample,
  input  logic         read_sample,
  input  logic         read_valid,
  input  logic         read_load_b,
  input  logic [127:0] read_data_a,
  input  logic [127:0] read_data_b,
  output logic [127:0] operand_a,
  output logic [127:0] operand_b
);

  logic [7:0]   mask;
  logic         operand_a_clk;
  logic         operand_b_clk;
  logic [127:0] masked_a;

  // job mask
  always_ff @(posedge clk) begin
    if (start) begin
      mask <= start_mask;
    end
  end

  // operand registers
  for (genvar antenna = 0; antenna < 8; antenna++) begin : antennas
    assign masked_a[16*antenna +: 16] = mask[antenna] ? 16'd0 : read_data_a[16*antenna +: 16];
  end

  gme_clock_gate operand_a_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .clk_gated(operand_a_clk)
  );

  always_ff @(posedge operand_a_clk) begin
    operand_a <= masked_a;
  end

  // The sample is taken from the pin register, which holds it until the
  // tile's next job starts, at least eight cycles later.
  gme_clock_gate operand_b_gate (
    .clk(clk),
    .enable(read_load_b),
    .scan_en(scan_en),
    .clk_gated(operand_b_clk)
  );

  always_ff @(posedge operand_b_clk) begin
    operand_b <= read_sample ? start_sample : read_data_b;
  end

endmodule
