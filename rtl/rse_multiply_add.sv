// ============================================================================
// rse_multiply_add.sv: pipelined multiply-add, a * fp + b modulo 2^32
// ============================================================================

// Booth-Wallace structure after Selected Topics of VLSI Design, section 3.5
// (Booth-Wallace Multiplier), with the (4:2) tree of section 2.4.3
// (Multi-operand addition using adder trees). Every row is truncated at bit
// 31. A negative Booth row is inverted and its +1 is placed in a free low
// column of the next row, so no sign extension is needed modulo 2^32.

module rse_multiply_add (
  input  logic        clk,
  input  logic        rst_copy_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [31:0] coefficient_a,
  input  logic [31:0] coefficient_b,
  input  logic [31:0] fingerprint,
  output logic        valid_out,
  output logic [31:0] result
);

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  // The flops have no reset. Each is qualified by the registered copy of
  // rst_n, which equals a flop reset by rst_n at the same edge and keeps the
  // partition's reset port off these bits.
  logic valid_stage1_flop;
  logic valid_stage2_flop;
  logic valid_stage3_flop;
  logic valid_stage1;
  logic valid_stage2;

  always_ff @(posedge clk) begin
    valid_stage1_flop <= valid_in;
    valid_stage2_flop <= valid_stage1;
    valid_stage3_flop <= valid_stage2;
  end

  assign valid_stage1 = valid_stage1_flop & rst_copy_n;
  assign valid_stage2 = valid_stage2_flop & rst_copy_n;
  assign valid_out    = valid_stage3_flop & rst_copy_n;

  // --------------------------------------------------------------------------
  // Stage 1: partial products and two 4:2 levels
  // --------------------------------------------------------------------------

  logic [32:0] multiplier_bits;
  logic [31:0] booth_row [16];
  logic [15:0] booth_negative;
  logic [1:0]  last_row_top;
  logic [31:0] tree_row [17];
  logic [31:0] level1_sum [4];
  logic [31:0] level1_carry [4];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];

  // Booth rows
  assign multiplier_bits = {coefficient_a, 1'b0};

  for (genvar row = 0; row < 16; row++) begin : g_booth
    rse_booth_row #(
      .SHIFT (2 * row)
    ) u_booth_row (
      .multiplier_bits (multiplier_bits[2*row+2:2*row]),
      .multiplicand    (fingerprint[31-2*row:0]),
      .partial_product (booth_row[row]),
      .negative        (booth_negative[row])
    );
  end

  // Tree rows
  assign tree_row[0] = coefficient_b;
  assign tree_row[1] = booth_row[0];

  for (genvar row = 1; row < 15; row++) begin : g_increment
    assign tree_row[row+1] = booth_row[row] | (32'(booth_negative[row-1]) << (2 * row - 2));
  end

  // Booth row 15 holds only bits 31:30 and no later row has a free column
  // there, so it is negated in place. It also carries the +1 of row 14.
  assign last_row_top = booth_row[15][31:30] + {1'b0, booth_negative[15]};
  assign tree_row[16] = {last_row_top, 1'b0, booth_negative[14], 28'd0};

  // 4:2 level 1, rows 0 to 15
  for (genvar group = 0; group < 4; group++) begin : g_level1
    rse_compressor_4to2 #(
      .WIDTH (32),
      .LOW   (8 * group)
    ) u_compressor (
      .row_0 (tree_row[4*group]),
      .row_1 (tree_row[4*group+1]),
      .row_2 (tree_row[4*group+2]),
      .row_3 (tree_row[4*group+3]),
      .sum   (level1_sum[group]),
      .carry (level1_carry[group])
    );
  end

  // 4:2 level 2
  for (genvar group = 0; group < 2; group++) begin : g_level2
    rse_compressor_4to2 #(
      .WIDTH (32),
      .LOW   (16 * group + 4)
    ) u_compressor (
      .row_0 (level1_sum[2*group]),
      .row_1 (level1_carry[2*group]),
      .row_2 (level1_sum[2*group+1]),
      .row_3 (level1_carry[2*group+1]),
      .sum   (level2_sum[group]),
      .carry (level2_carry[group])
    );
  end

  // Stage 1 register
  logic         stage1_clk;
  logic [31:0]  stage1_sum_low;
  logic [31:1]  stage1_carry_low;
  logic [31:12] stage1_sum_high;
  logic [31:14] stage1_carry_high;
  logic [31:28] stage1_last_row;

  rse_clock_gate u_clock_gate_stage1 (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // Columns below each slice are zero and are not registered.
  always_ff @(posedge stage1_clk) begin
    stage1_sum_low    <= level2_sum[0];
    stage1_carry_low  <= level2_carry[0][31:1];
    stage1_sum_high   <= level2_sum[1][31:12];
    stage1_carry_high <= level2_carry[1][31:14];
    stage1_last_row   <= tree_row[16][31:28];
  end

  // --------------------------------------------------------------------------
  // Stage 2: tree down to two rows
  // --------------------------------------------------------------------------

  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] tree_sum;
  logic [31:0] tree_carry;

  // 4:2 level 3
  rse_compressor_4to2 #(
    .WIDTH (32),
    .LOW   (12)
  ) u_level3 (
    .row_0 (stage1_sum_low),
    .row_1 ({stage1_carry_low, 1'b0}),
    .row_2 ({stage1_sum_high, 12'd0}),
    .row_3 ({stage1_carry_high, 14'd0}),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  // 3:2 for the odd row
  rse_compressor_3to2 #(
    .WIDTH (32),
    .LOW   (28)
  ) u_level4 (
    .row_0 (level3_sum),
    .row_1 (level3_carry),
    .row_2 ({stage1_last_row, 28'd0}),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Stage 2 register
  logic        stage2_clk;
  logic [31:0] stage2_sum;
  logic [31:0] stage2_carry;

  rse_clock_gate u_clock_gate_stage2 (
    .clk         (clk),
    .enable      (valid_stage1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_sum   <= tree_sum;
    stage2_carry <= tree_carry;
  end

  // --------------------------------------------------------------------------
  // Stage 3: final adder and result register
  // --------------------------------------------------------------------------

  logic        result_clk;
  logic [31:0] result_next;

  rse_prefix_adder #(
    .WIDTH (32)
  ) u_final_adder (
    .addend_a (stage2_sum),
    .addend_b (stage2_carry),
    .sum      (result_next)
  );

  rse_clock_gate u_clock_gate_result (
    .clk         (clk),
    .enable      (valid_stage2),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
