// ============================================================================
// cells.v: Yosys internal gate models for tests/regport/run.sh
// ============================================================================

// Gates have no delay. Every flop and latch takes its D input, and a flop its
// asynchronous reset input, through a transport delay of its own, read at each
// change from regport_tb.delay_ps[ID]. netlist.py gives every flop and latch
// of the port's netlist its ID. Its Q changes at the clock edge itself.
//
// The input delays stand for the wires from a decision to its loads: a flop
// samples its D input as it was delay_ps before the edge, so that two loads of
// one signal that changes near an edge can take different values.
// The models re-read D once at 1 ps, so that a tied input is also seen.

`timescale 1ps/1fs

module \$_DFF_P_ #(parameter integer ID = 0) (input C, input D, output reg Q);
  reg d_seen = 1'bx;
  reg kick = 1'b0;
  initial #1 kick = 1'b1;
  always @(D or kick) d_seen <= #(regport_tb.delay_ps[ID]) D;
  always @(posedge C) Q <= d_seen;
endmodule

module \$_DFF_PN0_ #(parameter integer ID = 0) (input C, input D, input R, output reg Q);
  reg d_seen = 1'bx;
  reg r_seen = 1'bx;
  reg kick = 1'b0;
  initial #1 kick = 1'b1;
  always @(D or kick) d_seen <= #(regport_tb.delay_ps[ID]) D;
  always @(R or kick) r_seen <= #(regport_tb.delay_ps[ID]) R;
  always @(posedge C or negedge r_seen) begin
    if (r_seen === 1'b0) Q <= 1'b0;
    else if (r_seen === 1'b1) Q <= d_seen;
    else Q <= 1'bx;
  end
endmodule

module \$_DFF_PN1_ #(parameter integer ID = 0) (input C, input D, input R, output reg Q);
  reg d_seen = 1'bx;
  reg r_seen = 1'bx;
  reg kick = 1'b0;
  initial #1 kick = 1'b1;
  always @(D or kick) d_seen <= #(regport_tb.delay_ps[ID]) D;
  always @(R or kick) r_seen <= #(regport_tb.delay_ps[ID]) R;
  always @(posedge C or negedge r_seen) begin
    if (r_seen === 1'b0) Q <= 1'b1;
    else if (r_seen === 1'b1) Q <= d_seen;
    else Q <= 1'bx;
  end
endmodule

// Transparent while E is low
module \$_DLATCH_N_ #(parameter integer ID = 0) (input E, input D, output reg Q);
  reg d_seen = 1'bx;
  reg kick = 1'b0;
  initial #1 kick = 1'b1;
  always @(D or kick) d_seen <= #(regport_tb.delay_ps[ID]) D;
  always @(E or d_seen) begin
    if (E === 1'b0) Q <= d_seen;
    else if (E !== 1'b1) Q <= 1'bx;
  end
endmodule

module \$_DLATCH_P_ #(parameter integer ID = 0) (input E, input D, output reg Q);
  reg d_seen = 1'bx;
  reg kick = 1'b0;
  initial #1 kick = 1'b1;
  always @(D or kick) d_seen <= #(regport_tb.delay_ps[ID]) D;
  always @(E or d_seen) begin
    if (E === 1'b1) Q <= d_seen;
    else if (E !== 1'b0) Q <= 1'bx;
  end
endmodule

// Combinational gates
module \$_BUF_    (input A, output Y);                   assign Y = A;              endmodule
module \$_NOT_    (input A, output Y);                   assign Y = ~A;             endmodule
module \$_AND_    (input A, input B, output Y);          assign Y = A & B;          endmodule
module \$_NAND_   (input A, input B, output Y);          assign Y = ~(A & B);       endmodule
module \$_OR_     (input A, input B, output Y);          assign Y = A | B;          endmodule
module \$_NOR_    (input A, input B, output Y);          assign Y = ~(A | B);       endmodule
module \$_XOR_    (input A, input B, output Y);          assign Y = A ^ B;          endmodule
module \$_XNOR_   (input A, input B, output Y);          assign Y = ~(A ^ B);       endmodule
module \$_ANDNOT_ (input A, input B, output Y);          assign Y = A & ~B;         endmodule
module \$_ORNOT_  (input A, input B, output Y);          assign Y = A | ~B;         endmodule
module \$_MUX_    (input A, input B, input S, output Y); assign Y = S ? B : A;      endmodule
module \$_NMUX_   (input A, input B, input S, output Y); assign Y = ~(S ? B : A);   endmodule
module \$_AOI3_   (input A, input B, input C, output Y);          assign Y = ~((A & B) | C);        endmodule
module \$_OAI3_   (input A, input B, input C, output Y);          assign Y = ~((A | B) & C);        endmodule
module \$_AOI4_   (input A, input B, input C, input D, output Y); assign Y = ~((A & B) | (C & D)); endmodule
module \$_OAI4_   (input A, input B, input C, input D, output Y); assign Y = ~((A | B) & (C | D)); endmodule
