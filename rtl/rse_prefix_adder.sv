// ============================================================================
// rse_prefix_adder.sv: Sklansky parallel prefix adder, modulo 2^WIDTH
// ============================================================================

// Sklansky prefix tree, one of the carry lookahead structures listed in
// Selected Topics of VLSI Design, section 2.2.5 (Carry Lookahead Adder). It
// has the fewest prefix cells of the minimum-depth trees. The group generate
// of the top bit and unused group propagates are left for synthesis to prune.

module rse_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] addend_a,
  input  logic [WIDTH-1:0] addend_b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] group_generate  [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  // Bit generate and propagate
  assign group_generate[0]  = addend_a & addend_b;
  assign group_propagate[0] = addend_a ^ addend_b;

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int PARTNER = ((column >> level) << level) - 1;
      if (((column >> level) & 1) == 1) begin : g_node
        assign group_generate[level+1][column]  = group_generate[level][column]
                                                | (group_propagate[level][column] & group_generate[level][PARTNER]);
        assign group_propagate[level+1][column] = group_propagate[level][column] & group_propagate[level][PARTNER];
      end else begin : g_wire
        assign group_generate[level+1][column]  = group_generate[level][column];
        assign group_propagate[level+1][column] = group_propagate[level][column];
      end
    end
  end

  // Sum
  assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
