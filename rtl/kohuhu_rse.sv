// ============================================================================
// kohuhu_rse.sv: sketch engine top level
// ============================================================================

module kohuhu_rse
  import rse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,
  input  logic [1:0]  in_mask,
  input  logic        in_last,
  input  logic [23:0] in_id,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_chunk_id,
  output logic [23:0] out_base_id,
  output logic [2:0]  out_votes,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic west_reset_n;
  logic centre_reset_n;
  logic east_reset_n;
  logic partition_reset_n;

  rse_reset_pipeline u_reset_pipeline (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .core_reset_n      (core_reset_n),
    .west_reset_n      (west_reset_n),
    .centre_reset_n    (centre_reset_n),
    .east_reset_n      (east_reset_n),
    .partition_reset_n (partition_reset_n)
  );

  // --------------------------------------------------------------------------
  // Chunk input and issue
  // --------------------------------------------------------------------------

  logic        issue_stop;
  logic        credit_return;
  logic        head_valid;
  logic [15:0] head_data;
  logic        head_single;
  logic        head_last;
  logic [23:0] head_id;
  logic        head_pop;
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic        issue_single;
  logic [15:0] issue_data;
  logic [23:0] issue_id;

  rse_input_buffer u_input_buffer (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .stop        (issue_stop),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_mask     (in_mask),
    .in_last     (in_last),
    .in_id       (in_id),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_single (head_single),
    .head_last   (head_last),
    .head_id     (head_id),
    .head_pop    (head_pop)
  );

  rse_issue u_issue (
    .clk           (clk),
    .reset_n       (west_reset_n),
    .scan_en       (scan_en),
    .stop          (issue_stop),
    .credit_return (credit_return),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_single   (head_single),
    .head_last     (head_last),
    .head_id       (head_id),
    .head_pop      (head_pop),
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_single  (issue_single),
    .issue_data    (issue_data),
    .issue_id      (issue_id)
  );

  // --------------------------------------------------------------------------
  // Fingerprint broadcast
  // --------------------------------------------------------------------------

  logic        fp_valid;
  logic        fp_first;
  logic        fp_last;
  logic [1:0]  fp_mask;
  logic [31:0] fp_value0;
  logic [31:0] fp_value1;
  logic [23:0] fp_chunk_id;

  rse_fingerprint u_fingerprint (
    .clk          (clk),
    .reset_n      (centre_reset_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .issue_single (issue_single),
    .issue_data   (issue_data),
    .issue_id     (issue_id),
    .fp_valid     (fp_valid),
    .fp_first     (fp_first),
    .fp_last      (fp_last),
    .fp_mask      (fp_mask),
    .fp_value0    (fp_value0),
    .fp_value1    (fp_value1),
    .fp_chunk_id  (fp_chunk_id)
  );

  // --------------------------------------------------------------------------
  // Register port and configuration bus
  // --------------------------------------------------------------------------

  logic                       access_start;
  logic                       access_write;
  logic [7:0]                 access_addr;
  logic [31:0]                access_wdata;
  logic                       access_done;
  logic [31:0]                access_rdata;
  logic                       cfg_valid;
  logic                       cfg_write;
  logic                       cfg_clear;
  logic [7:0]                 cfg_addr;
  logic [31:0]                cfg_wdata;
  logic [PARTITIONS-1:0][7:0] cfg_rdata;
  logic [PARTITIONS-1:0]      cfg_busy;
  logic [2:0]                 min_votes;

  rse_register_port u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .partition_ready (partition_reset_n),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  rse_control u_control (
    .clk          (clk),
    .reset_n      (east_reset_n),
    .scan_en      (scan_en),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_clear    (cfg_clear),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_busy     (cfg_busy),
    .issue_stop   (issue_stop),
    .min_votes    (min_votes)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [PARTITIONS-1:0]       match_valid;
  logic [PARTITIONS-1:0][1:0]  match_hit;
  logic [PARTITIONS-1:0][47:0] match_id;
  logic [PARTITIONS*4-1:0]     slot_scan_in;
  logic [PARTITIONS*4-1:0]     slot_scan_out;

  rse_partition u_partition_0 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .instance_index (3'd0),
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
    .cfg_rdata      (cfg_rdata[0]),
    .cfg_busy       (cfg_busy[0]),
    .match_valid    (match_valid[0]),
    .match_hit      (match_hit[0]),
    .match_id       (match_id[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slot_scan_in[3:0]),
    .scan_out       (slot_scan_out[3:0])
  );

  rse_partition u_partition_1 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .instance_index (3'd1),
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
    .cfg_rdata      (cfg_rdata[1]),
    .cfg_busy       (cfg_busy[1]),
    .match_valid    (match_valid[1]),
    .match_hit      (match_hit[1]),
    .match_id       (match_id[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slot_scan_in[7:4]),
    .scan_out       (slot_scan_out[7:4])
  );

  rse_partition u_partition_2 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .instance_index (3'd2),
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
    .cfg_rdata      (cfg_rdata[2]),
    .cfg_busy       (cfg_busy[2]),
    .match_valid    (match_valid[2]),
    .match_hit      (match_hit[2]),
    .match_id       (match_id[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slot_scan_in[11:8]),
    .scan_out       (slot_scan_out[11:8])
  );

  rse_partition u_partition_3 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .instance_index (3'd3),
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
    .cfg_rdata      (cfg_rdata[3]),
    .cfg_busy       (cfg_busy[3]),
    .match_valid    (match_valid[3]),
    .match_hit      (match_hit[3]),
    .match_id       (match_id[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slot_scan_in[15:12]),
    .scan_out       (slot_scan_out[15:12])
  );

  rse_partition u_partition_4 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .instance_index (3'd4),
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
    .cfg_rdata      (cfg_rdata[4]),
    .cfg_busy       (cfg_busy[4]),
    .match_valid    (match_valid[4]),
    .match_hit      (match_hit[4]),
    .match_id       (match_id[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slot_scan_in[19:16]),
    .scan_out       (slot_scan_out[19:16])
  );

  rse_partition u_partition_5 (
    .clk            (clk),
    .rst_n          (partition_reset_n),
    .instance_index (3'd5),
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
    .cfg_rdata      (cfg_rdata[5]),
    .cfg_busy       (cfg_busy[5]),
    .match_valid    (match_valid[5]),
    .match_hit      (match_hit[5]),
    .match_id       (match_id[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (slot_scan_in[23:20]),
    .scan_out       (slot_scan_out[23:20])
  );

  // --------------------------------------------------------------------------
  // Voter and result queue
  // --------------------------------------------------------------------------

  logic        result_valid;
  logic [2:0]  result_votes;
  logic [23:0] result_base_id;
  logic [23:0] result_chunk_id;

  rse_voter u_voter (
    .clk             (clk),
    .reset_n         (centre_reset_n),
    .scan_en         (scan_en),
    .fp_last         (fp_last),
    .fp_chunk_id     (fp_chunk_id),
    .match_valid     (match_valid),
    .match_hit       (match_hit),
    .match_id        (match_id),
    .min_votes       (min_votes),
    .result_valid    (result_valid),
    .result_votes    (result_votes),
    .result_base_id  (result_base_id),
    .result_chunk_id (result_chunk_id)
  );

  rse_result_queue u_result_queue (
    .clk             (clk),
    .reset_n         (east_reset_n),
    .port_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_votes    (result_votes),
    .result_base_id  (result_base_id),
    .result_chunk_id (result_chunk_id),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_chunk_id    (out_chunk_id),
    .out_base_id     (out_base_id),
    .out_votes       (out_votes),
    .credit_return   (credit_return)
  );

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------

  // Core chain k runs through partition slots 3k to 3k+2, where slot s is
  // chain s%4 of partition s/4. The top's own segments are stitched by the
  // flow, and chain 8 in reg_clk holds top flops only.
  for (genvar chain = 0; chain < 8; chain++) begin : gen_scan_chain
    assign slot_scan_in[3*chain]   = scan_in[chain];
    assign slot_scan_in[3*chain+1] = slot_scan_out[3*chain];
    assign slot_scan_in[3*chain+2] = slot_scan_out[3*chain+1];
    assign scan_out[chain]         = slot_scan_out[3*chain+2];
  end

  assign scan_out[8] = 1'b0;

endmodule
