// ============================================================================
// match_alignment.sv: partition match alignment check in the voter
// ============================================================================

// Each voter column takes its stage valids from its own two partitions, so
// match_valid must be equal in all six. An unknown bit is reported as well.
// The check is bound into the voter's RTL by tests/bench/selftest.sh, and
// stays out of the sign-off bench, which must not reach inside the design.
module kohuhu_rse_match_alignment (
  input logic       clk,
  input logic [5:0] match_valid
);

  always @(posedge clk) begin
    if (kohuhu_rse_tb.checks_armed && kohuhu_rse_tb.rst_n
        && match_valid !== '0 && match_valid !== '1) begin
      kohuhu_rse_tb.fail($sformatf("match_valid %b differs between partitions", match_valid));
    end
  end

endmodule

bind rse_voter kohuhu_rse_match_alignment u_match_alignment (
  .clk         (clk),
  .match_valid (match_valid)
);
