// Synthesized netlist of the changed small block for the ECO patch test
// (flow/eco_patch.py): both registers' AND is gated by a new register, and
// the output register takes a term of its own
module eco_case (clk, a, b, s, y);
  input clk;
  input a;
  input b;
  input s;
  output y;
  wire q0n;
  wire q1n;
  wire qsn;
  wire yn;
  wire _21_;
  wire _24_;
  wire \both ;

  DFFHQNx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(a), .QN(q0n));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(b), .QN(q1n));
  DFFHQNx1_ASAP7_75t_L \rs$_DFF_P_  (.CLK(clk), .D(s), .QN(qsn));
  NOR2x1_ASAP7_75t_L _20_ (.A(q0n), .B(q1n), .Y(_21_));
  AND2x2_ASAP7_75t_L _22_ (.A(_21_), .B(qsn), .Y(\both ));
  AO21x1_ASAP7_75t_L _23_ (.A1(\both ), .A2(a), .B(b), .Y(_24_));
  DFFHQNx1_ASAP7_75t_L \ry$_DFF_P_  (.CLK(clk), .D(_24_), .QN(yn));
  INVx1_ASAP7_75t_L _25_ (.A(yn), .Y(y));
endmodule
