module gme_tile_regfile (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic         write_bank,
  input  logic [3:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic         read_bank,
  input  logic [2:0]   read_layer_a,
  input  logic [2:0]   read_layer_b,
  output logic [127:0] read_data_a,
  output logic [127:0] read_data_b
);

  logic [63:0] stored [2][16];

  // one gated word per bank and address
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    for (genvar address = 0; address < 16; address++) begin : words
      logic        word_enable;
      logic        word_clk;
      logic [63:0] word;

      assign word_enable = write_enable && write_bank == bank && write_address == address;

      gme_clock_gate gate (
        .clk(clk),
        .enable(word_enable),
        .scan_en(scan_en),
        .clk_gated(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_data;
      end

      assign stored[bank][address] = word;
    end
  end

  // layer rows, antenna a at bits 16a+15:16a
  for (genvar antenna = 0; antenna < 8; antenna++) begin : antennas
    logic [63:0] word_a;
    logic [63:0] word_b;

    assign word_a = read_layer_a[2] ? stored[read_bank][2*antenna+1] : stored[read_bank][2*antenna];
    assign word_b = read_layer_b[2] ? stored[read_bank][2*antenna+1] : stored[read_bank][2*antenna];
    assign read_data_a[16*antenna +: 16] = word_a[16*read_layer_a[1:0] +: 16];
    assign read_data_b[16*antenna +: 16] = word_b[16*read_layer_b[1:0] +: 16];
  end

endmodule
