module gme_tile_operands_split #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             start,
  input  logic             start_gram,
  input  logic [7:0]       start_mask,
  input  logic [127:0]     start_sample,
  input  logic             read_valid,
  input  logic             read_sample,
  input  logic [127:0]     read_data_a,
  input  logic [127:0]     read_data_b,
  input  logic [7:0]       lane_antenna [LANES],
  input  logic [LANES-1:0] lane_row_b,
  output logic [15:0]      operand_a [LANES],
  output logic [15:0]      operand_b [LANES]
);

  logic         sample_enable;
  logic         sample_clk;
  logic [127:0] sample;
  logic [7:0]   mask;
  logic [127:0] source_b;
  logic         operand_clk;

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

  assign source_b = read_sample ? sample : read_data_b;

  // lane operand select
  gme_clock_gate operand_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .clk_gated(operand_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [127:0] source_a;
    logic [15:0]  select_a;
    logic [15:0]  select_b;

    assign source_a = lane_row_b[lane] ? read_data_b : read_data_a;

    always_comb begin
      select_a = 16'd0;
      select_b = 16'd0;
      for (int antenna = 0; antenna < 8; antenna++) begin
        select_a |= {16{lane_antenna[lane][antenna] && !mask[antenna]}} & source_a[16*antenna +: 16];
        select_b |= {16{lane_antenna[lane][antenna]}} & source_b[16*antenna +: 16];
      end
    end

    always_ff @(posedge operand_clk) begin
      operand_a[lane] <= select_a;
      operand_b[lane] <= select_b;
    end
  end

endmodule
