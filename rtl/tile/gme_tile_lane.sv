module gme_tile_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [15:0]        operand_a,
  input  logic [15:0]        operand_b,
  output logic signed [15:0] product_rr,
  output logic signed [15:0] product_ii,
  output logic signed [15:0] product_ri,
  output logic signed [15:0] product_ir
);

  logic signed [7:0] a_real;
  logic signed [7:0] a_imag;
  logic signed [7:0] b_real;
  logic signed [7:0] b_imag;
  logic              product_clk;

  assign a_real = operand_a[7:0];
  assign a_imag = operand_a[15:8];
  assign b_real = operand_b[7:0];
  assign b_imag = operand_b[15:8];

  gme_clock_gate product_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .clk_gated(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_rr <= a_real * b_real;
    product_ii <= a_imag * b_imag;
    product_ri <= a_real * b_imag;
    product_ir <= a_imag * b_real;
  end

endmodule
