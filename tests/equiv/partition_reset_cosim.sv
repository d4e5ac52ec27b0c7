// ============================================================================
// partition_reset_cosim.sv: released and new partition on the same inputs
// ============================================================================

module partition_reset_cosim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  instance_index,
  input  logic        fp_valid,
  input  logic        fp_first,
  input  logic        fp_last,
  input  logic [1:0]  fp_mask,
  input  logic [31:0] fp_value0,
  input  logic [31:0] fp_value1,
  input  logic [23:0] fp_chunk_id,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_clear,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [63:0] released_outputs,
  output logic [63:0] new_outputs
);

  released_rse_partition u_released (
    .clk            (clk),
    .rst_n          (rst_n),
    .instance_index (instance_index),
    .fp_valid       (fp_valid),
    .fp_first       (fp_first),
    .fp_last        (fp_last),
    .fp_mask        (fp_mask),
    .fp_value0      (fp_value0),
    .fp_value1      (fp_value1),
    .fp_chunk_id    (fp_chunk_id),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_clear      (cfg_clear),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (released_outputs[7:0]),
    .cfg_busy       (released_outputs[8]),
    .match_valid    (released_outputs[9]),
    .match_hit      (released_outputs[11:10]),
    .match_id       (released_outputs[59:12]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (released_outputs[63:60])
  );

  rse_partition u_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .instance_index (instance_index),
    .fp_valid       (fp_valid),
    .fp_first       (fp_first),
    .fp_last        (fp_last),
    .fp_mask        (fp_mask),
    .fp_value0      (fp_value0),
    .fp_value1      (fp_value1),
    .fp_chunk_id    (fp_chunk_id),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_clear      (cfg_clear),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (new_outputs[7:0]),
    .cfg_busy       (new_outputs[8]),
    .match_valid    (new_outputs[9]),
    .match_hit      (new_outputs[11:10]),
    .match_id       (new_outputs[59:12]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (new_outputs[63:60])
  );

endmodule
