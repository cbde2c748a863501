module power_bad (core_clk, enable, d, q);
  input core_clk;
  input enable;
  input d;
  output q;

  wire clk_buffered;
  wire clk_gated;
  wire stage;
  wire stage_n;
  wire q_n;

  BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_buffered), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_gated), .D(d), .QN(stage_n));
  INVx1_ASAP7_75t_R invert (.A(stage_n), .Y(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_gated), .D(stage), .QN(q_n));
  INVx1_ASAP7_75t_R drive (.A(q_n), .Y(q));
endmodule
