// ============================================================================
// rse_partition_reset_tb.sv: running maxima and read-back across a reset
// ============================================================================

`timescale 1ns/1ps

module rse_partition_reset_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT   = 400;
  localparam int ROUNDS       = 12;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [2:0]  instance_index;
  logic        fp_valid;
  logic        fp_first;
  logic        fp_last;
  logic [1:0]  fp_mask;
  logic [31:0] fp_value0;
  logic [31:0] fp_value1;
  logic [23:0] fp_chunk_id;
  logic        cfg_valid;
  logic        cfg_write;
  logic        cfg_clear;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0]  cfg_rdata;
  logic        cfg_busy;
  logic        match_valid;
  logic [1:0]  match_hit;
  logic [47:0] match_id;
  logic [3:0]  scan_out;

  rse_partition dut (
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
    .cfg_rdata      (cfg_rdata),
    .cfg_busy       (cfg_busy),
    .match_valid    (match_valid),
    .match_hit      (match_hit),
    .match_id       (match_id),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and watchdog
  // --------------------------------------------------------------------------

  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  int edges;

  initial edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges > 40000) begin
      $display("BENCH FAIL watchdog after %0d cycles", edges);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  task automatic step();
    @(negedge clk);
    fp_valid  = 1'b0;
    cfg_valid = 1'b0;
    cfg_clear = 1'b0;
  endtask

  task automatic beat(input logic first, input logic last, input logic [31:0] value0, input logic [31:0] value1,
                      input logic [23:0] chunk_id);
    fp_valid    = 1'b1;
    fp_first    = first;
    fp_last     = last;
    fp_mask     = 2'b11;
    fp_value0   = value0;
    fp_value1   = value1;
    fp_chunk_id = chunk_id;
    step();
  endtask

  task automatic wait_not_busy();
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      if (cfg_busy === 1'b0) return;
      step();
    end
    fail("cfg_busy stuck high");
  endtask

  // Ways 1:0 of the next match return
  task automatic wait_match(output logic [1:0] hit, output logic [47:0] id);
    for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
      if (match_valid === 1'b1) begin
        hit = match_hit;
        id  = match_id;
        step();
        step();
        return;
      end
      step();
    end
    fail("no match_valid");
  endtask

  // --------------------------------------------------------------------------
  // Rounds
  // --------------------------------------------------------------------------

  // A chunk starts with beat X and beat Y follows. rst_n is first sampled low
  // at the edge that hands Y from the multipliers to the maxima, so Y must not
  // enter the running maxima. After the reset a chunk without a first beat
  // (Z, last) continues from X alone, and its lookup stores the fold of X
  // and Z. A whole chunk X, Z then hits it.
  initial begin
    logic [31:0] x0, x1, y0, y1, z0, z1;
    logic [23:0] headless_id;
    logic [1:0]  hit;
    logic [47:0] id;

    instance_index = 3'($urandom_range(0, 5));
    rst_n          = 1'b0;
    fp_first       = 1'b0;
    fp_last        = 1'b0;
    fp_mask        = 2'b11;
    fp_value0      = '0;
    fp_value1      = '0;
    fp_chunk_id    = '0;
    cfg_write      = 1'b0;
    cfg_addr       = '0;
    cfg_wdata      = '0;
    step();
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      x0          = $urandom();
      x1          = $urandom();
      y0          = $urandom();
      y1          = $urandom();
      z0          = $urandom();
      z1          = $urandom();
      headless_id = 24'($urandom());
      wait_not_busy();

      // X first, Y in flight when rst_n falls
      beat(1'b1, 1'b0, x0, x1, 24'd0);
      beat(1'b0, 1'b0, y0, y1, 24'd0);
      repeat (3) step();
      rst_n = 1'b0;
      repeat (RESET_CYCLES) step();
      rst_n = 1'b1;
      wait_not_busy();

      // Headless end, stored in an empty table
      beat(1'b0, 1'b1, z0, z1, headless_id);
      wait_match(hit, id);
      if (hit !== 2'b00) fail($sformatf("round %0d: headless chunk hit %b in an empty table", round, hit));

      // The whole chunk X, Z must find it in way 0
      beat(1'b1, 1'b0, x0, x1, 24'd0);
      beat(1'b0, 1'b1, z0, z1, headless_id + 24'd1);
      wait_match(hit, id);
      if (hit !== 2'b01 || id[23:0] !== headless_id) begin
        fail($sformatf("round %0d: chunk X, Z returned hit %b id %h, expected way 0 with %h", round, hit, id[23:0],
                       headless_id));
      end
      $display("round %0d: headless chunk %h found after a reset with a beat in flight", round, headless_id);

      // Empty table for the next round
      cfg_clear = 1'b1;
      step();
    end

    // A read cut by a reset of one edge after its first byte: cfg_rdata is 0
    // after the reset edge and stays 0
    for (int round = 0; round < 4; round++) begin
      logic [7:0]  address;
      logic [31:0] word;

      address = 8'(16 * (instance_index + 1) + 1 + 2 * round);
      word    = $urandom() | 32'h0101_0101;
      wait_not_busy();
      cfg_valid = 1'b1;
      cfg_write = 1'b1;
      cfg_addr  = address;
      cfg_wdata = word;
      step();
      step();
      cfg_valid = 1'b1;
      cfg_write = 1'b0;
      cfg_addr  = address;
      step();
      step();
      if (cfg_rdata !== word[7:0]) fail($sformatf("read %0d: byte 0 %h, expected %h", round, cfg_rdata, word[7:0]));
      rst_n = 1'b0;
      step();
      rst_n = 1'b1;
      for (int cycle = 0; cycle < 6; cycle++) begin
        if (cfg_rdata !== 8'd0) fail($sformatf("read %0d: cfg_rdata %h %0d cycles after the reset edge", round,
                                               cfg_rdata, cycle));
        step();
      end
      $display("read %0d: bytes dropped by a reset of one edge", round);
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
