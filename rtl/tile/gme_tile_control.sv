module gme_tile_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       start_gram,
  input  logic       start_bank,
  output logic       read_valid,
  output logic       read_sample,
  output logic       read_bank,
  output logic [2:0] read_layer_a,
  output logic [2:0] read_layer_b,
  output logic       operand_valid,
  output logic       product_valid,
  output logic       tree_valid,
  output logic       contribution_valid
);

  logic read_gram;
  logic last_step;

  // Gram keeps a <= b, so MF and Gram both end on layer a 7
  assign last_step = read_layer_a == 3'd7;

  // job walk, one read step a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_gram <= 1'b0;
      read_bank <= 1'b0;
      read_layer_a <= 3'd0;
      read_layer_b <= 3'd0;
    end else if (start) begin
      read_valid <= 1'b1;
      read_gram <= start_gram;
      read_bank <= start_bank;
      read_layer_a <= 3'd0;
      read_layer_b <= 3'd0;
    end else if (read_valid) begin
      if (last_step) begin
        read_valid <= 1'b0;
      end

      if (read_gram && read_layer_b != 3'd7) begin
        read_layer_b <= read_layer_b + 3'd1;
      end else begin
        read_layer_a <= read_layer_a + 3'd1;
        read_layer_b <= read_layer_a + 3'd1;
      end
    end
  end

  assign read_sample = !read_gram;

  // contribution valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      tree_valid <= 1'b0;
      contribution_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
      product_valid <= operand_valid;
      tree_valid <= product_valid;
      contribution_valid <= tree_valid;
    end
  end

endmodule
