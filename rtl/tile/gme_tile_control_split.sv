module gme_tile_control_split #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             start_gram,
  input  logic             start_bank,
  output logic             read_valid,
  output logic             read_sample,
  output logic [15:0]      read_select_a,
  output logic [15:0]      read_select_b,
  output logic [7:0]       lane_antenna [LANES],
  output logic [LANES-1:0] lane_row_b,
  output logic             operand_valid,
  output logic             product_valid,
  output logic [LANES-1:0] product_high,
  output logic             tree_valid,
  output logic             partial_valid,
  output logic             partial_first,
  output logic             partial_last,
  output logic             contribution_valid
);

  logic       read_gram;
  logic       read_bank;
  logic [6:0] read_product;
  logic [2:0] read_layer_a;
  logic [2:0] read_layer_b;
  logic       read_half;
  logic       read_first;
  logic       read_last;
  logic       next_valid;
  logic       next_gram;
  logic       next_bank;
  logic [6:0] next_product;
  logic [2:0] next_layer_a;
  logic [2:0] next_layer_b;
  logic       next_half;
  logic       next_first;
  logic [2:0] next_row_a;
  logic [2:0] next_row_b;
  logic       next_row_b_valid;
  logic       next_last;

  logic [LANES-1:0] operand_high;
  logic             operand_first;
  logic             operand_last;
  logic             product_first;
  logic             product_last;
  logic             tree_first;
  logic             tree_last;

  // next read step
  always_comb begin
    next_valid = read_valid;
    next_gram = read_gram;
    next_bank = read_bank;
    next_product = read_product;
    next_layer_a = read_layer_a;
    next_layer_b = read_layer_b;
    next_half = read_half;
    next_first = 1'b0;

    if (start) begin
      next_valid = 1'b1;
      next_gram = start_gram;
      next_bank = start_bank;
      next_product = 7'd0;
      next_layer_a = 3'd0;
      next_layer_b = 3'd0;
      next_half = 1'b0;
      next_first = 1'b1;
    end else if (read_valid && read_gram) begin
      next_half = !read_half;

      if (read_half) begin
        if (read_layer_a == 3'd7) begin
          next_valid = 1'b0;
        end

        if (read_layer_b != 3'd7) begin
          next_layer_b = read_layer_b + 3'd1;
        end else begin
          next_layer_a = read_layer_a + 3'd1;
          next_layer_b = read_layer_a + 3'd1;
        end
      end
    end else if (read_valid) begin
      next_product = read_product + 7'(LANES);

      if (next_product >= 7'd64) begin
        next_valid = 1'b0;
      end
    end
  end

  // rows, and the step that completes an output
  assign next_row_a = next_gram ? next_layer_a : next_product[5:3];
  assign next_row_b = next_gram ? next_layer_b : next_product[5:3] + 3'd1;
  assign next_row_b_valid = next_gram || (next_product[5:3] != 3'd7 && 4'(next_product[2:0]) + 4'(LANES) > 4'd8);
  assign next_last = next_gram ? next_half : 4'(next_product[2:0]) + 4'(LANES) >= 4'd8;

  // read step registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_gram <= 1'b0;
      read_bank <= 1'b0;
      read_product <= 7'd0;
      read_layer_a <= 3'd0;
      read_layer_b <= 3'd0;
      read_half <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_sample <= 1'b0;
      read_select_a <= 16'd0;
      read_select_b <= 16'd0;
    end else begin
      read_valid <= next_valid;
      read_gram <= next_gram;
      read_bank <= next_bank;
      read_product <= next_product;
      read_layer_a <= next_layer_a;
      read_layer_b <= next_layer_b;
      read_half <= next_half;
      read_first <= next_first;
      read_last <= next_last;
      read_sample <= next_valid && !next_gram;
      read_select_a <= next_valid ? 16'd1 << {next_bank, next_row_a} : 16'd0;
      read_select_b <= next_valid && next_row_b_valid ? 16'd1 << {next_bank, next_row_b} : 16'd0;
    end
  end

  // Lane k takes product p+k of an MF step, antenna (p+k) mod 8 of row a or,
  // past the layer boundary, of row b. In a Gram step it takes antenna k, or
  // LANES+k in the second half. An idle lane gets no antenna.
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [3:0] offset;
    logic [2:0] antenna;
    logic       active;

    assign offset = 4'(next_product[2:0]) + 4'(lane);
    assign antenna = next_gram ? 3'(next_half ? LANES + lane : lane) : offset[2:0];
    assign active = next_gram ? (!next_half || LANES + lane < 8) : next_product + 7'(lane) < 7'd64;

    always_ff @(posedge clk) begin
      lane_antenna[lane] <= next_valid && active ? 8'd1 << antenna : 8'd0;
      lane_row_b[lane] <= !next_gram && offset[3];
    end
  end

  // valid and split pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      tree_valid <= 1'b0;
      partial_valid <= 1'b0;
      contribution_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
      product_valid <= operand_valid;
      tree_valid <= product_valid;
      partial_valid <= tree_valid;
      contribution_valid <= partial_valid && partial_last;
    end
  end

  always_ff @(posedge clk) begin
    operand_high <= lane_row_b;
    operand_first <= read_first;
    operand_last <= read_last;
    product_high <= operand_high;
    product_first <= operand_first;
    product_last <= operand_last;
    tree_first <= product_first;
    tree_last <= product_last;
    partial_first <= tree_first;
    partial_last <= tree_last;
  end

endmodule
