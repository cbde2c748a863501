module gme_feed_stage #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   in_slot_select,
  input  logic         in_slot_gram,
  input  logic         in_slot_bank,
  input  logic [7:0]   in_slot_mask,
  input  logic [127:0] in_slot_data,
  input  logic [7:0]   in_rf_select,
  input  logic         in_rf_bank,
  input  logic [3:0]   in_rf_address,
  input  logic [63:0]  in_rf_data,
  output logic         slot_valid,
  output logic         slot_gram,
  output logic         slot_bank,
  output logic [7:0]   slot_mask,
  output logic [127:0] slot_data,
  output logic         tile_gram,
  output logic         tile_bank,
  output logic [7:0]   tile_mask,
  output logic [127:0] tile_data,
  output logic         rf_write,
  output logic         rf_bank,
  output logic [3:0]   rf_address,
  output logic [63:0]  rf_data,
  output logic [7:0]   pass_slot_select,
  output logic [7:0]   pass_rf_select
);

  logic [7:0] slot_select;
  logic [7:0] rf_select;
  logic       slot_clk;
  logic       tile_clk;
  logic       rf_clk;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_select <= 8'd0;
      rf_select <= 8'd0;
    end else begin
      slot_select <= in_slot_select;
      rf_select <= in_rf_select;
    end
  end

  // the next stage no longer carries what this stage's tile has taken
  assign slot_valid = slot_select[INDEX];
  assign rf_write = rf_select[INDEX];
  assign pass_slot_select = slot_select & ~(8'd1 << INDEX);
  assign pass_rf_select = rf_select & ~(8'd1 << INDEX);

  // job slot
  gme_clock_gate slot_gate (
    .clk(clk),
    .enable(in_slot_select != 8'd0),
    .scan_en(scan_en),
    .clk_gated(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_gram <= in_slot_gram;
    slot_bank <= in_slot_bank;
    slot_mask <= in_slot_mask;
    slot_data <= in_slot_data;
  end

  // The tile's own copy of its slot changes only with the tile's own slots,
  // so that the slots passing to tiles further east do not toggle its pins.
  gme_clock_gate tile_gate (
    .clk(clk),
    .enable(in_slot_select[INDEX]),
    .scan_en(scan_en),
    .clk_gated(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_gram <= in_slot_gram;
    tile_bank <= in_slot_bank;
    tile_mask <= in_slot_mask;
    tile_data <= in_slot_data;
  end

  // register-file write
  gme_clock_gate rf_gate (
    .clk(clk),
    .enable(in_rf_select != 8'd0),
    .scan_en(scan_en),
    .clk_gated(rf_clk)
  );

  always_ff @(posedge rf_clk) begin
    rf_bank <= in_rf_bank;
    rf_address <= in_rf_address;
    rf_data <= in_rf_data;
  end

endmodule
