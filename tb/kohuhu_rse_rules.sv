// ============================================================================
// kohuhu_rse_rules.sv: partition port rules kept by the top
// ============================================================================

module rse_partition_rules_checker (
  input logic clk,
  input logic rst_n,
  input logic fp_valid,
  input logic fp_first,
  input logic cfg_valid,
  input logic cfg_write
);

  // A read at edge n leaves edges n+1 to n+8 free of commands
  localparam int READ_SPACING = 9;

  // Checks start at the end of the first reset, because until then the
  // partition's inputs come from flops that no reset has reached
  logic       reset_seen  = 1'b0;
  logic       armed       = 1'b0;
  logic [3:0] read_window = 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      armed <= 1'b1;
    end
    if (rst_n && cfg_valid && !cfg_write) begin
      read_window <= 4'(READ_SPACING - 1);
    end else if (read_window != 4'd0) begin
      read_window <= read_window - 4'd1;
    end
  end

  // One access at a time
  assert property (@(posedge clk) !(armed && read_window != 4'd0 && cfg_valid))
    else $error("cfg_valid %0d edges after a read, before its data has been collected",
                READ_SPACING - int'(read_window));

  // No first beat while the partition is in reset
  assert property (@(posedge clk) !(armed && !rst_n && fp_valid && fp_first))
    else $error("first beat sampled while the partition's rst_n is low");

endmodule

bind rse_partition rse_partition_rules_checker u_port_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .fp_valid  (fp_valid),
  .fp_first  (fp_first),
  .cfg_valid (cfg_valid),
  .cfg_write (cfg_write)
);
