module gme_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  // the macro draws its clock energy on every edge whatever ce_in is, so its
  // clock runs only in the cycles that it samples with enable high
  gme_clock_gate clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .clk_gated(ram_clk)
  );

  fakeram_256x64 ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
