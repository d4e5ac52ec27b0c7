// ============================================================================
// rse_compressor_3to2.sv: row of full adders, modulo 2^WIDTH
// ============================================================================

// Carry-save row as in Selected Topics of VLSI Design, section 2.3.1 (Carry
// Save Adder). Columns below LOW pass row_0 to sum and row_1 to carry, so
// row_2 must be zero below LOW.

module rse_compressor_3to2 #(
  parameter int WIDTH = 32,
  parameter int LOW   = 0
) (
  input  logic [WIDTH-1:0] row_0,
  input  logic [WIDTH-1:0] row_1,
  input  logic [WIDTH-1:0] row_2,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam logic [WIDTH-1:0] COMPRESSED = {WIDTH{1'b1}} << LOW;

  logic [WIDTH-1:0] carry_out;

  assign carry_out = COMPRESSED & ((row_0 & row_1) | (row_0 & row_2) | (row_1 & row_2));
  assign sum       = (COMPRESSED & (row_0 ^ row_1 ^ row_2)) | (~COMPRESSED & row_0);
  assign carry     = (carry_out << 1) | (~COMPRESSED & row_1);

endmodule
