module gme_tile_tree (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               product_valid,
  input  logic               tree_valid,
  input  logic signed [15:0] product_rr [8],
  input  logic signed [15:0] product_ii [8],
  input  logic signed [15:0] product_ri [8],
  input  logic signed [15:0] product_ir [8],
  output logic signed [19:0] contribution_real,
  output logic signed [19:0] contribution_imag
);

  logic signed [16:0] lane_real [8];
  logic signed [16:0] lane_imag [8];
  logic signed [17:0] pair_real [4];
  logic signed [17:0] pair_imag [4];
  logic signed [18:0] quad_real [2];
  logic signed [18:0] quad_imag [2];
  logic               pair_clk;
  logic               contribution_clk;

  // conjugate combine, conj(a) * b
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    assign lane_real[lane] = product_rr[lane] + product_ii[lane];
    assign lane_imag[lane] = product_ri[lane] - product_ir[lane];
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
      pair_real[pair] <= lane_real[2*pair] + lane_real[2*pair+1];
      pair_imag[pair] <= lane_imag[2*pair] + lane_imag[2*pair+1];
    end
  end

  // last two levels
  gme_clock_gate contribution_gate (
    .clk(clk),
    .enable(tree_valid),
    .scan_en(scan_en),
    .clk_gated(contribution_clk)
  );

  for (genvar quad = 0; quad < 2; quad++) begin : quads
    assign quad_real[quad] = pair_real[2*quad] + pair_real[2*quad+1];
    assign quad_imag[quad] = pair_imag[2*quad] + pair_imag[2*quad+1];
  end

  always_ff @(posedge contribution_clk) begin
    contribution_real <= quad_real[0] + quad_real[1];
    contribution_imag <= quad_imag[0] + quad_imag[1];
  end

endmodule
