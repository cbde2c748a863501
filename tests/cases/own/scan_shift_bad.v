module scan_shift_bad (core_clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gated_clk;
  wire low;
  wire high;
  wire [3:0] chain_0;
  wire [3:0] chain_1;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));

  // chain 0 behind a clock gate that only scan_en opens
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0[0]));
  SDFHx1_ASAP7_75t_R flop_0_1 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(chain_0[0]), .QN(chain_0[1]));
  INVx1_ASAP7_75t_R invert_0 (.A(chain_0[1]), .Y(chain_0[2]));
  SDFHx1_ASAP7_75t_R flop_0_2 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain_0[2]), .QN(chain_0[3]));
  BUFx2_ASAP7_75t_R port_0 (.A(chain_0[3]), .Y(scan_out[0]));

  // chain 1 with a scan enable tied low on its second flop
  SDFHx1_ASAP7_75t_R flop_1_0 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1[0]));
  SDFHx1_ASAP7_75t_R flop_1_1 (.CLK(core_clk), .D(high), .SE(low), .SI(chain_1[0]), .QN(chain_1[1]));
  SDFHx1_ASAP7_75t_R flop_1_2 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(chain_1[1]), .QN(chain_1[2]));
  BUFx2_ASAP7_75t_R port_1 (.A(chain_1[2]), .Y(scan_out[1]));
endmodule
