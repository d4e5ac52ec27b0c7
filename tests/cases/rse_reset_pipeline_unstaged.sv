// ============================================================================
// rse_reset_pipeline_unstaged.sv: partition reset without spine stages
// ============================================================================

// Bad input of tests/bench/rules.sh, compiled in place of
// rtl/rse_reset_pipeline.sv. It is the RTL pipeline with partition_reset_n
// taken straight from core_reset_n, so the partitions enter reset two cycles
// early, while first beats already issued are still on their way.

module rse_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic west_reset_n,
  output logic centre_reset_n,
  output logic east_reset_n,
  output logic partition_reset_n
);

  (* keep *) logic stage_reset_n;

  rse_reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  // Local copies
  // One register for each region of the spine, so that the synchronizer
  // drives a handful of loads and every region has a full cycle to its
  // flops. Synthesis would merge the equal registers, so they are marked.
  (* keep *) logic west_copy_n;
  (* keep *) logic centre_copy_n;
  (* keep *) logic east_copy_n;

  always_ff @(posedge clk) begin
    west_copy_n   <= core_reset_n;
    centre_copy_n <= core_reset_n;
    east_copy_n   <= core_reset_n;
  end

  assign west_reset_n   = west_copy_n;
  assign centre_reset_n = centre_copy_n;
  assign east_reset_n   = east_copy_n;

  // Two spine stages ahead of the partitions' synchronous reset
  always_ff @(posedge clk) begin
    stage_reset_n <= core_reset_n;
  end

  assign partition_reset_n = core_reset_n;

endmodule
