// =============================================================================
// flat_top.v: small top netlist for the flat timing self-test
// =============================================================================

module kohuhu_rse (clk, rst_n, reg_clk, reg_rst_n, in_valid, in_ready, in_data,
  in_mask, in_last, in_id, out_valid, out_ready, out_chunk_id, out_base_id,
  out_votes, reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata,
  scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input in_valid;
  output in_ready;
  input [15:0] in_data;
  input [1:0] in_mask;
  input in_last;
  input [23:0] in_id;
  output out_valid;
  input out_ready;
  output [23:0] out_chunk_id;
  output [23:0] out_base_id;
  output [2:0] out_votes;
  input reg_req;
  output reg_ack;
  input reg_write;
  input [7:0] reg_addr;
  input [31:0] reg_wdata;
  output [31:0] reg_rdata;
  input scan_en;
  input test_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;

  wire issue_qn;
  wire match_0;
  wire match_1;
  wire match_2;
  wire match_3;
  wire match_4;
  wire match_5;
  wire match_01;
  wire match_23;
  wire match_45;
  wire match_0123;
  wire match_all;
  wire result_qn;
  wire ack_qn;

  DFFHQNx1_ASAP7_75t_R issue_reg (.CLK(clk), .D(in_valid), .QN(issue_qn));

  rse_partition u_partition_0 (.clk(clk), .fp_valid(issue_qn), .match_valid(match_0));
  rse_partition u_partition_1 (.clk(clk), .fp_valid(issue_qn), .match_valid(match_1));
  rse_partition u_partition_2 (.clk(clk), .fp_valid(issue_qn), .match_valid(match_2));
  rse_partition u_partition_3 (.clk(clk), .fp_valid(issue_qn), .match_valid(match_3));
  rse_partition u_partition_4 (.clk(clk), .fp_valid(issue_qn), .match_valid(match_4));
  rse_partition u_partition_5 (.clk(clk), .fp_valid(issue_qn), .match_valid(match_5));

  AND2x2_ASAP7_75t_R vote_01 (.A(match_0), .B(match_1), .Y(match_01));
  AND2x2_ASAP7_75t_R vote_23 (.A(match_2), .B(match_3), .Y(match_23));
  AND2x2_ASAP7_75t_R vote_45 (.A(match_4), .B(match_5), .Y(match_45));
  AND2x2_ASAP7_75t_R vote_0123 (.A(match_01), .B(match_23), .Y(match_0123));
  AND2x2_ASAP7_75t_R vote_all (.A(match_0123), .B(match_45), .Y(match_all));
  DFFHQNx1_ASAP7_75t_R result_reg (.CLK(clk), .D(match_all), .QN(result_qn));
  BUFx2_ASAP7_75t_R out_buffer (.A(result_qn), .Y(out_valid));

  DFFHQNx1_ASAP7_75t_R ack_reg (.CLK(reg_clk), .D(reg_req), .QN(ack_qn));
  BUFx2_ASAP7_75t_R ack_buffer (.A(ack_qn), .Y(reg_ack));
endmodule
