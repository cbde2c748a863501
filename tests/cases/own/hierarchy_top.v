module hierarchy_top (core_clk,
    feed,
    in_data,
    out_data);
 input core_clk;
 input feed;
 input [1:0] in_data;
 output [1:0] out_data;

 wire clock_root;
 wire flop_clock;
 wire tile_clock_0;
 wire tile_clock_1_early;
 wire tile_clock_1;
 wire source_q_0;
 wire source_q_1;
 wire source_0;
 wire source_1;
 wire feed_q;
 wire feed_drive;
 wire hop_0;
 wire hop_1;
 wire result_0;
 wire result_1;
 wire sink_q_0;
 wire sink_q_1;

 BUFx4_ASAP7_75t_R clock_root_buffer (.A(core_clk),
    .Y(clock_root));
 BUFx4_ASAP7_75t_R flop_clock_buffer (.A(clock_root),
    .Y(flop_clock));
 BUFx4_ASAP7_75t_R tile_clock_buffer_0 (.A(clock_root),
    .Y(tile_clock_0));
 BUFx2_ASAP7_75t_R tile_clock_skew (.A(clock_root),
    .Y(tile_clock_1_early));
 BUFx4_ASAP7_75t_R tile_clock_buffer_1 (.A(tile_clock_1_early),
    .Y(tile_clock_1));
 DFFHQNx1_ASAP7_75t_R source_reg_0 (.CLK(flop_clock),
    .D(in_data[0]),
    .QN(source_q_0));
 DFFHQNx1_ASAP7_75t_R source_reg_1 (.CLK(flop_clock),
    .D(in_data[1]),
    .QN(source_q_1));
 DFFHQNx1_ASAP7_75t_R feed_reg (.CLK(flop_clock),
    .D(feed),
    .QN(feed_q));
 BUFx4_ASAP7_75t_R source_buffer_0 (.A(source_q_0),
    .Y(source_0));
 BUFx4_ASAP7_75t_R source_buffer_1 (.A(source_q_1),
    .Y(source_1));
 BUFx4_ASAP7_75t_R feed_buffer (.A(feed_q),
    .Y(feed_drive));
 hierarchy_block tile_0 (.core_clk(tile_clock_0),
    .feed_data(feed_drive),
    .chain_in_data({source_1,
    source_0}),
    .chain_out_data({hop_1,
    hop_0}));
 hierarchy_block tile_1 (.core_clk(tile_clock_1),
    .feed_data(feed_drive),
    .chain_in_data({hop_1,
    hop_0}),
    .chain_out_data({result_1,
    result_0}));
 DFFHQNx1_ASAP7_75t_R sink_reg_0 (.CLK(flop_clock),
    .D(result_0),
    .QN(sink_q_0));
 DFFHQNx1_ASAP7_75t_R sink_reg_1 (.CLK(flop_clock),
    .D(result_1),
    .QN(sink_q_1));
 BUFx2_ASAP7_75t_R out_buffer_0 (.A(sink_q_0),
    .Y(out_data[0]));
 BUFx2_ASAP7_75t_R out_buffer_1 (.A(sink_q_1),
    .Y(out_data[1]));
endmodule
