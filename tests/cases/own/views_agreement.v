module views_agreement (
  input         clock,
  input         valid_in,
  input  [3:0]  data_in,
  output [3:0]  data_out
);
endmodule
