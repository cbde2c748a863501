module hierarchy_block (core_clk,
    feed_data,
    chain_in_data,
    chain_out_data);
 input core_clk;
 input feed_data;
 input [1:0] chain_in_data;
 output [1:0] chain_out_data;

 wire clock_root;
 wire feed_delayed;
 wire feed_q;
 wire chain_in_delayed_0;
 wire chain_in_delayed_1;
 wire chain_in_q_0;
 wire chain_in_q_1;
 wire sum_0;
 wire sum_1;
 wire chain_out_q_0;
 wire chain_out_q_1;

 BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clock_root));
 BUFx2_ASAP7_75t_R feed_buffer (.A(feed_data),
    .Y(feed_delayed));
 DFFHQNx1_ASAP7_75t_R feed_reg (.CLK(clock_root),
    .D(feed_delayed),
    .QN(feed_q));
 HB1xp67_ASAP7_75t_R chain_in_delay_0 (.A(chain_in_data[0]),
    .Y(chain_in_delayed_0));
 HB1xp67_ASAP7_75t_R chain_in_delay_1 (.A(chain_in_data[1]),
    .Y(chain_in_delayed_1));
 DFFHQNx1_ASAP7_75t_R chain_in_reg_0 (.CLK(clock_root),
    .D(chain_in_delayed_0),
    .QN(chain_in_q_0));
 DFFHQNx1_ASAP7_75t_R chain_in_reg_1 (.CLK(clock_root),
    .D(chain_in_delayed_1),
    .QN(chain_in_q_1));
 XOR2xp5_ASAP7_75t_R adder_0 (.A(chain_in_q_0),
    .B(feed_q),
    .Y(sum_0));
 XOR2xp5_ASAP7_75t_R adder_1 (.A(chain_in_q_1),
    .B(feed_q),
    .Y(sum_1));
 DFFHQNx1_ASAP7_75t_R chain_out_reg_0 (.CLK(clock_root),
    .D(sum_0),
    .QN(chain_out_q_0));
 DFFHQNx1_ASAP7_75t_R chain_out_reg_1 (.CLK(clock_root),
    .D(sum_1),
    .QN(chain_out_q_1));
 BUFx2_ASAP7_75t_R chain_out_buffer_0 (.A(chain_out_q_0),
    .Y(chain_out_data[0]));
 BUFx2_ASAP7_75t_R chain_out_buffer_1 (.A(chain_out_q_1),
    .Y(chain_out_data[1]));
endmodule
