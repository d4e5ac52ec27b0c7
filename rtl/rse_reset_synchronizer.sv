// ============================================================================
// rse_reset_synchronizer.sv: reset synchronizer with test bypass
// ============================================================================

module rse_reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // Asserted at once, released on the second clk edge
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The pin drives the reset directly in test mode, so scan shift never toggles it
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
