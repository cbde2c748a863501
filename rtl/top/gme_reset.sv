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
  logic previous_rst_n;
  logic [2:0] since_fall;
  logic stretched_rst_n;
  logic root_rst_n;
  logic port_rst_n;

  gme_sync synchronizer (
    .clk(clk),
    .data_in(rst_n),
    .data_out(synchronized_rst_n)
  );

  assign source_rst_n = test_mode ? rst_n : synchronized_rst_n;

  // Every reset lasts at least four cycles. A shorter one would reach the
  // port registers as two pulses and the tiles, which register rst_n once
  // more, a cycle after the collector, which could then take a stale result.
  always_ff @(posedge clk) begin
    previous_rst_n <= source_rst_n;
    since_fall <= {since_fall[1:0], previous_rst_n && !source_rst_n};
  end

  assign stretched_rst_n = source_rst_n && !(|since_fall);

  // distribution tree, one leaf register per unit
  always_ff @(posedge clk) begin
    root_rst_n <= stretched_rst_n;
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
  assign port_enable = stretched_rst_n && port_rst_n;

endmodule
