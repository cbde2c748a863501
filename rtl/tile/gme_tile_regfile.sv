module gme_tile_regfile (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic         write_bank,
  input  logic [3:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic [15:0]  read_select_a,
  input  logic [15:0]  read_select_b,
  output logic [127:0] read_data_a,
  output logic [127:0] read_data_b
);

  logic [2047:0] stored;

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

      assign stored[64*(16*bank+address) +: 64] = word;
    end
  end

  // layer rows, one-hot select 8*bank+layer, antenna a at bits 16a+15:16a
  always_comb begin
    read_data_a = 128'd0;
    read_data_b = 128'd0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int layer = 0; layer < 8; layer++) begin
        for (int antenna = 0; antenna < 8; antenna++) begin
          read_data_a[16*antenna +: 16] |= {16{read_select_a[8*bank+layer]}} & stored[1024*bank + 128*antenna + 64*(layer/4) + 16*(layer%4) +: 16];
          read_data_b[16*antenna +: 16] |= {16{read_select_b[8*bank+layer]}} & stored[1024*bank + 128*antenna + 64*(layer/4) + 16*(layer%4) +: 16];
        end
      end
    end
  end

endmodule
