module gme_tile #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         feed_valid,
  input  logic         feed_gram,
  input  logic         feed_bank,
  input  logic [7:0]   feed_mask,
  input  logic [127:0] feed_data,
  input  logic         rf_we,
  input  logic         rf_bank,
  input  logic [3:0]   rf_addr,
  input  logic [63:0]  rf_wdata,
  input  logic         chain_in_valid,
  input  logic [15:0]  chain_in_tag,
  input  logic [47:0]  chain_in_data,
  output logic         chain_out_valid,
  output logic [15:0]  chain_out_tag,
  output logic [47:0]  chain_out_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // an unsupported lane count stops elaboration on the missing module
  if (LANES < 6 || LANES > 8) begin : unsupported_lanes
    gme_tile_lanes_unsupported unsupported ();
  end

  logic               rst_n_q;
  logic               feed_clk;
  logic               write_clk;
  logic               feed_valid_q;
  logic               feed_gram_q;
  logic               feed_bank_q;
  logic [7:0]         feed_mask_q;
  logic [127:0]       feed_data_q;
  logic               rf_we_q;
  logic               rf_bank_q;
  logic [3:0]         rf_addr_q;
  logic [63:0]        rf_wdata_q;

  logic [15:0]        read_select_a;
  logic [15:0]        read_select_b;
  logic [127:0]       read_data_a;
  logic [127:0]       read_data_b;
  logic               contribution_valid;
  logic signed [19:0] contribution_real;
  logic signed [19:0] contribution_imag;

  // south pin registers
  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // a slot or write sampled while rst_n_q is low is dropped
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      feed_valid_q <= 1'b0;
      rf_we_q <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
      rf_we_q <= rf_we;
    end
  end

  // The job and write fields are read only with their valid, so their pin
  // registers load only in cycles that carry one.
  gme_clock_gate feed_gate (
    .clk(core_clk),
    .enable(feed_valid),
    .scan_en(scan_en),
    .clk_gated(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_gram_q <= feed_gram;
    feed_bank_q <= feed_bank;
    feed_mask_q <= feed_mask;
    feed_data_q <= feed_data;
  end

  gme_clock_gate write_gate (
    .clk(core_clk),
    .enable(rf_we),
    .scan_en(scan_en),
    .clk_gated(write_clk)
  );

  always_ff @(posedge write_clk) begin
    rf_bank_q <= rf_bank;
    rf_addr_q <= rf_addr;
    rf_wdata_q <= rf_wdata;
  end

  // register file
  gme_tile_regfile regfile (
    .clk(core_clk),
    .scan_en(scan_en),
    .write_enable(rf_we_q),
    .write_bank(rf_bank_q),
    .write_address(rf_addr_q),
    .write_data(rf_wdata_q),
    .read_select_a(read_select_a),
    .read_select_b(read_select_b),
    .read_data_a(read_data_a),
    .read_data_b(read_data_b)
  );

  if (LANES == 8) begin : full
    logic               read_valid;
    logic               read_sample;
    logic               read_load_b;
    logic               operand_valid;
    logic               product_valid;
    logic               tree_valid;
    logic [127:0]       operand_a;
    logic [127:0]       operand_b;
    logic signed [15:0] product_rr [8];
    logic signed [15:0] product_ii [8];
    logic signed [15:0] product_ri [8];
    logic signed [15:0] product_ir [8];

    // job control
    gme_tile_control control (
      .clk(core_clk),
      .rst_n(rst_n_q),
      .start(feed_valid_q),
      .start_gram(feed_gram_q),
      .start_bank(feed_bank_q),
      .read_valid(read_valid),
      .read_sample(read_sample),
      .read_load_b(read_load_b),
      .read_select_a(read_select_a),
      .read_select_b(read_select_b),
      .operand_valid(operand_valid),
      .product_valid(product_valid),
      .tree_valid(tree_valid),
      .contribution_valid(contribution_valid)
    );

    // operands
    gme_tile_operands operands (
      .clk(core_clk),
      .scan_en(scan_en),
      .start(feed_valid_q),
      .start_mask(feed_mask_q),
      .start_sample(feed_data_q),
      .read_valid(read_valid),
      .read_sample(read_sample),
      .read_load_b(read_load_b),
      .read_data_a(read_data_a),
      .read_data_b(read_data_b),
      .operand_a(operand_a),
      .operand_b(operand_b)
    );

    // lanes
    for (genvar lane = 0; lane < 8; lane++) begin : lanes
      gme_tile_lane multiplier (
        .clk(core_clk),
        .scan_en(scan_en),
        .enable(operand_valid),
        .operand_a(operand_a[16*lane +: 16]),
        .operand_b(operand_b[16*lane +: 16]),
        .product_rr(product_rr[lane]),
        .product_ii(product_ii[lane]),
        .product_ri(product_ri[lane]),
        .product_ir(product_ir[lane])
      );
    end

    // adder tree
    gme_tile_tree tree (
      .clk(core_clk),
      .scan_en(scan_en),
      .product_valid(product_valid),
      .tree_valid(tree_valid),
      .product_rr(product_rr),
      .product_ii(product_ii),
      .product_ri(product_ri),
      .product_ir(product_ir),
      .contribution_real(contribution_real),
      .contribution_imag(contribution_imag)
    );
  end else begin : split
    logic               read_valid;
    logic               read_sample;
    logic [7:0]         lane_antenna [LANES];
    logic [LANES-1:0]   lane_row_b;
    logic               operand_valid;
    logic               product_valid;
    logic [LANES-1:0]   product_high;
    logic               tree_valid;
    logic               partial_valid;
    logic               partial_first;
    logic               partial_last;
    logic [15:0]        operand_a [LANES];
    logic [15:0]        operand_b [LANES];
    logic signed [15:0] product_rr [LANES];
    logic signed [15:0] product_ii [LANES];
    logic signed [15:0] product_ri [LANES];
    logic signed [15:0] product_ir [LANES];

    // job control, layer-major steps
    gme_tile_control_split #(
      .LANES(LANES)
    ) control (
      .clk(core_clk),
      .rst_n(rst_n_q),
      .start(feed_valid_q),
      .start_gram(feed_gram_q),
      .start_bank(feed_bank_q),
      .read_valid(read_valid),
      .read_sample(read_sample),
      .read_select_a(read_select_a),
      .read_select_b(read_select_b),
      .lane_antenna(lane_antenna),
      .lane_row_b(lane_row_b),
      .operand_valid(operand_valid),
      .product_valid(product_valid),
      .product_high(product_high),
      .tree_valid(tree_valid),
      .partial_valid(partial_valid),
      .partial_first(partial_first),
      .partial_last(partial_last),
      .contribution_valid(contribution_valid)
    );

    // operands, one antenna a lane
    gme_tile_operands_split #(
      .LANES(LANES)
    ) operands (
      .clk(core_clk),
      .scan_en(scan_en),
      .start(feed_valid_q),
      .start_gram(feed_gram_q),
      .start_mask(feed_mask_q),
      .start_sample(feed_data_q),
      .read_valid(read_valid),
      .read_sample(read_sample),
      .read_data_a(read_data_a),
      .read_data_b(read_data_b),
      .lane_antenna(lane_antenna),
      .lane_row_b(lane_row_b),
      .operand_a(operand_a),
      .operand_b(operand_b)
    );

    // lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
      gme_tile_lane multiplier (
        .clk(core_clk),
        .scan_en(scan_en),
        .enable(operand_valid),
        .operand_a(operand_a[lane]),
        .operand_b(operand_b[lane]),
        .product_rr(product_rr[lane]),
        .product_ii(product_ii[lane]),
        .product_ri(product_ri[lane]),
        .product_ir(product_ir[lane])
      );
    end

    // adder trees and join
    gme_tile_tree_split #(
      .LANES(LANES)
    ) tree (
      .clk(core_clk),
      .scan_en(scan_en),
      .product_valid(product_valid),
      .product_high(product_high),
      .tree_valid(tree_valid),
      .partial_valid(partial_valid),
      .partial_first(partial_first),
      .partial_last(partial_last),
      .product_rr(product_rr),
      .product_ii(product_ii),
      .product_ri(product_ri),
      .product_ir(product_ir),
      .contribution_real(contribution_real),
      .contribution_imag(contribution_imag)
    );
  end

  // partial-sum chain
  gme_tile_chain chain (
    .clk(core_clk),
    .rst_n(rst_n_q),
    .chain_in_valid(chain_in_valid),
    .chain_in_tag(chain_in_tag),
    .chain_in_data(chain_in_data),
    .contribution_valid(contribution_valid),
    .contribution_real(contribution_real),
    .contribution_imag(contribution_imag),
    .chain_out_valid(chain_out_valid),
    .chain_out_tag(chain_out_tag),
    .chain_out_data(chain_out_data)
  );

  // chains are stitched in the layout
  assign scan_out = 4'd0;

endmodule
