// ============================================================================
// kohuhu_rse_wrap_tb.sv: chunk-ID wrap case against the reference results
// ============================================================================

`timescale 1ns/1ps

module kohuhu_rse_wrap_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int     CASE_WORDS  = 1 << 16;
  localparam int     BEAT_LIMIT  = 1 << 16;
  localparam int     CHUNK_LIMIT = 1 << 12;
  localparam string  CASE_FILE   = "tests/cases/wrap.hex";

  localparam logic [7:0] OP_SEGMENT = 8'h01;
  localparam logic [7:0] OP_CHUNK   = 8'h02;
  localparam logic [7:0] OP_END     = 8'h0F;

  localparam int     RESET_CYCLES_CORE     = 16;
  localparam int     RESET_CYCLES_REGISTER = 4;
  localparam int     SWEEP_CYCLES          = 256;
  localparam int     STALL_LIMIT           = 2000;
  localparam longint WATCHDOG_CYCLES       = 100000;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [15:0] in_data;
  logic [1:0]  in_mask;
  logic        in_last;
  logic [23:0] in_id;
  logic        out_valid;
  logic        out_ready;
  logic [23:0] out_chunk_id;
  logic [23:0] out_base_id;
  logic [2:0]  out_votes;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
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
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings and bookkeeping
  // --------------------------------------------------------------------------

  real         period_ns;
  real         reg_period_ns;
  real         reg_phase_ns;
  int unsigned seed;
  int unsigned random_state;
  int          gap_percent;

  longint      cycle;
  int          errors;
  string       first_error;
  logic        checks_armed;

  logic [63:0] case_words [0:CASE_WORDS-1];

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic random_percent(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    end
    if (errors >= 20) begin
      $display("BENCH FAIL %s", first_error);
      $finish(0);
    end
  endtask

  // $finish takes effect at the end of the time step, so the caller is held until then
  task automatic stop_run(input string text);
    $display("BENCH FAIL %s", text);
    $finish(0);
    wait (1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Clocks and watchdog
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    #(period_ns);
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    reg_period_ns = 5.0;
    reg_phase_ns = 1.7320508;
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: still busy after %0d cycles", cycle);
      $finish(0);
    end
  end

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------

  logic [15:0] beat_data  [0:BEAT_LIMIT-1];
  logic        beat_last  [0:BEAT_LIMIT-1];
  logic        beat_odd   [0:BEAT_LIMIT-1];
  logic [23:0] beat_id    [0:BEAT_LIMIT-1];
  logic [23:0] want_chunk [0:CHUNK_LIMIT-1];
  logic [23:0] want_base  [0:CHUNK_LIMIT-1];
  logic [2:0]  want_votes [0:CHUNK_LIMIT-1];
  int          beat_count;
  int          chunk_count;

  // Only a reset segment and plain chunks are read, so any other record stops the run
  task automatic load_case();
    int          handle;
    int          index;
    int          declared;
    logic [63:0] header;
    logic [63:0] result;
    logic [63:0] word;
    int          length;

    handle = $fopen(CASE_FILE, "r");
    if (handle == 0) begin
      stop_run($sformatf("case file %s cannot be read", CASE_FILE));
    end
    $fclose(handle);
    for (int entry = 0; entry < CASE_WORDS; entry++) begin
      case_words[entry] = {OP_END, 56'h0};
    end
    $readmemh(CASE_FILE, case_words);

    header = case_words[0];
    if (header[63:56] != OP_SEGMENT || header[55:48] != 8'h00) begin
      stop_run($sformatf("%s does not start with a reset segment (%016h)", CASE_FILE, header));
    end
    declared = int'(header[23:0]);
    beat_count = 0;
    chunk_count = 0;
    index = 1;
    forever begin
      header = case_words[index];
      if (header[63:56] == OP_END) begin
        break;
      end
      if (header[63:56] != OP_CHUNK || header[55:48] != 8'h00) begin
        stop_run($sformatf("record %016h at word %0d of %s is not a plain chunk", header, index, CASE_FILE));
      end
      result = case_words[index + 1];
      length = int'(header[47:32]);
      if (length == 0 || chunk_count == CHUNK_LIMIT || beat_count + (length + 1) / 2 > BEAT_LIMIT) begin
        stop_run($sformatf("chunk record at word %0d of %s has length %0d or exceeds the bench", index, CASE_FILE,
                           length));
      end
      want_chunk[chunk_count] = header[23:0];
      want_base[chunk_count]  = result[23:0];
      want_votes[chunk_count] = result[26:24];
      for (int beat = 0; beat < (length + 1) / 2; beat++) begin
        word = case_words[index + 2 + beat / 4];
        beat_data[beat_count] = word[16 * (beat % 4) +: 16];
        beat_last[beat_count] = (beat == (length - 1) / 2);
        beat_odd[beat_count]  = (beat == (length - 1) / 2) && (length % 2 == 1);
        beat_id[beat_count]   = header[23:0];
        beat_count++;
      end
      chunk_count++;
      index += 2 + (length + 7) / 8;
    end
    if (chunk_count != declared || chunk_count == 0) begin
      stop_run($sformatf("%s holds %0d chunks, its segment declares %0d", CASE_FILE, chunk_count, declared));
    end
  endtask

  // --------------------------------------------------------------------------
  // Chunk port driver
  // --------------------------------------------------------------------------

  int   next_beat;
  int   beats_accepted;
  int   chunks_accepted;
  logic presenting;
  logic driving;

  // Fields of a beat not offered, and in_mask and in_id of beats that are not last, are random
  always @(negedge clk) begin
    if (driving && !presenting && next_beat < beat_count && !random_percent(gap_percent)) begin
      presenting = 1'b1;
      in_valid   = 1'b1;
      in_data    = beat_data[next_beat];
      in_last    = beat_last[next_beat];
      in_id      = beat_last[next_beat] ? beat_id[next_beat] : 24'(random_word());
      if (beat_odd[next_beat]) begin
        in_data[15:8] = 8'(random_word());
        in_mask = 2'b01;
      end else if (beat_last[next_beat]) begin
        in_mask = random_percent(70) ? 2'b11 : (random_percent(50) ? 2'b10 : 2'b00);
      end else begin
        in_mask = 2'(random_word());
      end
    end else if (!presenting) begin
      in_valid = 1'b0;
      in_data  = 16'(random_word());
      in_mask  = 2'(random_word());
      in_last  = 1'(random_word());
      in_id    = 24'(random_word());
    end
  end

  always @(posedge clk) begin
    if (checks_armed && in_valid && in_ready) begin
      if (!presenting) begin
        fail("beat accepted although none was presented");
      end else begin
        presenting = 1'b0;
        if (beat_last[next_beat]) begin
          chunks_accepted++;
        end
        next_beat++;
        beats_accepted++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result checks
  // --------------------------------------------------------------------------

  int results_checked;
  int vote_histogram [0:7];

  always @(posedge clk) begin
    if (checks_armed && out_valid && out_ready) begin
      if (results_checked >= chunks_accepted) begin
        fail($sformatf("result chunk %06h base %06h votes %0d before its chunk ended", out_chunk_id, out_base_id,
                       out_votes));
      end else if (out_chunk_id != want_chunk[results_checked] || out_base_id != want_base[results_checked]
                   || out_votes != want_votes[results_checked]) begin
        fail($sformatf("chunk %0d of the case: expected chunk %06h base %06h votes %0d, seen chunk %06h base %06h votes %0d",
                       results_checked, want_chunk[results_checked], want_base[results_checked],
                       want_votes[results_checked], out_chunk_id, out_base_id, out_votes));
      end
      vote_histogram[out_votes]++;
      results_checked++;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A reset edge at the same time as a clock edge is a race in a zero-delay simulation
  function automatic real edge_distance(input real now, input real start, input real half);
    real offset;
    offset = now - start;
    if (offset < 0.0) begin
      return -offset;
    end
    offset = offset - half * $floor(offset / half);
    return (offset < half - offset) ? offset : half - offset;
  endfunction

  task automatic avoid_clock_edges();
    while (edge_distance($realtime, period_ns, period_ns / 2.0) < 0.02
           || edge_distance($realtime, reg_phase_ns, reg_period_ns / 2.0) < 0.02) begin
      #0.025;
    end
  endtask

  task automatic wait_sweep_done();
    longint release_edge;
    release_edge = cycle;
    while (!in_ready) begin
      @(posedge clk);
      if (cycle - release_edge > 4 * SWEEP_CYCLES) begin
        stop_run("in_ready did not rise after the reset sweep");
      end
    end
    if (cycle - release_edge < SWEEP_CYCLES) begin
      fail($sformatf("in_ready rose %0d cycles after rst_n release, before the table sweep ended",
                     cycle - release_edge));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    longint progress;
    int     waited;

    errors = 0;
    first_error = "";
    checks_armed = 1'b0;
    driving = 1'b0;
    presenting = 1'b0;
    next_beat = 0;
    beats_accepted = 0;
    chunks_accepted = 0;
    results_checked = 0;
    for (int votes = 0; votes < 8; votes++) begin
      vote_histogram[votes] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap_percent=%d", gap_percent)) begin
      gap_percent = 0;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end

    in_valid  = 1'b0;
    in_data   = '0;
    in_mask   = '0;
    in_last   = 1'b0;
    in_id     = '0;
    out_ready = 1'b1;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;

    load_case();
    $display("run wrap, seed %0d, gap %0d%%, clk %0.3f ns: %0d chunks, %0d beats from %s", seed, gap_percent,
             period_ns, chunk_count, beat_count, CASE_FILE);

    // Both resets together at their minimum length
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.05;
    checks_armed = 1'b1;
    fork
      repeat (RESET_CYCLES_CORE) @(posedge clk);
      repeat (RESET_CYCLES_REGISTER) @(posedge reg_clk);
    join
    #(period_ns * 0.3);
    avoid_clock_edges();
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_sweep_done();

    // Stream the case; a run that stops moving for STALL_LIMIT cycles fails
    driving = 1'b1;
    progress = 0;
    waited = 0;
    while (results_checked < chunk_count) begin
      @(posedge clk);
      waited++;
      if (beats_accepted + results_checked != progress) begin
        progress = beats_accepted + results_checked;
        waited = 0;
      end
      if (waited > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d beats accepted, %0d of %0d results", STALL_LIMIT,
                       beats_accepted, beat_count, results_checked, chunk_count));
        break;
      end
    end
    repeat (40) @(posedge clk);
    if (out_valid) begin
      fail($sformatf("out_valid high with no result expected (chunk %06h)", out_chunk_id));
    end

    $display("results checked %0d of %0d, votes 0..6: %0d %0d %0d %0d %0d %0d %0d", results_checked, chunk_count,
             vote_histogram[0], vote_histogram[1], vote_histogram[2], vote_histogram[3], vote_histogram[4],
             vote_histogram[5], vote_histogram[6]);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
