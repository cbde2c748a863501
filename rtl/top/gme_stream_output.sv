module gme_stream_output #(
  parameter int DATA_WIDTH = 64,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  port_enable,
  input  logic                  in_valid,
  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  in_ready,
  output logic                  tvalid,
  output logic [DATA_WIDTH-1:0] tdata,
  output logic [SIDE_WIDTH-1:0] tside,
  input  logic                  tready
);

  logic data_clk;

  assign in_ready = !tvalid || tready;

  // tvalid and the sideband bits come straight from reset registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
      tside <= '0;
    end else begin
      tvalid <= port_enable && (in_ready ? in_valid : tvalid);

      if (in_ready && in_valid) begin
        tside <= in_side;
      end
    end
  end

  gme_clock_gate data_gate (
    .clk(clk),
    .enable(in_ready && in_valid),
    .scan_en(scan_en),
    .clk_gated(data_clk)
  );

  always_ff @(posedge data_clk) begin
    tdata <= in_data;
  end

endmodule
