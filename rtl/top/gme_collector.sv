module gme_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chain_valid,
  input  logic [13:0] chain_tag,
  input  logic [47:0] chain_data,
  output logic        mf_push,
  output logic [57:0] mf_entry,
  output logic        gram_write,
  output logic [2:0]  gram_slot,
  output logic [5:0]  gram_entry,
  output logic [63:0] gram_word,
  output logic        gram_last
);

  localparam logic [1:0] KIND_GRAM = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  logic        valid;
  logic [13:0] tag;
  logic [47:0] data;
  logic [1:0]  kind;
  logic [2:0]  row;
  logic [2:0]  column;
  logic [4:0]  exponent;
  logic        last;
  logic        response;

  // tile 7 chain output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag <= chain_tag;
    data <= chain_data;
  end

  assign kind = tag[1:0];
  assign column = tag[4:2];
  assign row = tag[7:5];
  assign exponent = tag[12:8];
  assign last = tag[13];
  assign response = kind == KIND_RESPONSE;

  // MF results and responses: {response, last, exponent, layer, Q, I}
  assign mf_push = valid && kind != KIND_GRAM;
  assign mf_entry = {response, last || response, response ? 8'd0 : {exponent, column}, data};

  // Gram entries, one buffer slot per RB in issue order
  assign gram_write = valid && kind == KIND_GRAM;
  assign gram_entry = {row, column};
  assign gram_word = {5'd0, exponent, column, row, data};
  assign gram_last = last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_slot <= 3'd0;
    end else if (gram_write && last) begin
      gram_slot <= gram_slot + 3'd1;
    end
  end

endmodule
