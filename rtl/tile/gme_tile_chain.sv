module gme_tile_chain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               chain_in_valid,
  input  logic [15:0]        chain_in_tag,
  input  logic [47:0]        chain_in_data,
  input  logic               contribution_valid,
  input  logic signed [19:0] contribution_real,
  input  logic signed [19:0] contribution_imag,
  output logic               chain_out_valid,
  output logic [15:0]        chain_out_tag,
  output logic [47:0]        chain_out_data
);

  logic               token_valid;
  logic [15:0]        token_tag;
  logic [47:0]        token_data;
  logic signed [23:0] addend_real;
  logic signed [23:0] addend_imag;

  // west pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_tag <= chain_in_tag;
    token_data <= chain_in_data;
  end

  // contribution, zero between jobs
  assign addend_real = contribution_valid ? 24'(contribution_real) : 24'sd0;
  assign addend_imag = contribution_valid ? 24'(contribution_imag) : 24'sd0;

  // east pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_tag <= token_tag;
    chain_out_data[23:0] <= token_data[23:0] + addend_real;
    chain_out_data[47:24] <= token_data[47:24] + addend_imag;
  end

endmodule
