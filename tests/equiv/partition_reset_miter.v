// ============================================================================
// partition_reset_miter.v: released and new partition side by side
// ============================================================================

module partition_reset_miter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  instance_index,
  input  wire        fp_valid,
  input  wire        fp_first,
  input  wire        fp_last,
  input  wire [1:0]  fp_mask,
  input  wire [31:0] fp_value0,
  input  wire [31:0] fp_value1,
  input  wire [23:0] fp_chunk_id,
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire        cfg_clear,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  input  wire [63:0] way_0_read_data,
  input  wire [63:0] way_1_read_data,
  input  wire [63:0] way_2_read_data,
  input  wire [63:0] way_3_read_data,
  output wire        mismatch
);

  // --------------------------------------------------------------------------
  // Constraints
  // --------------------------------------------------------------------------

  // rst_n is held low at the first 16 edges, the interface's minimum reset,
  // and is free after that
  reg  [4:0] reset_count = 5'd0;
  wire       reset_done;
  wire       partition_rst_n;

  assign reset_done      = reset_count == 5'd16;
  assign partition_rst_n = rst_n & reset_done;

  always @(posedge clk) begin
    if (!reset_done) begin
      reset_count <= reset_count + 5'd1;
    end
  end

  // The strap is taken in the first cycle and held
  reg  [2:0] strap = 3'd0;
  wire [2:0] partition_index;

  assign partition_index = (reset_count == 5'd0) ? instance_index : strap;

  always @(posedge clk) begin
    strap <= partition_index;
  end

  // Functional mode: scan_en is held at 0 as in the sign-off's func mode,
  // because a rising test pin opens every clock gate
  wire scan_en;

  assign scan_en = 1'b0;

  // --------------------------------------------------------------------------
  // Both partitions
  // --------------------------------------------------------------------------

  localparam integer OUTPUTS = 8 + 1 + 1 + 2 + 48 + 4 + 4 * (1 + 1 + 1 + 8 + 64);

  wire [OUTPUTS-1:0] released_outputs;
  wire [OUTPUTS-1:0] new_outputs;

  released_rse_partition u_released (
    .clk                             (clk),
    .rst_n                           (partition_rst_n),
    .instance_index                  (partition_index),
    .fp_valid                        (fp_valid),
    .fp_first                        (fp_first),
    .fp_last                         (fp_last),
    .fp_mask                         (fp_mask),
    .fp_value0                       (fp_value0),
    .fp_value1                       (fp_value1),
    .fp_chunk_id                     (fp_chunk_id),
    .cfg_valid                       (cfg_valid),
    .cfg_write                       (cfg_write),
    .cfg_clear                       (cfg_clear),
    .cfg_addr                        (cfg_addr),
    .cfg_wdata                       (cfg_wdata),
    .cfg_rdata                       (released_outputs[7:0]),
    .cfg_busy                        (released_outputs[8]),
    .match_valid                     (released_outputs[9]),
    .match_hit                       (released_outputs[11:10]),
    .match_id                        (released_outputs[59:12]),
    .scan_en                         (scan_en),
    .test_mode                       (test_mode),
    .scan_in                         (scan_in),
    .scan_out                        (released_outputs[63:60]),
    .\u_table.u_way_0_read_data      (way_0_read_data),
    .\u_table.u_way_1_read_data      (way_1_read_data),
    .\u_table.u_way_2_read_data      (way_2_read_data),
    .\u_table.u_way_3_read_data      (way_3_read_data),
    .\u_table.u_way_0_clk            (released_outputs[64]),
    .\u_table.u_way_0_chip_enable    (released_outputs[65]),
    .\u_table.u_way_0_write_enable   (released_outputs[66]),
    .\u_table.u_way_0_address        (released_outputs[74:67]),
    .\u_table.u_way_0_write_data     (released_outputs[138:75]),
    .\u_table.u_way_1_clk            (released_outputs[139]),
    .\u_table.u_way_1_chip_enable    (released_outputs[140]),
    .\u_table.u_way_1_write_enable   (released_outputs[141]),
    .\u_table.u_way_1_address        (released_outputs[149:142]),
    .\u_table.u_way_1_write_data     (released_outputs[213:150]),
    .\u_table.u_way_2_clk            (released_outputs[214]),
    .\u_table.u_way_2_chip_enable    (released_outputs[215]),
    .\u_table.u_way_2_write_enable   (released_outputs[216]),
    .\u_table.u_way_2_address        (released_outputs[224:217]),
    .\u_table.u_way_2_write_data     (released_outputs[288:225]),
    .\u_table.u_way_3_clk            (released_outputs[289]),
    .\u_table.u_way_3_chip_enable    (released_outputs[290]),
    .\u_table.u_way_3_write_enable   (released_outputs[291]),
    .\u_table.u_way_3_address        (released_outputs[299:292]),
    .\u_table.u_way_3_write_data     (released_outputs[363:300])
  );

  rse_partition u_new (
    .clk                             (clk),
    .rst_n                           (partition_rst_n),
    .instance_index                  (partition_index),
    .fp_valid                        (fp_valid),
    .fp_first                        (fp_first),
    .fp_last                         (fp_last),
    .fp_mask                         (fp_mask),
    .fp_value0                       (fp_value0),
    .fp_value1                       (fp_value1),
    .fp_chunk_id                     (fp_chunk_id),
    .cfg_valid                       (cfg_valid),
    .cfg_write                       (cfg_write),
    .cfg_clear                       (cfg_clear),
    .cfg_addr                        (cfg_addr),
    .cfg_wdata                       (cfg_wdata),
    .cfg_rdata                       (new_outputs[7:0]),
    .cfg_busy                        (new_outputs[8]),
    .match_valid                     (new_outputs[9]),
    .match_hit                       (new_outputs[11:10]),
    .match_id                        (new_outputs[59:12]),
    .scan_en                         (scan_en),
    .test_mode                       (test_mode),
    .scan_in                         (scan_in),
    .scan_out                        (new_outputs[63:60]),
    .\u_table.u_way_0_read_data      (way_0_read_data),
    .\u_table.u_way_1_read_data      (way_1_read_data),
    .\u_table.u_way_2_read_data      (way_2_read_data),
    .\u_table.u_way_3_read_data      (way_3_read_data),
    .\u_table.u_way_0_clk            (new_outputs[64]),
    .\u_table.u_way_0_chip_enable    (new_outputs[65]),
    .\u_table.u_way_0_write_enable   (new_outputs[66]),
    .\u_table.u_way_0_address        (new_outputs[74:67]),
    .\u_table.u_way_0_write_data     (new_outputs[138:75]),
    .\u_table.u_way_1_clk            (new_outputs[139]),
    .\u_table.u_way_1_chip_enable    (new_outputs[140]),
    .\u_table.u_way_1_write_enable   (new_outputs[141]),
    .\u_table.u_way_1_address        (new_outputs[149:142]),
    .\u_table.u_way_1_write_data     (new_outputs[213:150]),
    .\u_table.u_way_2_clk            (new_outputs[214]),
    .\u_table.u_way_2_chip_enable    (new_outputs[215]),
    .\u_table.u_way_2_write_enable   (new_outputs[216]),
    .\u_table.u_way_2_address        (new_outputs[224:217]),
    .\u_table.u_way_2_write_data     (new_outputs[288:225]),
    .\u_table.u_way_3_clk            (new_outputs[289]),
    .\u_table.u_way_3_chip_enable    (new_outputs[290]),
    .\u_table.u_way_3_write_enable   (new_outputs[291]),
    .\u_table.u_way_3_address        (new_outputs[299:292]),
    .\u_table.u_way_3_write_data     (new_outputs[363:300])
  );

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  assign mismatch = |(released_outputs ^ new_outputs);

endmodule
