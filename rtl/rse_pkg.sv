// ============================================================================
// rse_pkg.sv: shared constants of the sketch engine
// ============================================================================

package rse_pkg;

  // Engine size
  localparam int TRANSFORMS_DEFAULT = 4;
  localparam int PARTITIONS         = 6;
  localparam int WAYS               = 4;

  // Field widths
  localparam int CHUNK_ID_WIDTH    = 24;
  localparam int FINGERPRINT_WIDTH = 32;
  localparam int TAG_WIDTH         = 24;
  localparam int SET_INDEX_WIDTH   = 8;

  // Rabin polynomial x^32 + 0x04C11DB7, irreducible
  localparam logic [31:0] RABIN_POLYNOMIAL = 32'h04C1_1DB7;
  localparam int          WINDOW_BYTES     = 48;

  // Register map
  localparam logic [31:0] IDENT_VALUE = 32'h4B52_5345;

  // Strapped coefficient reset values
  function automatic logic [31:0] reset_coefficient_a(input int partition, input int transform);
    logic [31:0] product;
    product = 32'h9E37_79B9 * (4 * partition + transform + 1);
    return product | 32'd1;
  endfunction

  function automatic logic [31:0] reset_coefficient_b(input int partition, input int transform);
    return 32'h7F4A_7C15 * (4 * partition + transform + 1);
  endfunction

endpackage
