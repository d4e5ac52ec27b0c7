// ============================================================================
// rse_booth_row.sv: radix-4 Booth digit and partial product row
// ============================================================================

// Modified Booth digits follow Selected Topics of VLSI Design, section 1.2
// (Signed Number Representations, radix-4 table) and section 3.4 (Booth
// Multiplier). The row is truncated at bit 31 and left in ones' complement
// when the digit is negative, so the caller adds the returned negative bit at
// column SHIFT.

module rse_booth_row #(
  parameter  int SHIFT = 0,
  localparam int WIDTH = 32 - SHIFT
) (
  input  logic [2:0]       multiplier_bits,
  input  logic [WIDTH-1:0] multiplicand,
  output logic [31:0]      partial_product,
  output logic             negative
);

  logic             select_one;
  logic             select_two;
  logic [WIDTH-1:0] magnitude;

  // Digit recoding
  assign select_one = multiplier_bits[1] ^ multiplier_bits[0];
  assign select_two = (multiplier_bits[2] ^ multiplier_bits[1]) & ~select_one;
  assign negative   = multiplier_bits[2];

  // Multiple select
  assign magnitude = ({WIDTH{select_one}} & multiplicand)
                   | ({WIDTH{select_two}} & {multiplicand[WIDTH-2:0], 1'b0});

  // Conditional inversion
  assign partial_product = 32'(magnitude ^ {WIDTH{negative}}) << SHIFT;

endmodule
