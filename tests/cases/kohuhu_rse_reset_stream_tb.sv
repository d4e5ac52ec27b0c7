// ============================================================================
// kohuhu_rse_reset_stream_tb.sv: one-beat chunks streamed into core resets
// ============================================================================

`timescale 1ns/1ps

// Stimulus of tests/bench/rules.sh, built with tb/kohuhu_rse_rules.sv. The
// sign-off bench's runs still pass when the partition reset skips its spine
// stages, so first beats must be kept in flight toward the partitions at
// every core reset. Here in_valid stays high with a one-beat chunk on every
// accepted edge, and rst_n falls at a random point of a clk cycle, 40 times.
module kohuhu_rse_reset_stream_tb;

  localparam int RESETS        = 40;
  localparam int RESET_CYCLES  = 16;
  localparam int READY_TIMEOUT = 2000;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        in_valid  = 1'b0;
  logic        in_ready;
  logic [15:0] in_data   = '0;
  logic [1:0]  in_mask   = 2'b11;
  logic        in_last   = 1'b1;
  logic [23:0] in_id     = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [23:0] out_chunk_id;
  logic [23:0] out_base_id;
  logic [2:0]  out_votes;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;

  kohuhu_rse dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_mask      (in_mask),
    .in_last      (in_last),
    .in_id        (in_id),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_chunk_id (out_chunk_id),
    .out_base_id  (out_base_id),
    .out_votes    (out_votes),
    .reg_req      (1'b0),
    .reg_ack      (reg_ack),
    .reg_write    (1'b0),
    .reg_addr     (8'h00),
    .reg_wdata    (32'h0),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'h000),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #2.5 reg_clk = ~reg_clk;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned state;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9E37_79B9 ^ seed;
  end

  function automatic int unsigned random_below(int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % limit;
  endfunction

  // ==========================================================================
  // Chunk source
  // ==========================================================================

  // Mask 01 gives a one-byte chunk, 11 a two-byte chunk
  int         beats   = 0;
  int         results = 0;
  logic [3:0] taken   = '0;

  always @(posedge clk) begin
    taken <= {taken[2:0], in_valid && in_ready};
    if (in_valid && in_ready) begin
      in_id   <= in_id + 24'd1;
      in_data <= 16'(random_below(65536));
      in_mask <= random_below(2) == 0 ? 2'b01 : 2'b11;
      beats   <= beats + 1;
    end
    if (out_valid && out_ready) begin
      results <= results + 1;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets with a beat accepted on one of the last four edges
  int late_resets = 0;

  task automatic wait_for_ready();
    int waited = 0;
    while (!in_ready) begin
      @(posedge clk);
      waited++;
      if (waited == READY_TIMEOUT) begin
        $display("BENCH FAIL in_ready still low %0d cycles after rst_n ended", waited);
        $finish;
      end
    end
  endtask

  initial begin
    int beats_before;
    int results_before;

    // Start-up reset of both domains
    repeat (20) @(posedge clk);
    #(period_ns / 4.0);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    in_valid  = 1'b1;

    for (int reset = 0; reset < RESETS; reset++) begin
      wait_for_ready();
      beats_before = beats;
      repeat (20 + random_below(40)) @(posedge clk);
      if (beats == beats_before) begin
        $display("BENCH FAIL no beat accepted before reset %0d", reset);
        $finish;
      end

      // rst_n falls anywhere between two clk edges
      #(period_ns * real'(5 + random_below(90)) / 100.0);
      if (taken != '0) begin
        late_resets++;
      end
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
    end

    // Results must still come out after the last reset
    wait_for_ready();
    results_before = results;
    repeat (400) @(posedge clk);
    $display("resets %0d, %0d of them within four edges of a beat, beats %0d, results %0d",
             RESETS, late_resets, beats, results);
    if (results == results_before) begin
      $display("BENCH FAIL no result after the last reset");
    end else if (late_resets < RESETS / 2) begin
      $display("BENCH FAIL only %0d of %0d resets came within four edges of a beat",
               late_resets, RESETS);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
