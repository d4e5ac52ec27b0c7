// ============================================================================
// rse_synchronizer.sv: two-flop synchronizer wrapper
// ============================================================================

module rse_synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
