// ============================================================================
// rse_compressor_4to2.sv: row of 4:2 compressors, modulo 2^WIDTH
// ============================================================================

// Cell structure after Selected Topics of VLSI Design, section 2.4.2
// ((m:2)-compressors, optimized structure using a tree of XOR gates). Columns
// below LOW are not compressed: row_0 passes to sum and row_1 to carry there,
// so row_2 and row_3 must be zero below LOW. Carry is returned at its own
// weight and the carry out of the top column is dropped.

module rse_compressor_4to2 #(
  parameter int WIDTH = 32,
  parameter int LOW   = 0
) (
  input  logic [WIDTH-1:0] row_0,
  input  logic [WIDTH-1:0] row_1,
  input  logic [WIDTH-1:0] row_2,
  input  logic [WIDTH-1:0] row_3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam logic [WIDTH-1:0] COMPRESSED = {WIDTH{1'b1}} << LOW;

  logic [WIDTH-1:0] parity_low;
  logic [WIDTH-1:0] parity_all;
  logic [WIDTH-1:0] transfer;
  logic [WIDTH-1:0] transfer_in;
  logic [WIDTH-1:0] carry_out;

  // First full adder
  assign parity_low = row_0 ^ row_1;
  assign transfer   = COMPRESSED & ((parity_low & row_2) | (~parity_low & row_0));

  // Second full adder
  assign parity_all  = parity_low ^ row_2 ^ row_3;
  assign transfer_in = transfer << 1;
  assign carry_out   = COMPRESSED & ((parity_all & transfer_in) | (~parity_all & row_3));

  // Outputs
  assign sum   = (COMPRESSED & (parity_all ^ transfer_in)) | (~COMPRESSED & row_0);
  assign carry = (carry_out << 1) | (~COMPRESSED & row_1);

endmodule
