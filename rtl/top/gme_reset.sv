module gme_reset #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [LEAVES-1:0] leaf_rst_n,
  output logic              port_enable
);

  logic synchronized_rst_n;
  logic source_rst_n;
  logic root_rst_n;
  logic port_rst_n;

  gme_sync synchronizer (
    .clk(clk),
    .data_in(rst_n),
    .data_out(synchronized_rst_n)
  );

  assign source_rst_n = test_mode ? rst_n : synchronized_rst_n;

  // distribution tree, one leaf register per unit
  always_ff @(posedge clk) begin
    root_rst_n <= source_rst_n;
  end

  // keep stops synthesis from merging the leaves, which share their input
  (* keep *)
  always_ff @(posedge clk) begin
    port_rst_n <= root_rst_n;
  end

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : leaves
    (* keep *)
    always_ff @(posedge clk) begin
      leaf_rst_n[leaf] <= root_rst_n;
    end
  end

  // the port registers take this in their next state, so the handshakes stop
  // two edges before the logic behind them enters reset and resume with it
  assign port_enable = source_rst_n && port_rst_n;

endmodule
