module gme_tile_operands (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         start,
  input  logic         start_gram,
  input  logic [7:0]   start_mask,
  input  logic [127:0] start_sample,
  input  logic         read_valid,
  input  logic         read_sample,
  input  logic [127:0] read_data_a,
  input  logic [127:0] read_data_b,
  output logic [127:0] operand_a,
  output logic [127:0] operand_b
);

  logic         sample_enable;
  logic         sample_clk;
  logic [127:0] sample;
  logic [7:0]   mask;
  logic         operand_clk;
  logic [127:0] masked_a;

  // job sample and mask
  assign sample_enable = start && !start_gram;

  gme_clock_gate sample_gate (
    .clk(clk),
    .enable(sample_enable),
    .scan_en(scan_en),
    .clk_gated(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= start_sample;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mask <= start_mask;
    end
  end

  // operand registers
  for (genvar antenna = 0; antenna < 8; antenna++) begin : antennas
    assign masked_a[16*antenna +: 16] = mask[antenna] ? 16'd0 : read_data_a[16*antenna +: 16];
  end

  gme_clock_gate operand_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .clk_gated(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= masked_a;
    operand_b <= read_sample ? sample : read_data_b;
  end

endmodule
