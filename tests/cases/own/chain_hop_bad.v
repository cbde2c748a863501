module gme_tile (core_clk, chain_in_valid, chain_in_data, chain_out_valid, chain_out_data);
  input core_clk;
  input chain_in_valid;
  input [1:0] chain_in_data;
  output chain_out_valid;
  output [1:0] chain_out_data;

  wire valid_q;
  wire valid_out;
  wire sum;
  wire sum_q;
  wire [3:0] data_q;
  wire [2:0] data_d;

  // valid and data bit 1 in two stages
  DFFHQNx1_ASAP7_75t_R valid_in_reg (.CLK(core_clk), .D(chain_in_valid), .QN(valid_q));
  NAND2xp5_ASAP7_75t_R adder (.A(valid_q), .B(chain_in_data[1]), .Y(sum));
  DFFHQNx1_ASAP7_75t_R valid_out_reg (.CLK(core_clk), .D(valid_q), .QN(valid_out));
  DFFHQNx1_ASAP7_75t_R sum_out_reg (.CLK(core_clk), .D(sum), .QN(sum_q));
  BUFx2_ASAP7_75t_R valid_port (.A(valid_out), .Y(chain_out_valid));
  BUFx2_ASAP7_75t_R sum_port (.A(sum_q), .Y(chain_out_data[1]));

  // data bit 0 in four stages, one too many
  DFFHQNx1_ASAP7_75t_R data_reg_0 (.CLK(core_clk), .D(chain_in_data[0]), .QN(data_q[0]));
  INVx1_ASAP7_75t_R data_inv_0 (.A(data_q[0]), .Y(data_d[0]));
  DFFHQNx1_ASAP7_75t_R data_reg_1 (.CLK(core_clk), .D(data_d[0]), .QN(data_q[1]));
  INVx1_ASAP7_75t_R data_inv_1 (.A(data_q[1]), .Y(data_d[1]));
  DFFHQNx1_ASAP7_75t_R data_reg_2 (.CLK(core_clk), .D(data_d[1]), .QN(data_q[2]));
  INVx1_ASAP7_75t_R data_inv_2 (.A(data_q[2]), .Y(data_d[2]));
  DFFHQNx1_ASAP7_75t_R data_reg_3 (.CLK(core_clk), .D(data_d[2]), .QN(data_q[3]));
  INVx1_ASAP7_75t_R data_port (.A(data_q[3]), .Y(chain_out_data[0]));
endmodule
