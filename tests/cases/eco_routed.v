// Routed netlist of a small block for the ECO patch test (flow/eco_patch.py)
module eco_case (clk, a, b, s, scan_en, scan_in, y);
 input clk;
 input a;
 input b;
 input s;
 input scan_en;
 input scan_in;
 output y;
 wire q0n;
 wire q1n;
 wire yn;
 wire net5;
 wire \both ;

 SDFHx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in), .QN(q0n));
 SDFHx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(b), .SE(scan_en), .SI(q0n), .QN(q1n));
 NOR2x1_ASAP7_75t_L _10_ (.A(q0n), .B(q1n), .Y(\both ));
 BUFx2_ASAP7_75t_L _11_ (.A(\both ), .Y(net5));
 SDFHx1_ASAP7_75t_L \ry$_DFF_P_  (.CLK(clk), .D(net5), .SE(scan_en), .SI(q1n), .QN(yn));
 INVx1_ASAP7_75t_L _12_ (.A(yn), .Y(y));
endmodule
