// =============================================================================
// flat_partition.v: small partition netlist for the flat timing self-test
// =============================================================================

module rse_partition (clk, fp_valid, match_valid);
  input clk;
  input fp_valid;
  output match_valid;

  wire beat_qn;
  wire [63:0] read_data;
  wire flag_d;
  wire flag_qn;

  DFFHQNx1_ASAP7_75t_R beat_reg (.CLK(clk), .D(fp_valid), .QN(beat_qn));
  fakeram_256x64 u_macro (.clk(clk), .ce_in(beat_qn), .rd_out(read_data));
  INVx1_ASAP7_75t_R flag_inverter (.A(read_data[0]), .Y(flag_d));
  DFFHQNx1_ASAP7_75t_R flag_reg (.CLK(clk), .D(flag_d), .QN(flag_qn));
  BUFx2_ASAP7_75t_R match_buffer (.A(flag_qn), .Y(match_valid));
endmodule
