module gme_tile_tree_split #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               product_valid,
  input  logic [LANES-1:0]   product_high,
  input  logic               tree_valid,
  input  logic               partial_valid,
  input  logic               partial_first,
  input  logic               partial_last,
  input  logic signed [15:0] product_rr [LANES],
  input  logic signed [15:0] product_ii [LANES],
  input  logic signed [15:0] product_ri [LANES],
  input  logic signed [15:0] product_ir [LANES],
  output logic signed [19:0] contribution_real,
  output logic signed [19:0] contribution_imag
);

  logic signed [16:0] low_real [8];
  logic signed [16:0] low_imag [8];
  logic signed [16:0] high_real [8];
  logic signed [16:0] high_imag [8];
  logic signed [17:0] low_pair_real [4];
  logic signed [17:0] low_pair_imag [4];
  logic signed [17:0] high_pair_real [4];
  logic signed [17:0] high_pair_imag [4];
  logic signed [18:0] low_quad_real [2];
  logic signed [18:0] low_quad_imag [2];
  logic signed [18:0] high_quad_real [2];
  logic signed [18:0] high_quad_imag [2];
  logic signed [19:0] partial_low_real;
  logic signed [19:0] partial_low_imag;
  logic signed [19:0] partial_high_real;
  logic signed [19:0] partial_high_imag;
  logic signed [19:0] accumulator_real;
  logic signed [19:0] accumulator_imag;
  logic signed [19:0] joined_real;
  logic signed [19:0] joined_imag;
  logic               pair_clk;
  logic               partial_clk;
  logic               accumulator_clk;
  logic               contribution_enable;
  logic               contribution_clk;

  // conjugate combine, split at the layer boundary; lanes past LANES read as zero
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    if (lane < LANES) begin : used
      logic signed [16:0] lane_real;
      logic signed [16:0] lane_imag;

      assign lane_real = product_rr[lane] + product_ii[lane];
      assign lane_imag = product_ri[lane] - product_ir[lane];
      assign low_real[lane] = product_high[lane] ? 17'sd0 : lane_real;
      assign low_imag[lane] = product_high[lane] ? 17'sd0 : lane_imag;
      assign high_real[lane] = product_high[lane] ? lane_real : 17'sd0;
      assign high_imag[lane] = product_high[lane] ? lane_imag : 17'sd0;
    end else begin : absent
      assign low_real[lane] = 17'sd0;
      assign low_imag[lane] = 17'sd0;
      assign high_real[lane] = 17'sd0;
      assign high_imag[lane] = 17'sd0;
    end
  end

  // first level
  gme_clock_gate pair_gate (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .clk_gated(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      low_pair_real[pair] <= low_real[2*pair] + low_real[2*pair+1];
      low_pair_imag[pair] <= low_imag[2*pair] + low_imag[2*pair+1];
      high_pair_real[pair] <= high_real[2*pair] + high_real[2*pair+1];
      high_pair_imag[pair] <= high_imag[2*pair] + high_imag[2*pair+1];
    end
  end

  // last two levels
  gme_clock_gate partial_gate (
    .clk(clk),
    .enable(tree_valid),
    .scan_en(scan_en),
    .clk_gated(partial_clk)
  );

  for (genvar quad = 0; quad < 2; quad++) begin : quads
    assign low_quad_real[quad] = low_pair_real[2*quad] + low_pair_real[2*quad+1];
    assign low_quad_imag[quad] = low_pair_imag[2*quad] + low_pair_imag[2*quad+1];
    assign high_quad_real[quad] = high_pair_real[2*quad] + high_pair_real[2*quad+1];
    assign high_quad_imag[quad] = high_pair_imag[2*quad] + high_pair_imag[2*quad+1];
  end

  always_ff @(posedge partial_clk) begin
    partial_low_real <= low_quad_real[0] + low_quad_real[1];
    partial_low_imag <= low_quad_imag[0] + low_quad_imag[1];
    partial_high_real <= high_quad_real[0] + high_quad_real[1];
    partial_high_imag <= high_quad_imag[0] + high_quad_imag[1];
  end

  // The low part closes the layer that the accumulator holds, and the high
  // part opens the next. The accumulator is not reset, so the first step of a
  // job ignores it.
  assign joined_real = (partial_first ? 20'sd0 : accumulator_real) + partial_low_real;
  assign joined_imag = (partial_first ? 20'sd0 : accumulator_imag) + partial_low_imag;

  gme_clock_gate accumulator_gate (
    .clk(clk),
    .enable(partial_valid),
    .scan_en(scan_en),
    .clk_gated(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_real <= partial_last ? partial_high_real : joined_real;
    accumulator_imag <= partial_last ? partial_high_imag : joined_imag;
  end

  assign contribution_enable = partial_valid && partial_last;

  gme_clock_gate contribution_gate (
    .clk(clk),
    .enable(contribution_enable),
    .scan_en(scan_en),
    .clk_gated(contribution_clk)
  );

  always_ff @(posedge contribution_clk) begin
    contribution_real <= joined_real;
    contribution_imag <= joined_imag;
  end

endmodule
