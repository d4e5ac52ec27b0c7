// ============================================================================
// scan_chain_small.v: two-chain gate-level netlist for the scan check
// ============================================================================

module scan_chain_small (clk, reg_clk, rst_n, scan_en, test_mode, data_in, scan_in,
                         scan_out, data_out);
  input        clk;
  input        reg_clk;
  input        rst_n;
  input        scan_en;
  input        test_mode;
  input        data_in;
  input  [1:0] scan_in;
  output [1:0] scan_out;
  output       data_out;

  wire enable;
  wire gated_clk;
  wire tie;
  wire d1;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;

  // Chain 0, three flops on the gated core clock
  AND2x2_ASAP7_75t_L   u_enable (.A(data_in), .B(rst_n), .Y(enable));
  ICGx1_ASAP7_75t_R    u_gate   (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L   u_flop_0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  NAND2xp33_ASAP7_75t_L u_next  (.A(q0), .B(data_in), .Y(d1));
  SDFHx1_ASAP7_75t_L   u_flop_1 (.CLK(gated_clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx2_ASAP7_75t_SL  u_flop_2 (.CLK(gated_clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R    u_out_0  (.A(q2), .Y(scan_out[0]));

  // Chain 1, two flops on the register clock and an inverting output
  SDFHx1_ASAP7_75t_R   u_flop_3 (.CLK(reg_clk), .D(q2), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R   u_flop_4 (.CLK(reg_clk), .D(tie), .SE(scan_en), .SI(q3), .QN(q4));
  INVx1_ASAP7_75t_SL   u_out_1  (.A(q4), .Y(scan_out[1]));

  // Functional output and physical cells
  XOR2xp5_ASAP7_75t_L  u_data   (.A(q2), .B(q4), .Y(data_out));
  TIELOx1_ASAP7_75t_L  u_tie    (.L(tie));
  TAPCELL_ASAP7_75t_L  TAP_0 ();
  DECAPx2b_ASAP7_75t_R DECAP_0 ();
  FILLER_ASAP7_75t_SL  FILLER_0 ();

endmodule
