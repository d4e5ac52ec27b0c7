// ============================================================================
// kohuhu_rse_min_votes_tb.sv: MIN_VOTES register and result filter
// ============================================================================

`timescale 1ns/1ps

module kohuhu_rse_min_votes_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int CASE_WORDS = 1 << 17;

  localparam logic [7:0] OP_SEGMENT = 8'h01;
  localparam logic [7:0] OP_CHUNK   = 8'h02;
  localparam logic [7:0] OP_WRITE   = 8'h03;
  localparam logic [7:0] OP_READ    = 8'h04;
  localparam logic [7:0] OP_RESET   = 8'h05;
  localparam logic [7:0] OP_END     = 8'h0F;

  localparam int RESET_CORE     = 1;
  localparam int RESET_REGISTER = 2;
  localparam int RESET_BOTH     = 3;

  localparam logic [7:0] ADDR_MIN_VOTES = 8'h05;

  localparam int     RESET_CYCLES_CORE     = 16;
  localparam int     RESET_CYCLES_REGISTER = 4;
  localparam int     SWEEP_CYCLES          = 256;
  localparam longint LATENCY_CYCLES        = 21;
  localparam int     OLD_VALUE_CYCLES      = 17;
  localparam int     QUIET_CYCLES          = 24;
  localparam longint WATCHDOG_CYCLES       = 400000;

  localparam int OUT_READY_HIGH   = 0;
  localparam int OUT_READY_RANDOM = 1;
  localparam int OUT_READY_LOW    = 2;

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

  string       test_name;
  string       case_dir;
  real         period_ns;
  real         reg_period_ns;
  real         reg_phase_ns;
  int unsigned seed;
  int unsigned random_state;
  logic        verbose;
  logic        req_late;

  longint      edge_count;
  real         edge_times [0:63];
  int          errors;
  string       first_error;
  logic        checks_armed;

  logic [63:0] case_words [0:CASE_WORDS-1];
  logic [95:0] register_map [0:255];
  logic [31:0] register_image [0:255];

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  // A conditional of two literals is a padded vector, not a string
  function automatic string choose(input logic condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edge_count, text);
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
    edge_count = 0;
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
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) begin
      reg_phase_ns = 1.7320508;
    end
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
    end
  end

  // Other blocks read edge_count before it moves, so it numbers the edge they run on
  always @(posedge clk) begin
    edge_times[edge_count % 64] = $realtime;
    edge_count <= edge_count + 1;
    if (edge_count == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: run %s still busy after %0d cycles", test_name, edge_count);
      $finish(0);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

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

  // --------------------------------------------------------------------------
  // MIN_VOTES as the results must see it
  // --------------------------------------------------------------------------

  // The last MIN_VOTES write: the value before it, its data, and the times at
  // which reg_req and reg_ack rose for it (negative while not seen)
  logic [2:0] threshold_before;
  logic [2:0] threshold_after;
  real        write_request_time;
  real        write_ack_time;
  logic       threshold_write_active;

  task automatic forget_threshold_writes();
    threshold_before = 3'd0;
    threshold_after = 3'd0;
    write_request_time = -1.0;
    write_ack_time = -1.0;
  endtask

  // --------------------------------------------------------------------------
  // Chunk port driver
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        last;
    logic        single;
    logic [15:0] data;
    logic [23:0] chunk_id;
    logic [23:0] base_id;
    logic [2:0]  votes;
    logic [7:0]  kept;
    logic        window;
    logic [31:0] ordinal;
  } beat_t;

  typedef struct {
    logic [23:0] chunk_id;
    logic [23:0] base_id;
    logic [2:0]  votes;
    logic [7:0]  kept;
    logic        window;
    logic [31:0] ordinal;
    longint      accept_edge;
    real         accept_time;
    logic        spaced;
  } result_t;

  beat_t   beat_queue [$];
  result_t expected [$];
  beat_t   current_beat;
  logic    presenting;
  logic    reset_garbage;
  int      gap_percent;

  longint  beats_pushed;
  longint  beats_accepted;
  longint  chunks_pushed;
  longint  last_end_edge;
  longint  close_end_edge;
  longint  disturb_edge;
  real     last_window_end_time;

  task automatic drive_idle_beat(input logic valid);
    in_valid = valid;
    in_data  = 16'(random_word());
    in_mask  = 2'(random_word());
    in_last  = 1'(random_word());
    in_id    = 24'(random_word());
  endtask

  always @(negedge clk) begin
    if (reset_garbage) begin
      drive_idle_beat(random_percent(70));
    end else if (!presenting) begin
      if (beat_queue.size() > 0 && (beat_queue[0].window || !random_percent(gap_percent))) begin
        current_beat = beat_queue.pop_front();
        presenting = 1'b1;
        in_valid = 1'b1;
        in_data  = current_beat.data;
        in_last  = current_beat.last;
        in_id    = current_beat.last ? current_beat.chunk_id : 24'(random_word());
        if (!current_beat.last) begin
          in_mask = 2'(random_word());
        end else if (current_beat.single) begin
          in_mask = 2'b01;
        end else begin
          in_mask = random_percent(70) ? 2'b11 : (random_percent(50) ? 2'b10 : 2'b00);
        end
      end else begin
        drive_idle_beat(1'b0);
      end
    end
  end

  // $realtime goes through a real variable, because Verilator truncates it to whole ns in an assignment pattern
  real accept_now;

  always @(posedge clk) begin
    if (in_valid && in_ready && checks_armed) begin
      accept_now = $realtime;
      if (!presenting || reset_garbage) begin
        fail("beat accepted although none was presented");
      end else begin
        presenting = 1'b0;
        beats_accepted++;
        if (current_beat.last) begin
          expected.push_back('{current_beat.chunk_id, current_beat.base_id, current_beat.votes, current_beat.kept,
                               current_beat.window, current_beat.ordinal, edge_count, accept_now,
                               edge_count - last_end_edge >= 3});
          if (edge_count - last_end_edge < 3) begin
            close_end_edge = edge_count;
          end
          last_end_edge = edge_count;
          if (current_beat.window) begin
            last_window_end_time = accept_now;
          end
        end
      end
    end
  end

  // Pushes one chunk record (header at index) and returns the index after it
  function automatic int push_chunk(input int index, input logic window);
    logic [63:0] header;
    logic [63:0] result;
    int          length;
    int          beats;
    beat_t       beat;
    header = case_words[index];
    result = case_words[index + 1];
    length = int'(header[47:32]);
    beats  = (length + 1) / 2;
    for (int k = 0; k < beats; k++) begin
      logic [63:0] word;
      word = case_words[index + 2 + (2 * k) / 8];
      beat.last     = (k == beats - 1);
      beat.single   = (k == beats - 1) && (length % 2 == 1);
      beat.data     = word[16 * (k % 4) +: 16];
      if (beat.single) begin
        beat.data[15:8] = 8'(random_word());
      end
      beat.chunk_id = header[23:0];
      beat.base_id  = result[23:0];
      beat.votes    = result[26:24];
      beat.kept     = result[39:32];
      beat.window   = window;
      beat.ordinal  = 32'(chunks_pushed);
      beat_queue.push_back(beat);
      beats_pushed++;
    end
    chunks_pushed++;
    return index + 2 + (length + 7) / 8;
  endfunction

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  int          out_ready_mode;
  int          out_ready_percent;
  longint      out_ready_low_edge;
  longint      results_checked;
  longint      head_edge;
  logic        previous_stall;
  logic [50:0] previous_result;

  // Classes of the results under a MIN_VOTES write, and the offsets of the
  // results whose two values differ: last beat 12 to 22 cycles before reg_req,
  // and -3 to 3 clk edges from reg_ack (1 is the first edge after it)
  longint      class_old;
  longint      class_new;
  longint      class_free;
  longint      free_took_old;
  longint      free_took_new;
  longint      old_at_boundary;
  longint      new_at_boundary;
  int          request_offsets [12:22];
  int          ack_offsets [-3:3];
  int          old_offsets [12:22];
  int          free_offsets [12:22];
  int          free_new_offsets [12:22];
  int          free_below;
  int          free_below_new;
  int          seen_counts [0:7][0:6];

  always @(negedge clk) begin
    if (out_ready_mode != OUT_READY_RANDOM) begin
      out_ready = out_ready_mode == OUT_READY_HIGH;
    end else begin
      out_ready = random_percent(out_ready_percent);
    end
  end

  always @(posedge clk) begin
    if (checks_armed) begin
      if (!out_ready) begin
        out_ready_low_edge = edge_count;
      end
      if (!rst_n) begin
        previous_stall = 1'b0;
        head_edge = -1;
      end else begin
        if (previous_stall) begin
          if (!out_valid) begin
            fail("out_valid fell before the result was accepted");
          end else if ({out_chunk_id, out_base_id, out_votes} != previous_result) begin
            fail($sformatf("result changed while stalled: %06h/%06h/%0d became %06h/%06h/%0d",
                           previous_result[50:27], previous_result[26:3], previous_result[2:0],
                           out_chunk_id, out_base_id, out_votes));
          end
        end
        if (out_valid && head_edge < 0) begin
          head_edge = edge_count - 1;
        end
        if (out_valid && out_ready) begin
          check_result();
          head_edge = -1;
        end
        previous_stall = out_valid && !out_ready;
        previous_result = {out_chunk_id, out_base_id, out_votes};
      end
    end
  end

  function automatic logic [50:0] filtered(input result_t want, input logic [2:0] threshold);
    return want.kept[threshold] ? {want.chunk_id, want.base_id, want.votes} : {want.chunk_id, 24'h0, 3'd0};
  endfunction

  task automatic check_result();
    result_t     want;
    logic [50:0] seen;
    logic [50:0] old_value;
    logic [50:0] new_value;
    real         presented_time;
    real         before_request;
    logic        quiet;
    int          offset;
    string       kind;

    if (expected.size() == 0) begin
      fail($sformatf("unexpected result chunk %06h base %06h votes %0d", out_chunk_id, out_base_id, out_votes));
      return;
    end
    want = expected.pop_front();
    results_checked++;
    seen = {out_chunk_id, out_base_id, out_votes};
    old_value = filtered(want, threshold_before);
    new_value = filtered(want, threshold_after);
    presented_time = edge_times[head_edge % 64];
    before_request = write_request_time - want.accept_time;

    // Section 5 conditions for no contention, as far as the bench drives them
    quiet = want.spaced && close_end_edge < want.accept_edge - QUIET_CYCLES
            && out_ready_low_edge < want.accept_edge - QUIET_CYCLES && disturb_edge < want.accept_edge - QUIET_CYCLES;
    if (quiet && head_edge - want.accept_edge != LATENCY_CYCLES) begin
      fail($sformatf("chunk %06h met no contention but out_valid rose %0d cycles after its last beat",
                     want.chunk_id, head_edge - want.accept_edge));
    end

    // Guaranteed new, guaranteed old, or free
    if (write_request_time < 0.0) begin
      kind = "settled";
    end else if (write_ack_time >= 0.0 && want.accept_time > write_ack_time) begin
      kind = "new";
    end else if (presented_time < write_request_time
                 || (quiet && before_request >= real'(OLD_VALUE_CYCLES) * period_ns - 0.001)) begin
      kind = "old";
    end else begin
      kind = "free";
    end

    case (kind)
      "settled", "new": begin
        if (seen != new_value) begin
          fail($sformatf("chunk %0d %06h (%s value, MIN_VOTES %0d): expected base %06h votes %0d, seen chunk %06h base %06h votes %0d",
                         want.ordinal, want.chunk_id, kind, threshold_after, new_value[26:3], new_value[2:0],
                         out_chunk_id, out_base_id, out_votes));
        end
      end
      "old": begin
        if (seen != old_value) begin
          fail($sformatf("chunk %0d %06h (old value, MIN_VOTES %0d): expected base %06h votes %0d, seen chunk %06h base %06h votes %0d",
                         want.ordinal, want.chunk_id, threshold_before, old_value[26:3], old_value[2:0],
                         out_chunk_id, out_base_id, out_votes));
        end
      end
      default: begin
        if (seen != old_value && seen != new_value) begin
          fail($sformatf("chunk %0d %06h (either MIN_VOTES %0d or %0d): expected base %06h votes %0d or base %06h votes %0d, seen chunk %06h base %06h votes %0d",
                         want.ordinal, want.chunk_id, threshold_before, threshold_after, old_value[26:3],
                         old_value[2:0], new_value[26:3], new_value[2:0], out_chunk_id, out_base_id, out_votes));
        end
      end
    endcase

    // Tallies
    if (kind == "settled" || (kind == "new" && !want.window)) begin
      seen_counts[threshold_after][want.votes]++;
    end
    if (want.window) begin
      case (kind)
        "old":   class_old++;
        "new":   class_new++;
        default: begin
          class_free++;
          if (old_value != new_value) begin
            if (seen == old_value) free_took_old++;
            else if (seen == new_value) free_took_new++;
          end
        end
      endcase
      if (old_value != new_value) begin
        offset = int'($floor(before_request / period_ns + 0.0001));
        if (offset >= 12 && offset <= 22) begin
          request_offsets[offset]++;
          if (kind == "old" && presented_time >= write_request_time) begin
            old_offsets[offset]++;
          end
          if (kind == "free") begin
            free_offsets[offset]++;
            free_new_offsets[offset] += int'(seen == new_value);
          end
        end
        if (kind == "free" && offset < 16) begin
          free_below++;
          free_below_new += int'(seen == new_value);
        end
        if (write_ack_time >= 0.0) begin
          offset = int'($ceil((want.accept_time - write_ack_time) / period_ns - 0.0001));
          if (offset >= -3 && offset <= 3) begin
            ack_offsets[offset]++;
          end
          if (kind == "new" && offset == 1) begin
            new_at_boundary++;
          end
        end
        if (kind == "old" && presented_time >= write_request_time
            && before_request < real'(OLD_VALUE_CYCLES + 1) * period_ns - 0.001) begin
          old_at_boundary++;
        end
      end
      if (verbose) begin
        $display("window chunk %06h %s, last beat %0.3f ns before reg_req, %0.3f ns after reg_ack, MIN_VOTES %0d to %0d, seen votes %0d",
                 want.chunk_id, kind, before_request, want.accept_time - write_ack_time, threshold_before,
                 threshold_after, out_votes);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------

  typedef struct {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic        check;
    logic        background;
    logic        announced;
  } register_op_t;

  register_op_t register_queue [$];
  longint       register_enqueued;
  longint       register_acked;
  longint       register_done;
  logic         register_abort;
  logic         register_busy;

  always @(posedge reg_ack) begin
    if (threshold_write_active && write_ack_time < 0.0) begin
      write_ack_time = $realtime;
    end
  end

  function automatic logic [31:0] written_value(input logic [7:0] address, input logic [31:0] data);
    logic [95:0] entry;
    entry = register_map[address];
    return (data & entry[63:32]) | (register_image[address] & ~entry[63:32]) | entry[31:0];
  endfunction

  task automatic enqueue_register(input logic write, input logic [7:0] address, input logic [31:0] data,
                                  input logic [31:0] expect_value, input logic check,
                                  input logic background = 1'b0, input logic announced = 1'b0);
    register_op_t operation;
    operation.write        = write;
    operation.address      = address;
    operation.data         = data;
    operation.expect_value = expect_value;
    operation.check        = check;
    operation.background   = background;
    operation.announced    = announced;
    register_queue.push_back(operation);
    if (!background) begin
      register_enqueued++;
    end
  endtask

  task automatic scramble_register_bus();
    reg_write = 1'(random_word());
    reg_addr  = 8'(random_word());
    reg_wdata = random_word();
  endtask

  // Write data is random on reads, so that a read taken as a write shows
  task automatic perform_register(input register_op_t operation, input logic at_once = 1'b0);
    int waited;
    register_busy = 1'b1;
    reg_write = operation.write;
    reg_addr  = operation.address;
    reg_wdata = operation.write ? operation.data : random_word();

    // With +req_late, reg_req rises 0.05 to 0.3 ns ahead of the next rising
    // reg_clk edge, which captures it almost at once. The bus is already stable.
    if (req_late && !at_once) begin
      #(reg_period_ns / 2.0 - 0.05 - 0.25 * real'(random_below(1001)) / 1000.0);
      if (register_abort) begin
        register_busy = 1'b0;
        return;
      end
    end
    if (operation.write && operation.address == ADDR_MIN_VOTES) begin
      if (!operation.announced) begin
        threshold_before = threshold_after;
        threshold_after = operation.data[2:0];
      end
      write_request_time = $realtime;
      write_ack_time = -1.0;
      threshold_write_active = 1'b1;
    end
    reg_req = 1'b1;

    // Request phase
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (register_abort) begin
        threshold_write_active = 1'b0;
        register_busy = 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for the %s of address %02h", choose(operation.write, "write", "read"),
                       operation.address));
        register_busy = 1'b0;
        return;
      end
    end
    threshold_write_active = 1'b0;
    if (!operation.background) begin
      register_acked++;
    end
    if (operation.write) begin
      register_image[operation.address] = written_value(operation.address, operation.data);
    end else begin
      if (operation.check && reg_rdata != operation.expect_value) begin
        fail($sformatf("read of address %02h: expected %08h, seen %08h", operation.address, operation.expect_value,
                       reg_rdata));
      end
    end

    // Release phase
    repeat (random_below(3)) begin
      @(posedge reg_clk);
      if (register_abort) begin
        register_busy = 1'b0;
        return;
      end
    end
    @(negedge reg_clk);
    if (register_abort) begin
      register_busy = 1'b0;
      return;
    end
    reg_req = 1'b0;
    scramble_register_bus();
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (register_abort || !reg_ack) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_ack stuck high after the request for address %02h ended", operation.address));
        break;
      end
    end
    if (!operation.background) begin
      register_done++;
    end
    register_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge reg_clk);
      if (register_queue.size() > 0 && !register_abort && reg_rst_n && !register_busy) begin
        register_op_t operation;
        operation = register_queue.pop_front();
        perform_register(operation);
      end
    end
  end

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 input logic [31:0] expect_value, input logic check);
    longint target;
    enqueue_register(write, address, data, expect_value, check);
    target = register_enqueued;
    wait (register_done >= target || register_abort);
  endtask

  task automatic wait_register_idle();
    wait (register_queue.size() == 0 && !register_busy);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int     core_resets;
  int     register_resets;
  int     joint_resets;

  task automatic flush_traffic();
    beats_pushed -= beat_queue.size() + (presenting ? 1 : 0);
    beat_queue.delete();
    expected.delete();
    presenting = 1'b0;
    reset_garbage = 1'b1;
    forget_threshold_writes();
    for (int address = 0; address < 256; address++) begin
      register_image[address] = register_map[address][95:64];
    end
  endtask

  // The master is reset with the port: it drops the request and the bus changes at once
  task automatic abort_register_master();
    reg_rst_n = 1'b0;
    register_abort = 1'b1;
    reg_req = 1'b0;
    scramble_register_bus();
    register_queue.delete();
  endtask

  // Asserts the resets of a kind at an arbitrary point of the clk cycle, each for its minimum length
  task automatic assert_resets(input int kind);
    #(period_ns * real'(random_below(90) + 5) / 100.0);
    avoid_clock_edges();
    if (kind != RESET_REGISTER) begin
      rst_n = 1'b0;
      flush_traffic();
      disturb_edge = WATCHDOG_CYCLES;
    end
    if (kind != RESET_CORE) begin
      abort_register_master();
    end
    wait_reset_lengths(kind != RESET_CORE);
    #(period_ns * real'(random_below(80) + 10) / 100.0);
    avoid_clock_edges();
  endtask

  // Both edges in one time step, so that the access of the first cycle follows at once
  task automatic release_resets(input int kind);
    if (kind != RESET_CORE) begin
      reg_rst_n = 1'b1;
      register_abort = 1'b0;
      register_enqueued = register_done;
      register_acked = register_done;
      register_resets += (kind == RESET_REGISTER);
    end
    if (kind != RESET_REGISTER) begin
      rst_n = 1'b1;
      reset_garbage = 1'b0;
      core_resets += (kind == RESET_CORE);
    end
    joint_resets += (kind == RESET_BOTH);
  endtask

  task automatic wait_sweep_done();
    int waited;
    waited = 0;
    while (!in_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("in_ready did not rise after the reset sweep");
        return;
      end
    end
    disturb_edge = edge_count;
  endtask

  // Fails when neither a beat nor a result moves for a long time
  task automatic wait_results_drained();
    int     waited;
    longint progress;
    waited = 0;
    progress = beats_accepted + results_checked;
    while (expected.size() > 0 || beats_accepted < beats_pushed || presenting) begin
      @(posedge clk);
      waited++;
      if (beats_accepted + results_checked != progress) begin
        progress = beats_accepted + results_checked;
        waited = 0;
      end
      if (waited > 5000) begin
        fail($sformatf("%0d results missing at the end of the traffic", expected.size() + beat_queue.size()));
        return;
      end
    end
    wait_cycles(4);
    if (out_valid) begin
      fail("out_valid high with no result expected");
    end
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  task automatic load_case(input string name);
    int    handle;
    string path;
    path = {case_dir, "/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_run($sformatf("case file %s cannot be read", path));
    end
    $fclose(handle);
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_words[index] = {OP_END, 56'h0};
    end
    $readmemh(path, case_words);
    if (case_words[0][63:56] != OP_SEGMENT || case_words[0][55:48] != 8'h00) begin
      stop_run($sformatf("case file %s does not start with a reset segment", path));
    end
  endtask

  // Edges counted by clock, for the reset lengths. A fork in the main initial
  // block breaks Verilator's coverage build, which splits that block and
  // loses the fork's join variable.
  int clk_edges;
  int reg_clk_edges;

  initial begin
    clk_edges = 0;
    reg_clk_edges = 0;
  end

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge reg_clk) reg_clk_edges <= reg_clk_edges + 1;

  task automatic wait_reset_lengths(input logic register_reset);
    int clk_start;
    int reg_clk_start;
    clk_start = clk_edges;
    reg_clk_start = reg_clk_edges;
    wait ((clk_edges - clk_start >= RESET_CYCLES_CORE)
          && (!register_reset || (reg_clk_edges - reg_clk_start >= RESET_CYCLES_REGISTER)));
  endtask

  task automatic load_register_map();
    int    handle;
    string register_map_file;
    register_map_file = {case_dir, "/min_votes_regmap.hex"};
    handle = $fopen(register_map_file, "r");
    if (handle == 0) begin
      stop_run($sformatf("register map %s cannot be read", register_map_file));
    end
    $fclose(handle);
    $readmemh(register_map_file, register_map);
    if (register_map[0][95:64] != 32'h4B52_5345 || register_map[ADDR_MIN_VOTES][63:32] != 32'h7) begin
      stop_run($sformatf("%s holds no IDENT value or no MIN_VOTES", register_map_file));
    end
    for (int address = 0; address < 256; address++) begin
      register_image[address] = register_map[address][95:64];
    end
  endtask

  // A write of the sweep streams the chunk records after it back to back and
  // is requested once the stream has run for 26 cycles. Until reg_req
  // rises, every result is presented before it and takes the old value. In
  // every third window out_ready is low from a few cycles before the request
  // to the end of the handshake, so that results presented before reg_req
  // rose are still queued when MIN_VOTES changes.
  int windows;
  int stalled_windows;

  task automatic run_window(input int index, output int next);
    logic [63:0] header;
    longint      started;
    logic        stalled;
    header = case_words[index];
    next = index + 1;
    wait_results_drained();
    if (header[47:40] != ADDR_MIN_VOTES) begin
      stop_run($sformatf("write record %016h at word %0d streams chunks but is not to MIN_VOTES", header, index));
    end
    threshold_before = threshold_after;
    threshold_after = header[2:0];
    write_request_time = 1.0e12;
    write_ack_time = -1.0;

    // The stream starts at a point of the reg_clk cycle that moves from window to window
    wait_cycles((7 * windows + random_below(2)) % 16);
    while (case_words[next][63:56] == OP_CHUNK) begin
      next = push_chunk(next, 1'b1);
    end
    last_window_end_time = -1.0;
    started = beats_accepted;
    wait (beats_accepted > started);
    wait_cycles(26);
    stalled = windows % 3 == 2;
    if (stalled) begin
      out_ready_mode = OUT_READY_LOW;
      stalled_windows++;
    end
    enqueue_register(1'b1, header[47:40], header[31:0], 32'h0, 1'b0, 1'b0, 1'b1);
    wait (register_done == register_enqueued);
    out_ready_mode = OUT_READY_HIGH;
    windows++;
    wait_results_drained();
    if (last_window_end_time < write_ack_time + 3.0 * period_ns) begin
      fail($sformatf("the sweep stream ended %0.3f ns after reg_ack, before the third clk edge after it",
                     last_window_end_time - write_ack_time));
    end
  endtask

  // Point within the preceding traffic at which a reset lands
  longint traffic_start_beats;
  int     first_cycle_accesses;

  task automatic run_reset(input int index, output int next);
    logic [63:0] header;
    int          kind;
    logic        in_traffic;
    logic        first_cycle;
    longint      target;
    header = case_words[index];
    kind = int'(header[49:48]);
    in_traffic = header[52];
    first_cycle = header[53];
    next = index + 1;
    if (kind < RESET_CORE || kind > RESET_BOTH) begin
      stop_run($sformatf("reset record %016h at word %0d has no reset kind", header, index));
    end

    if (in_traffic) begin
      // Part of the chunks before the record have been accepted; the register port reads MIN_VOTES
      target = traffic_start_beats + (beats_pushed - traffic_start_beats) * longint'(30 + random_below(50)) / 100;
      wait (beats_accepted >= target);
      wait_register_idle();
      if (kind == RESET_REGISTER) begin
        enqueue_register(1'b0, ADDR_MIN_VOTES, 32'h0, {29'd0, threshold_after}, 1'b1, 1'b1);
        wait_cycles(random_below(40));
      end
      if (beats_accepted >= beats_pushed && expected.size() == 0) begin
        fail($sformatf("%s came after the traffic had drained", choose(kind == RESET_REGISTER, "reg_rst_n", "rst_n")));
      end
      $display("note: %s asserted in mid-traffic after %0d results, MIN_VOTES %0d before it",
               choose(kind == RESET_CORE, "rst_n alone", choose(kind == RESET_REGISTER, "reg_rst_n alone", "both resets")),
               results_checked, register_image[ADDR_MIN_VOTES]);
      assert_resets(kind);
      release_resets(kind);
    end else begin
      wait_results_drained();
      wait_register_idle();
      assert_resets(kind);
      release_resets(kind);
    end

    // The next register record is requested 10 ps after the release
    if (first_cycle) begin
      logic [63:0] access;
      register_op_t operation;
      access = case_words[next];
      if (access[63:56] != OP_WRITE && access[63:56] != OP_READ) begin
        stop_run($sformatf("reset record at word %0d is not followed by a register record", index));
      end
      operation.write        = access[63:56] == OP_WRITE;
      operation.address      = access[47:40];
      operation.data         = access[31:0];
      operation.expect_value = access[31:0];
      operation.check        = 1'b1;
      operation.background   = 1'b0;
      operation.announced    = 1'b0;
      register_enqueued++;
      #0.01;
      perform_register(operation, 1'b1);
      first_cycle_accesses++;
      next++;
    end
    if (kind != RESET_REGISTER) begin
      wait_sweep_done();
    end
    traffic_start_beats = beats_pushed;
  endtask

  // --------------------------------------------------------------------------
  // Resets racing a MIN_VOTES write
  // --------------------------------------------------------------------------

  localparam int RACE_REQUEST      = 0;
  localparam int RACE_CAPTURE_EDGE = 1;
  localparam int RACE_CAPTURED     = 2;
  localparam int RACE_COMPLETED    = 3;
  localparam int RACE_ACK_EDGE     = 4;
  localparam int RACE_ACKNOWLEDGED = 5;

  string race_point_names [0:5] = '{"request", "capture edge", "captured", "completed", "acknowledge edge",
                                    "acknowledged"};
  string race_kind_names [1:3] = '{"rst_n alone", "reg_rst_n alone", "both resets"};

  real last_clk_edge_time;
  real last_reg_edge_time;
  real last_ack_time;

  always @(posedge clk) last_clk_edge_time = $realtime;
  always @(posedge reg_clk) last_reg_edge_time = $realtime;
  always @(posedge reg_ack) last_ack_time = $realtime;

  // Per reset kind and point: records, resets asserted there, and outcomes
  int race_intended [1:3][0:5];
  int race_reached [1:3][0:5];
  int race_took_data [1:3][0:5];
  int race_took_other [1:3][0:5];
  int race_new_before_reset [1:3][0:5];
  int ack_edge_ack_first;
  int ack_edge_reset_first;
  int ack_times_confirmed;

  // First edge of a clock strictly after a time, from one of its edges
  function automatic real edge_after(input real now, input real known_edge, input real period);
    return known_edge + period * ($floor((now - known_edge) / period + 0.0001) + 1.0);
  endfunction

  function automatic real fraction();
    return real'(random_below(1001)) / 1000.0;
  endfunction

  // Point of the handshake at which a reset lands. The port is idle, so the
  // first reg_clk edge after reg_req captures it. Two synchronizer stages from
  // the next clk edge, the command register and the completing edge follow,
  // and reg_ack rises on the third reg_clk edge after that. run_race checks
  // the last figure on every acknowledge that no reset disturbs.
  function automatic int race_point_of(input real now, input real capture, input real complete, input real ack,
                                       input logic acknowledged);
    if (acknowledged) begin
      return RACE_ACKNOWLEDGED;
    end else if (now > ack - 0.0001) begin
      return RACE_ACK_EDGE;
    end else if (now > complete + 0.0001) begin
      return RACE_COMPLETED;
    end else if (now > capture + 0.0001) begin
      return RACE_CAPTURED;
    end else if (now > capture - 0.0001) begin
      return RACE_CAPTURE_EDGE;
    end
    return RACE_REQUEST;
  endfunction

  task automatic run_race(input int index, output int next);
    logic [63:0] header;
    int          kind;
    int          point;
    int          reached;
    logic [31:0] data;
    logic [2:0]  old_value;
    logic [2:0]  value;
    logic        ack_first;
    logic        allowed;
    longint      started;
    longint      took_new_start;
    longint      took_new_reset;
    real         request_time;
    real         capture_time;
    real         take_time;
    real         complete_time;
    real         ack_time;
    real         target;
    real         reset_time;

    header = case_words[index];
    kind = int'(header[49:48]);
    point = int'(header[47:40]);
    data = header[31:0];
    next = index + 1;
    if (kind < RESET_CORE || kind > RESET_BOTH || point > RACE_ACKNOWLEDGED) begin
      stop_run($sformatf("race record %016h at word %0d has no reset kind or point", header, index));
    end
    race_intended[kind][point]++;

    // The port idles long enough for its acknowledge synchronizer to read low
    wait_results_drained();
    wait_register_idle();
    wait_cycles(16);
    old_value = threshold_after;
    threshold_before = old_value;
    threshold_after = data[2:0];
    write_request_time = 1.0e12;
    write_ack_time = -1.0;

    // Chunks stream under the write, from a varying point of the reg_clk cycle
    wait_cycles(random_below(16));
    while (case_words[next][63:56] == OP_CHUNK) begin
      next = push_chunk(next, 1'b1);
    end
    started = beats_accepted;
    wait (beats_accepted > started);
    wait_cycles(20 + random_below(8));
    took_new_start = free_took_new;
    enqueue_register(1'b1, ADDR_MIN_VOTES, data, 32'h0, 1'b0, 1'b0, 1'b1);
    wait (reg_req === 1'b1);
    request_time = $realtime;
    capture_time = edge_after(request_time, last_reg_edge_time, reg_period_ns);
    take_time = edge_after(capture_time, last_clk_edge_time, period_ns) + 2.0 * period_ns;
    complete_time = take_time + period_ns;
    ack_time = edge_after(complete_time, last_reg_edge_time, reg_period_ns) + 2.0 * reg_period_ns;

    // Aim
    case (point)
      RACE_REQUEST:      target = request_time + (capture_time - request_time) * (0.1 + 0.8 * fraction());
      RACE_CAPTURE_EDGE: target = capture_time;
      RACE_CAPTURED:     target = capture_time + (take_time - capture_time) * (0.1 + 0.8 * fraction());
      RACE_COMPLETED:    target = complete_time + 5.0 * period_ns
                                  + (ack_time - complete_time - 6.0 * period_ns) * fraction();
      RACE_ACK_EDGE:     target = ack_time;
      default: begin
        wait (reg_ack === 1'b1);
        target = $realtime + 0.2 + 3.8 * fraction();
      end
    endcase
    #(target - $realtime);
    if (point != RACE_CAPTURE_EDGE && point != RACE_ACK_EDGE) begin
      avoid_clock_edges();
    end

    // Assert
    reset_time = $realtime;
    reached = race_point_of(reset_time, capture_time, complete_time, ack_time,
                            reg_ack === 1'b1 && last_ack_time > request_time);
    took_new_reset = free_took_new - took_new_start;
    if (beats_accepted >= beats_pushed && expected.size() == 0) begin
      fail($sformatf("%s at the %s point came after the traffic had drained", race_kind_names[kind],
                     race_point_names[reached]));
    end
    if (kind != RESET_REGISTER) begin
      rst_n = 1'b0;
      flush_traffic();
      disturb_edge = WATCHDOG_CYCLES;
    end
    if (kind != RESET_CORE) begin
      abort_register_master();
    end
    if (kind == RESET_REGISTER && reached == RACE_REQUEST) begin
      threshold_after = old_value;
    end
    #0.001;
    ack_first = reg_ack === 1'b1 && last_ack_time > reset_time - 0.0001;

    // An acknowledge taken without a reset must come when the timing above says
    if (reached == RACE_ACKNOWLEDGED) begin
      if (last_ack_time < ack_time - 0.0001 || last_ack_time > ack_time + 0.0001) begin
        fail($sformatf("reg_ack rose at %0.3f ns, the race points were aimed at %0.3f ns", last_ack_time, ack_time));
      end else begin
        ack_times_confirmed++;
      end
    end
    if (reached == RACE_ACK_EDGE && kind == RESET_CORE) begin
      ack_edge_ack_first += int'(ack_first);
      ack_edge_reset_first += int'(!ack_first);
    end

    wait_reset_lengths(kind != RESET_CORE);
    #(period_ns * real'(random_below(80) + 10) / 100.0);
    avoid_clock_edges();
    release_resets(kind);
    if (kind != RESET_REGISTER) begin
      wait_sweep_done();
    end

    // Read back, then check the outcome against those the reset allows
    wait_register_idle();
    register_access(1'b0, ADDR_MIN_VOTES, 32'h0, 32'h0, 1'b0);
    value = reg_rdata[2:0];
    if (reg_rdata[31:3] != 29'd0) begin
      fail($sformatf("MIN_VOTES read %08h after a racing reset", reg_rdata));
    end
    case (kind)
      RESET_CORE: begin
        if (reached == RACE_ACKNOWLEDGED || (reached == RACE_ACK_EDGE && ack_first)) begin
          allowed = value == 3'd0;
        end else begin
          allowed = value == data[2:0];
        end
      end
      RESET_REGISTER: begin
        if (reached == RACE_REQUEST) begin
          allowed = value == old_value;
        end else if (reached == RACE_CAPTURE_EDGE) begin
          allowed = value == old_value || value == data[2:0];
        end else begin
          allowed = value == data[2:0];
        end
        if (value == old_value && free_took_new > took_new_start) begin
          fail($sformatf("MIN_VOTES kept %0d under reg_rst_n, but %0d results were filtered with %0d", old_value,
                         free_took_new - took_new_start, data[2:0]));
        end
      end
      default: begin
        allowed = value == 3'd0;
      end
    endcase
    if (!allowed) begin
      fail($sformatf("MIN_VOTES %0d after %s at the %s point of a write of %0d over %0d%s", value,
                     race_kind_names[kind], race_point_names[reached], data[2:0], old_value,
                     choose(reached == RACE_ACK_EDGE, choose(ack_first, ", acknowledge first", ", reset first"), "")));
    end
    race_reached[kind][reached]++;
    race_took_data[kind][reached] += int'(value == data[2:0]);
    race_took_other[kind][reached] += int'(value != data[2:0]);
    race_new_before_reset[kind][reached] += int'(took_new_reset > 0);
    if (verbose) begin
      $display("race %s aimed at %s reached %s at %0.3f ns (reg_req %0.3f, capture %0.3f, complete %0.3f, reg_ack %0.3f): MIN_VOTES %0d",
               race_kind_names[kind], race_point_names[point], race_point_names[reached], reset_time, request_time,
               capture_time, complete_time, ack_time, value);
    end

    // Later results see the value read back
    register_image[ADDR_MIN_VOTES] = {29'd0, value};
    threshold_after = value;
    if (kind == RESET_REGISTER) begin
      if (write_ack_time < 0.0) begin
        write_ack_time = last_ack_time;
      end
    end else begin
      threshold_before = value;
      write_request_time = -1.0;
      write_ack_time = -1.0;
    end
    traffic_start_beats = beats_pushed;
  endtask

  task automatic run_case();
    int          index;
    int          next;
    logic [63:0] header;
    index = 1;
    traffic_start_beats = beats_pushed;
    forever begin
      header = case_words[index];
      case (header[63:56])
        OP_CHUNK: begin
          wait (register_done == register_enqueued);
          index = push_chunk(index, 1'b0);
        end
        OP_WRITE, OP_READ: begin
          if (header[48]) begin
            run_window(index, next);
            index = next;
          end else begin
            wait_results_drained();
            register_access(header[63:56] == OP_WRITE, header[47:40], header[31:0], header[31:0], 1'b1);
            traffic_start_beats = beats_pushed;
            index++;
          end
        end
        OP_RESET: begin
          if (header[54]) begin
            run_race(index, next);
          end else begin
            run_reset(index, next);
          end
          index = next;
        end
        OP_END: begin
          wait (register_done == register_enqueued);
          wait_results_drained();
          return;
        end
        default: begin
          stop_run($sformatf("unknown record %016h at word %0d of the case file", header, index));
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic check_address(input logic [7:0] address);
    register_access(1'b0, address, 32'h0, register_image[address], 1'b1);
  endtask

  logic [31:0] data_patterns [6] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFF8, 32'h0000_0007, 32'hAAAA_AAAA,
                                     32'h5555_5555};

  task automatic write_and_check(input logic [31:0] data);
    register_access(1'b1, ADDR_MIN_VOTES, data, 32'h0, 1'b0);
    check_address(ADDR_MIN_VOTES);
    check_address(8'h04);
    check_address(8'h06);
  endtask

  // Reset value, every data bit, neighbours and addresses that share bits with 0x05
  task automatic test_registers();
    logic [31:0] data;
    logic [7:0]  others [8] = '{8'h04, 8'h06, 8'h07, 8'h0D, 8'h15, 8'h45, 8'h85, 8'hF5};
    int          patterns;
    wait_sweep_done();
    for (int address = 0; address < 256; address++) begin
      check_address(8'(address));
    end

    patterns = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      write_and_check(32'h1 << bit_index);
      write_and_check(~(32'h1 << bit_index));
      patterns += 2;
    end
    foreach (data_patterns[k]) begin
      write_and_check(data_patterns[k]);
      patterns++;
    end
    for (int k = 0; k < 32; k++) begin
      write_and_check(random_word());
      patterns++;
    end

    // Each value stays through writes elsewhere and reads of every top address
    for (int value = 1; value < 8; value++) begin
      write_and_check(32'(value) | (random_word() & 32'hFFFF_FFF8));
      foreach (others[k]) begin
        data = (others[k] == 8'h0D || others[k] < 8'h10) ? 32'hFFFF_FFFF : random_word();
        register_access(1'b1, others[k], data, 32'h0, 1'b0);
        check_address(ADDR_MIN_VOTES);
      end
      for (int address = 0; address < 16; address++) begin
        check_address(8'(address));
      end
    end
    $display("note: MIN_VOTES written with %0d data patterns, each read back with 0x04 and 0x06", patterns);
  endtask

  task automatic test_thresholds();
    int missing;
    load_case("min_votes_counts");
    gap_percent = 10;
    out_ready_percent = 60 + random_below(30);
    out_ready_mode = OUT_READY_RANDOM;
    wait_sweep_done();
    run_case();
    missing = 0;
    for (int threshold = 0; threshold < 8; threshold++) begin
      $display("note: MIN_VOTES %0d, results of count 0..6: %0d %0d %0d %0d %0d %0d %0d", threshold,
               seen_counts[threshold][0], seen_counts[threshold][1], seen_counts[threshold][2],
               seen_counts[threshold][3], seen_counts[threshold][4], seen_counts[threshold][5],
               seen_counts[threshold][6]);
      for (int votes = 0; votes < 7; votes++) begin
        missing += (seen_counts[threshold][votes] == 0);
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d pairs of threshold and count were never checked", missing));
    end
  endtask

  task automatic test_sweep();
    int empty;
    load_case("min_votes_sweep");
    gap_percent = 0;
    out_ready_mode = OUT_READY_HIGH;
    wait_sweep_done();
    run_case();
    $display("note: %0d writes under streaming chunks, %0d of them with out_ready low around the handshake",
             windows, stalled_windows);
    $display("note: results under a MIN_VOTES write: %0d old, %0d new, %0d free (%0d took the old value, %0d the new)",
             class_old, class_new, class_free, free_took_old, free_took_new);
    $display("note: at the boundaries %0d old (17 cycles before reg_req), %0d new (first edge after reg_ack)",
             old_at_boundary, new_at_boundary);
    empty = 0;
    for (int offset = 22; offset >= 12; offset--) begin
      $display("note: last beat %0d cycles before reg_req: %0d results", offset, request_offsets[offset]);
      empty += (request_offsets[offset] == 0);
    end
    for (int offset = -3; offset <= 3; offset++) begin
      $display("note: last beat at edge %0d from reg_ack: %0d results", offset, ack_offsets[offset]);
      empty += (ack_offsets[offset] == 0);
    end
    if (old_at_boundary == 0 || new_at_boundary == 0) begin
      fail("the sweep never gave a guaranteed old and a guaranteed new result at the boundaries");
    end

    // Boundary of the old value, closest with +req_late
    $display("note: guaranteed old, last beat 18 and 17 cycles before reg_req: %0d and %0d results", old_offsets[18],
             old_offsets[17]);
    $display("note: free, last beat 16 cycles before reg_req: %0d results, %0d of them took the new value",
             free_offsets[16], free_new_offsets[16]);
    $display("note: free, last beat 15 or fewer cycles before reg_req: %0d results, %0d of them took the new value",
             free_below, free_below_new);
    if (old_offsets[18] == 0 || old_offsets[17] == 0 || free_offsets[16] == 0 || free_below == 0) begin
      fail("the sweep left the old-value boundary without a guaranteed old result at 18 or 17 cycles or a free one at 16 or fewer");
    end
    if (empty > 0) begin
      fail($sformatf("the sweep left %0d offsets without a result", empty));
    end
  endtask

  task automatic test_resets();
    load_case("min_votes_resets");
    gap_percent = 5;
    out_ready_percent = 70 + random_below(30);
    out_ready_mode = OUT_READY_RANDOM;
    wait_sweep_done();
    run_case();
    if (core_resets == 0 || register_resets == 0) begin
      fail("rst_n alone or reg_rst_n alone was never asserted in mid-traffic");
    end
  endtask

  task automatic test_race_reset();
    int missing;
    load_case("min_votes_race");
    gap_percent = 0;
    out_ready_mode = OUT_READY_HIGH;
    wait_sweep_done();
    run_case();
    missing = 0;
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int point = RACE_REQUEST; point <= RACE_ACKNOWLEDGED; point++) begin
        if (race_intended[kind][point] > 0 || race_reached[kind][point] > 0) begin
          $display("note: %s at the %s point: %0d aimed, %0d reached, MIN_VOTES then the written data %0d times, another value %0d times, %0d with a result filtered by the written data before the reset",
                   race_kind_names[kind], race_point_names[point], race_intended[kind][point],
                   race_reached[kind][point], race_took_data[kind][point], race_took_other[kind][point],
                   race_new_before_reset[kind][point]);
        end
        if (race_intended[kind][point] > 0 && race_reached[kind][point] == 0) begin
          fail($sformatf("%s never reached the %s point", race_kind_names[kind], race_point_names[point]));
          missing++;
        end
      end
    end
    $display("note: rst_n at the acknowledge edge: acknowledge first %0d times, reset first %0d times",
             ack_edge_ack_first, ack_edge_reset_first);
    $display("note: %0d acknowledges came at the aimed edge", ack_times_confirmed);
    if (ack_times_confirmed == 0) begin
      fail("no acknowledge confirmed the timing at which the race points were aimed");
    end
    for (int kind = RESET_CORE; kind <= RESET_REGISTER; kind++) begin
      if (race_reached[kind][RACE_COMPLETED] > 0 && race_new_before_reset[kind][RACE_COMPLETED] == 0) begin
        fail($sformatf("%s at the completed point never followed a result filtered by the written data",
                       race_kind_names[kind]));
      end
    end
  endtask

  task automatic test_first_cycle();
    load_case("min_votes_first");
    gap_percent = 10;
    out_ready_mode = OUT_READY_HIGH;
    wait_sweep_done();
    run_case();
    $display("note: %0d MIN_VOTES accesses in the first cycle after a reset", first_cycle_accesses);
    if (core_resets < 2 || register_resets < 2 || joint_resets < 2 || first_cycle_accesses < 6) begin
      fail("a reset kind was not followed by a read and a write in its first cycle");
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    errors = 0;
    first_error = "";
    checks_armed = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = 16'h0;
    in_mask = 2'b11;
    in_last = 1'b0;
    in_id = 24'h0;
    out_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;
    presenting = 1'b0;
    reset_garbage = 1'b0;
    gap_percent = 0;
    beats_pushed = 0;
    beats_accepted = 0;
    chunks_pushed = 0;
    last_end_edge = -100;
    close_end_edge = -100;
    disturb_edge = WATCHDOG_CYCLES;
    last_window_end_time = -1.0;
    out_ready_mode = OUT_READY_HIGH;
    out_ready_percent = 100;
    out_ready_low_edge = -100;
    results_checked = 0;
    head_edge = -1;
    previous_stall = 1'b0;
    previous_result = '0;
    class_old = 0;
    class_new = 0;
    class_free = 0;
    free_took_old = 0;
    free_took_new = 0;
    old_at_boundary = 0;
    new_at_boundary = 0;
    foreach (request_offsets[k]) request_offsets[k] = 0;
    foreach (ack_offsets[k]) ack_offsets[k] = 0;
    foreach (old_offsets[k]) old_offsets[k] = 0;
    foreach (free_offsets[k]) free_offsets[k] = 0;
    foreach (free_new_offsets[k]) free_new_offsets[k] = 0;
    free_below = 0;
    free_below_new = 0;
    foreach (race_intended[kind, point]) race_intended[kind][point] = 0;
    foreach (race_reached[kind, point]) race_reached[kind][point] = 0;
    foreach (race_took_data[kind, point]) race_took_data[kind][point] = 0;
    foreach (race_took_other[kind, point]) race_took_other[kind][point] = 0;
    foreach (race_new_before_reset[kind, point]) race_new_before_reset[kind][point] = 0;
    ack_edge_ack_first = 0;
    ack_edge_reset_first = 0;
    ack_times_confirmed = 0;
    last_clk_edge_time = 0.0;
    last_reg_edge_time = 0.0;
    last_ack_time = -1.0;
    foreach (seen_counts[threshold, votes]) seen_counts[threshold][votes] = 0;
    threshold_write_active = 1'b0;
    forget_threshold_writes();
    register_enqueued = 0;
    register_acked = 0;
    register_done = 0;
    register_abort = 1'b0;
    register_busy = 1'b0;
    core_resets = 0;
    register_resets = 0;
    joint_resets = 0;
    first_cycle_accesses = 0;
    traffic_start_beats = 0;
    windows = 0;
    stalled_windows = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    // Sign-off runs the bench from the project's root, where the case files
    // lie in tests/cases
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    verbose = $test$plusargs("verbose");
    req_late = $test$plusargs("req_late");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    load_register_map();

    // Both resets together at their minimum length, from whatever state the simulator gave
    #0.1;
    $display("run %s, seed %0d, clk %0.3f ns, reg_clk 5 ns from %0.4f ns%s", test_name, seed, period_ns, reg_phase_ns,
             choose(req_late, ", reg_req late in the reg_clk cycle", ""));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.05;
    checks_armed = 1'b1;
    wait_reset_lengths(1'b1);
    #(period_ns * 0.3);
    avoid_clock_edges();
    reg_rst_n = 1'b1;
    rst_n = 1'b1;

    case (test_name)
      "registers":   test_registers();
      "thresholds":  test_thresholds();
      "sweep":       test_sweep();
      "resets":      test_resets();
      "first_cycle": test_first_cycle();
      "race_reset":  test_race_reset();
      default:       stop_run($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (register_queue.size() > 0 || register_busy) begin
      fail("register requests still pending at the end of the run");
    end
    $display("results checked %0d", results_checked);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
