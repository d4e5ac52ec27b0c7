// ============================================================================
// rse_reset_pipeline.sv: core reset synchronizer and partition reset stages
// ============================================================================

module rse_reset_pipeline (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic partition_reset_n
);

  logic stage_reset_n;

  rse_reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  // Two spine stages ahead of the partitions' synchronous reset
  always_ff @(posedge clk) begin
    stage_reset_n     <= core_reset_n;
    partition_reset_n <= stage_reset_n;
  end

endmodule
