// Hand-written top for the project's check of the tile pins' clock spread
// (make targets-top-bad): four stand-in tiles, the last behind three more
// buffers than the others, so that its clock pin arrives tens of ps later.
module gme_top (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  wire root;
  wire late_1;
  wire late_2;
  wire late_3;
  wire flop_q;

  BUFx12f_ASAP7_75t_R clock_root (.A(core_clk), .Y(root));
  gme_tile tile_0 (.core_clk(root));
  gme_tile tile_1 (.core_clk(root));
  gme_tile tile_2 (.core_clk(root));
  BUFx2_ASAP7_75t_R clock_late_1 (.A(root), .Y(late_1));
  BUFx2_ASAP7_75t_R clock_late_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R clock_late_3 (.A(late_2), .Y(late_3));
  gme_tile tile_3 (.core_clk(late_3));

  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(root), .D(d), .QN(flop_q));
  BUFx2_ASAP7_75t_R out_port (.A(flop_q), .Y(q));
endmodule
