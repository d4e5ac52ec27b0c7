// Reset pipeline whose equal copies synthesis merged into one flop
module kohuhu_rse (clk, rst_n, reset_out);
  input clk;
  input rst_n;
  output reset_out;
  DFFHQNx1_ASAP7_75t_L \u_reset_pipeline.west_copy_n$_DFF_P_  (
    .CLK(clk),
    .D(rst_n),
    .QN(reset_out)
  );
endmodule
