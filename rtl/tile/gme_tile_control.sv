module gme_tile_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_gram,
  input  logic        start_bank,
  output logic        read_valid,
  output logic        read_sample,
  output logic        read_load_b,
  output logic [15:0] read_select_a,
  output logic [15:0] read_select_b,
  output logic        operand_valid,
  output logic        product_valid,
  output logic        tree_valid,
  output logic        contribution_valid
);

  logic       read_gram;
  logic       read_bank;
  logic [2:0] read_layer_a;
  logic [2:0] read_layer_b;
  logic       next_valid;
  logic       next_gram;
  logic       next_bank;
  logic [2:0] next_layer_a;
  logic [2:0] next_layer_b;

  // next read step
  always_comb begin
    next_valid = read_valid;
    next_gram = read_gram;
    next_bank = read_bank;
    next_layer_a = read_layer_a;
    next_layer_b = read_layer_b;

    if (start) begin
      next_valid = 1'b1;
      next_gram = start_gram;
      next_bank = start_bank;
      next_layer_a = 3'd0;
      next_layer_b = 3'd0;
    end else if (read_valid) begin
      // Gram keeps a <= b, so MF and Gram both end on layer a 7
      if (read_layer_a == 3'd7) begin
        next_valid = 1'b0;
      end

      if (read_gram && read_layer_b != 3'd7) begin
        next_layer_b = read_layer_b + 3'd1;
      end else begin
        next_layer_a = read_layer_a + 3'd1;
        next_layer_b = read_layer_a + 3'd1;
      end
    end
  end

  // The row selects are registered one-hot, bit 8*bank+layer, because the
  // read mux fans each select out to 128 bits. The load flag lets operand b
  // take the sample at the first matched-filter step and hold it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_gram <= 1'b0;
      read_bank <= 1'b0;
      read_layer_a <= 3'd0;
      read_layer_b <= 3'd0;
      read_sample <= 1'b0;
      read_load_b <= 1'b0;
      read_select_a <= 16'd0;
      read_select_b <= 16'd0;
    end else begin
      read_valid <= next_valid;
      read_gram <= next_gram;
      read_bank <= next_bank;
      read_layer_a <= next_layer_a;
      read_layer_b <= next_layer_b;
      read_sample <= next_valid && !next_gram;
      read_load_b <= next_valid && (next_gram || start);
      read_select_a <= next_valid ? 16'd1 << {next_bank, next_layer_a} : 16'd0;
      read_select_b <= next_valid && next_gram ? 16'd1 << {next_bank, next_layer_b} : 16'd0;
    end
  end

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
