// ============================================================================
// kohuhu_rse_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module kohuhu_rse_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int CASE_WORDS = 1 << 18;

  localparam logic [7:0] OP_SEGMENT = 8'h01;
  localparam logic [7:0] OP_CHUNK   = 8'h02;
  localparam logic [7:0] OP_WRITE   = 8'h03;
  localparam logic [7:0] OP_READ    = 8'h04;
  localparam logic [7:0] OP_END     = 8'h0F;

  localparam int START_RESET        = 0;
  localparam int START_CLEAR        = 1;
  localparam int START_CLEAR_PARKED = 2;

  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STATUS  = 8'h03;

  localparam int RESET_CYCLES_CORE     = 16;
  localparam int RESET_CYCLES_REGISTER = 4;
  localparam int SWEEP_CYCLES          = 256;
  localparam int LATENCY_LIMIT         = 22;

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
  string       next_test;
  string       reset_kind;
  real         period_ns;
  real         reg_period_ns;
  real         reg_phase_ns;
  int unsigned seed;
  int unsigned random_state;
  longint      watchdog_cycles;
  logic        verbose;

  longint      cycle;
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
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    end
    if (errors >= 20) begin
      $display("BENCH FAIL %s", first_error);
      $finish(0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks and watchdog
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    cycle = 0;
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s still busy after %0d cycles", test_name, cycle);
      $finish(0);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Chunk port driver
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        hold;
    logic        first;
    logic        last;
    logic [1:0]  mask;
    logic [15:0] data;
    logic [23:0] chunk_id;
    logic [23:0] base_id;
    logic [2:0]  votes;
    logic        alternate;
    logic        decides;
    logic [23:0] other_base_id;
    logic [2:0]  other_votes;
    logic [31:0] ordinal;
  } beat_t;

  typedef struct packed {
    logic [23:0] chunk_id;
    logic [23:0] base_id;
    logic [2:0]  votes;
    logic        alternate;
    logic        decides;
    logic [23:0] other_base_id;
    logic [2:0]  other_votes;
    logic [31:0] ordinal;
    logic [63:0] accept_edge;
  } result_t;

  beat_t       beat_queue [$];
  result_t     expected [$];
  beat_t       current_beat;
  logic        presenting;
  logic        hold_release;
  logic        reset_garbage;
  int          gap_percent;

  longint      beats_pushed;
  longint      beats_accepted;
  longint      chunks_pushed;
  longint      chunks_started;
  longint      bytes_accepted;
  longint      first_accept_edge;
  longint      last_accept_edge;
  longint      last_first_beat_edge;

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
      if (beat_queue.size() > 0 && !(beat_queue[0].hold && !hold_release) && !random_percent(gap_percent)) begin
        current_beat = beat_queue.pop_front();
        presenting = 1'b1;
        in_valid = 1'b1;
        in_data  = current_beat.data;
        in_last  = current_beat.last;
        in_id    = current_beat.last ? current_beat.chunk_id : 24'(random_word());
        if (!current_beat.last) begin
          in_mask = 2'(random_word());
        end else if (current_beat.mask == 2'b01) begin
          in_mask = 2'b01;
        end else begin
          in_mask = random_percent(70) ? 2'b11 : (random_percent(50) ? 2'b10 : 2'b00);
        end
      end else begin
        drive_idle_beat(1'b0);
      end
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_ready && checks_armed) begin
      if (!rst_n) begin
        fail("in_ready high while rst_n is asserted");
      end else if (!presenting || reset_garbage) begin
        fail("beat accepted although none was presented");
      end else begin
        presenting = 1'b0;
        beats_accepted++;
        bytes_accepted += (current_beat.last && current_beat.mask == 2'b01) ? 1 : 2;
        if (first_accept_edge < 0) begin
          first_accept_edge = cycle;
        end
        last_accept_edge = cycle;
        if (current_beat.first) begin
          chunks_started++;
          last_first_beat_edge = cycle;
        end
        if (current_beat.last) begin
          expected.push_back({current_beat.chunk_id, current_beat.base_id, current_beat.votes,
                              current_beat.alternate, current_beat.decides, current_beat.other_base_id,
                              current_beat.other_votes, current_beat.ordinal, 64'(cycle)});
        end
      end
    end
  end

  // Pushes one chunk record (header at index) and returns the index after it
  function automatic int push_chunk(input int index, input logic hold_last);
    logic [63:0] header;
    logic [63:0] result;
    logic [63:0] other;
    int          first_data;
    int          length;
    int          beats;
    beat_t       beat;
    header = case_words[index];
    result = case_words[index + 1];
    other = header[49] ? case_words[index + 2] : result;
    first_data = header[49] ? index + 3 : index + 2;
    length = int'(header[47:32]);
    last_chunk_decides = header[50];
    beats  = (length + 1) / 2;
    if (hold_last) begin
      hold_release = 1'b0;
    end
    for (int k = 0; k < beats; k++) begin
      logic [63:0] word;
      word = case_words[first_data + (2 * k) / 8];
      beat.hold     = hold_last && (k == beats - 1);
      beat.first    = (k == 0);
      beat.last     = (k == beats - 1);
      beat.mask     = (k == beats - 1 && (length % 2) == 1) ? 2'b01 : 2'b11;
      beat.data     = word[16 * (k % 4) +: 16];
      if (beat.mask == 2'b01) begin
        beat.data[15:8] = 8'(random_word());
      end
      beat.chunk_id = header[23:0];
      beat.base_id  = result[23:0];
      beat.votes    = result[26:24];
      beat.alternate     = header[49];
      beat.decides       = header[50];
      beat.other_base_id = other[23:0];
      beat.other_votes   = other[26:24];
      beat.ordinal  = 32'(chunks_pushed);
      beat_queue.push_back(beat);
      beats_pushed++;
    end
    chunks_pushed++;
    return first_data + (length + 7) / 8;
  endfunction

  function automatic int record_length(input int index);
    logic [63:0] header;
    header = case_words[index];
    if (header[63:56] == OP_CHUNK) begin
      return (header[49] ? 3 : 2) + (int'(header[47:32]) + 7) / 8;
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Result port: out_ready and checks
  // --------------------------------------------------------------------------

  int          out_ready_mode;
  int          out_ready_percent;
  longint      results_checked;
  longint      worst_latency;
  longint      head_edge;
  logic        previous_stall;
  logic [50:0] previous_result;
  int          vote_histogram [0:7];
  logic        issued_after_clear;
  logic        last_chunk_decides;
  int          races_before;
  int          races_after;

  // Random mode holds out_ready low now and then for long enough to use up every credit
  int          stall_cycles;

  always @(negedge clk) begin
    case (out_ready_mode)
      OUT_READY_HIGH: begin
        out_ready = 1'b1;
      end
      OUT_READY_LOW: begin
        out_ready = 1'b0;
      end
      default: begin
        if (stall_cycles > 0) begin
          stall_cycles--;
          out_ready = 1'b0;
        end else if (random_below(1000) < 4) begin
          stall_cycles = 20 + random_below(200);
          out_ready = 1'b0;
        end else begin
          out_ready = random_percent(out_ready_percent);
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (checks_armed) begin
      if (!rst_n) begin
        if (out_valid || in_ready) begin
          fail("out_valid or in_ready high while rst_n is asserted");
        end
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
          head_edge = cycle - 1;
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

  task automatic check_result();
    result_t want;
    longint  latency;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result chunk %06h base %06h votes %0d", out_chunk_id, out_base_id, out_votes));
      return;
    end
    want = expected.pop_front();
    results_checked++;

    // A chunk end that races a clear may have issued on either side of it; later results follow that side
    if (want.decides && out_chunk_id == want.chunk_id && out_base_id == want.other_base_id
        && out_votes == want.other_votes) begin
      issued_after_clear = 1'b1;
      races_after++;
    end else if (want.decides) begin
      issued_after_clear = 1'b0;
      races_before++;
    end
    if (want.alternate && issued_after_clear) begin
      want.base_id = want.other_base_id;
      want.votes = want.other_votes;
    end
    if (out_chunk_id != want.chunk_id || out_base_id != want.base_id || out_votes != want.votes) begin
      fail($sformatf("chunk %0d of the run: expected chunk %06h base %06h votes %0d, seen chunk %06h base %06h votes %0d",
                     want.ordinal, want.chunk_id, want.base_id, want.votes, out_chunk_id, out_base_id, out_votes));
    end
    vote_histogram[out_votes]++;
    latency = head_edge - longint'(want.accept_edge);
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset monitors
  // --------------------------------------------------------------------------

  longint core_release_edge;
  longint sweep_cycles_seen;
  real    core_release_time;
  real    register_release_time;

  // The register port keeps reg_ack through a core reset
  always @(negedge rst_n) begin
    #0.01;
    if (checks_armed && (in_ready || out_valid)) begin
      fail("in_ready or out_valid not low at once when rst_n falls");
    end
  end

  always @(posedge rst_n) begin
    core_release_time = $realtime;
  end

  always @(posedge reg_rst_n) begin
    register_release_time = $realtime;
  end

  always @(negedge reg_rst_n) begin
    #0.01;
    if (checks_armed && reg_ack) begin
      fail("reg_ack not low at once when reg_rst_n falls");
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n && core_release_edge >= 0) begin
      if (in_ready) begin
        sweep_cycles_seen = cycle - core_release_edge;
        if (sweep_cycles_seen < SWEEP_CYCLES) begin
          fail($sformatf("in_ready rose %0d cycles after rst_n release, before the table sweep ended",
                         sweep_cycles_seen));
        end
        core_release_edge = -1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------

  typedef struct {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] expect_value;
    logic        check;
    logic        from_image;
    logic        overlap;
    logic        background;
    int          hold;
    longint      after_chunk;
  } register_op_t;

  register_op_t register_queue [$];
  longint       register_enqueued;
  longint       register_acked;
  longint       register_done;
  logic         register_abort;
  logic         register_busy;
  logic [31:0]  last_read_value;
  longint       reads_captured;
  int           hold_limit;

  function automatic logic [31:0] written_value(input logic [7:0] address, input logic [31:0] data);
    logic [95:0] entry;
    entry = register_map[address];
    return (data & entry[63:32]) | (register_image[address] & ~entry[63:32]) | entry[31:0];
  endfunction

  task automatic enqueue_register(input logic write, input logic [7:0] address, input logic [31:0] data,
                                  input logic [31:0] expect_value, input logic check, input logic from_image,
                                  input logic overlap, input logic background = 1'b0, input int hold = -1);
    register_op_t operation;
    operation.write        = write;
    operation.address      = address;
    operation.data         = data;
    operation.expect_value = expect_value;
    operation.check        = check;
    operation.from_image   = from_image;
    operation.overlap      = overlap;
    operation.background   = background;
    operation.hold         = hold;
    operation.after_chunk  = chunks_pushed - 1;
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

  // The request is held for operation.hold reg_clk cycles after the acknowledge is seen,
  // or for 0 to hold_limit cycles at random when operation.hold is negative
  task automatic perform_register(input register_op_t operation);
    int          waited;
    int          hold;
    logic [31:0] expect_value;
    register_busy = 1'b1;
    reg_write = operation.write;
    reg_addr  = operation.address;
    reg_wdata = operation.data;
    reg_req   = 1'b1;

    // Request phase
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (register_abort) begin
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
    if (!operation.background) begin
      register_acked++;
    end
    if (operation.write) begin
      register_image[operation.address] = written_value(operation.address, operation.data);
    end else begin
      last_read_value = reg_rdata;
      reads_captured++;
      expect_value = operation.from_image ? register_image[operation.address] : operation.expect_value;
      if (operation.check && reg_rdata != expect_value) begin
        fail($sformatf("read of address %02h: expected %08h, seen %08h", operation.address, expect_value, reg_rdata));
      end
    end

    // Hold and release phases
    hold = operation.hold;
    if (hold < 0) begin
      hold = hold_limit > 0 ? random_below(hold_limit + 1) : 0;
    end
    repeat (hold) begin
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
      if (register_queue.size() > 0 && !register_abort && reg_rst_n) begin
        register_op_t operation;
        operation = register_queue[0];
        if (!operation.overlap || (chunks_started > operation.after_chunk && cycle >= last_first_beat_edge + 16)) begin
          void'(register_queue.pop_front());
          perform_register(operation);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port monitors
  // --------------------------------------------------------------------------

  longint      ack_rises;
  int          acks_this_request;
  real         read_ack_time;
  real         ack_fall_time;

  // reg_clk rising edges in (start, finish]; resets are kept 20 ps away from every edge
  function automatic int reg_edges_between(input real start, input real finish);
    real first_edge;
    first_edge = reg_phase_ns + reg_period_ns / 2.0;
    return int'($floor((finish - first_edge + 0.002) / reg_period_ns))
           - int'($floor((start - first_edge + 0.002) / reg_period_ns));
  endfunction

  function automatic logic at_reg_edge(input real moment);
    return edge_distance(moment, reg_phase_ns + reg_period_ns / 2.0, reg_period_ns) < 0.002;
  endfunction

  always @(posedge reg_clk) begin
    if (checks_armed && !reg_rst_n && reg_ack) begin
      fail("reg_ack high while reg_rst_n is asserted");
    end
  end

  always @(posedge reg_req or negedge reg_rst_n) begin
    acks_this_request = 0;
  end

  // The reg_ack checks look at the port as it was at the edge, and skip a pulse of zero
  // width, which a netlist without delays can show. Each synchronizer releases at the
  // second reg_clk edge after its reset ends, so the third edge is the first that may
  // raise reg_ack.
  always @(posedge reg_ack) begin
    real  rose;
    logic request;
    logic write;
    logic core;
    logic port;
    rose = $realtime;
    request = reg_req;
    write = reg_write;
    core = rst_n;
    port = reg_rst_n;
    #0.001;
    if (reg_ack && ack_fall_time != rose) begin
      ack_rises++;
      acks_this_request++;
      if (!write) begin
        read_ack_time = rose;
      end
      if (checks_armed) begin
        if (!request) begin
          fail("reg_ack rose without a pending request");
        end else if (acks_this_request > 1) begin
          fail("reg_ack rose twice for one request");
        end
        if (!core || !port) begin
          fail(choose(core, "reg_ack rose while reg_rst_n is asserted", "reg_ack rose while rst_n is asserted"));
        end else if (reg_edges_between(core_release_time, rose) < 3) begin
          fail($sformatf("reg_ack rose at reg_clk edge %0d after rst_n ended, before its synchronizer released",
                         reg_edges_between(core_release_time, rose)));
        end else if (reg_edges_between(register_release_time, rose) < 3) begin
          fail($sformatf("reg_ack rose at reg_clk edge %0d after reg_rst_n ended, before its synchronizer released",
                         reg_edges_between(register_release_time, rose)));
        end
        if (!at_reg_edge(rose)) begin
          fail("reg_ack rose away from a reg_clk rising edge");
        end
      end
    end
  end

  // Only reg_rst_n may lower reg_ack while the request is high
  always @(negedge reg_ack) begin
    real  fell;
    logic request;
    logic core;
    logic port;
    fell = $realtime;
    ack_fall_time = fell;
    request = reg_req;
    core = rst_n;
    port = reg_rst_n;
    #0.001;
    if (!reg_ack && checks_armed && port) begin
      if (request) begin
        fail(choose(core, "reg_ack fell while reg_req was high",
                    "reg_ack fell while reg_req was high and rst_n asserted"));
      end else if (!at_reg_edge(fell)) begin
        fail("reg_ack fell away from a reg_clk rising edge");
      end
    end
  end

  // reg_rdata loads only with the acknowledge of a read, so it is also stable while reg_ack is high
  always @(reg_rdata) begin
    real  changed;
    logic acknowledged;
    changed = $realtime;
    acknowledged = reg_ack;
    #0.002;
    if (checks_armed && read_ack_time != changed) begin
      fail(choose(acknowledged, "reg_rdata changed while reg_ack was high",
                  "reg_rdata changed other than at the acknowledge of a read"));
    end
  end

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 input logic [31:0] expect_value, input logic check);
    longint target;
    enqueue_register(write, address, data, expect_value, check, 1'b0, 1'b0);
    target = register_enqueued;
    wait (register_done >= target || register_abort);
  endtask

  task automatic read_status(output logic [31:0] value);
    register_access(1'b0, ADDR_STATUS, 32'h0, 32'h0, 1'b0);
    value = last_read_value;
  endtask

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

  task automatic hold_core_reset();
    int edges;
    edges = 0;
    while (edges < RESET_CYCLES_CORE) begin
      @(posedge clk);
      edges++;
    end
  endtask

  task automatic hold_register_reset();
    fork
      begin
        repeat (RESET_CYCLES_CORE) @(posedge clk);
      end
      begin
        repeat (RESET_CYCLES_REGISTER) @(posedge reg_clk);
      end
    join
  endtask

  // Asserts the core reset at an arbitrary point in the clk cycle, for the minimum length
  task automatic core_reset(input logic flush);
    #(period_ns * real'(random_below(90) + 5) / 100.0);
    avoid_clock_edges();
    rst_n = 1'b0;
    if (flush) begin
      flush_traffic();
    end
    hold_core_reset();
    #(period_ns * real'(random_below(80) + 10) / 100.0);
    release_core_reset();
  endtask

  task automatic flush_traffic();
    beats_pushed -= beat_queue.size() + (presenting ? 1 : 0);
    beat_queue.delete();
    expected.delete();
    presenting = 1'b0;
    reset_garbage = 1'b1;
    hold_release = 1'b0;
    for (int address = 0; address < 256; address++) begin
      register_image[address] = register_map[address][95:64];
    end
  endtask

  task automatic release_core_reset();
    avoid_clock_edges();
    rst_n = 1'b1;
    core_release_edge = cycle;
    reset_garbage = 1'b0;
  endtask

  task automatic register_reset();
    #(reg_period_ns * real'(random_below(90) + 5) / 100.0);
    avoid_clock_edges();
    abort_register_master();
    hold_register_reset();
    #(period_ns * real'(random_below(80) + 10) / 100.0);
    avoid_clock_edges();
    reg_rst_n = 1'b1;
    register_abort = 1'b0;
    resync_register_counts();
  endtask

  task automatic resync_register_counts();
    register_enqueued = register_done;
    register_acked = register_done;
  endtask

  // The master is reset with the port: it drops the request and the bus changes at once
  task automatic abort_register_master();
    reg_rst_n = 1'b0;
    register_abort = 1'b1;
    reg_req = 1'b0;
    scramble_register_bus();
    register_queue.delete();
  endtask

  task automatic wait_sweep_done();
    int waited;
    waited = 0;
    while (!in_ready || core_release_edge >= 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("in_ready did not rise after the reset sweep");
        return;
      end
    end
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
  // Table clear
  // --------------------------------------------------------------------------

  // A STATUS read that starts within 224 cycles of the command's acknowledge must still see the sweep
  task automatic clear_table(input logic parked);
    logic [31:0] status;
    int          polls;
    longint      acknowledged;
    longint      requested;
    enqueue_register(1'b1, ADDR_CONTROL, 32'h1 | (random_word() & 32'hFFFF_FFFE), 32'h0, 1'b0, 1'b0, 1'b0);
    wait (register_acked == register_enqueued);
    acknowledged = cycle;
    hold_release = 1'b1;
    wait (register_done == register_enqueued);
    polls = 0;
    do begin
      requested = cycle;
      read_status(status);
      polls++;
      if (polls == 1 && !status[0]) begin
        fail($sformatf("STATUS bit 0 reads 0 right after the table clear command (%08h)", status));
      end
      if (!status[0] && requested < acknowledged + SWEEP_CYCLES - 32) begin
        fail($sformatf("table clear ended %0d cycles after the command was acknowledged", requested - acknowledged));
      end
      if (polls > 60) begin
        fail("STATUS bit 0 still set long after the table clear command");
        break;
      end
    end while (status[0]);
    if (parked) begin
      $display("note: table clear with a last beat parked on credits, STATUS 0 read %0d cycles after the command",
               cycle - acknowledged);
    end else begin
      $display("note: table clear with chunk ends in flight, STATUS 0 read %0d cycles after the command",
               cycle - acknowledged);
    end
  endtask

  // --------------------------------------------------------------------------
  // Case file sequencer
  // --------------------------------------------------------------------------

  int  segment_count;
  int  reset_transitions;
  int  clear_transitions;
  int  parked_clears;

  task automatic load_case(input string name);
    int    handle;
    string path;
    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL case file %s cannot be read", path);
      $finish(0);
    end
    $fclose(handle);
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_words[index] = {OP_END, 56'h0};
    end
    $readmemh(path, case_words);
    if (case_words[0][63:56] != OP_SEGMENT) begin
      $display("BENCH FAIL case file %s does not start with a segment", path);
      $finish(0);
    end
  endtask

  task automatic load_register_map();
    int handle;
    handle = $fopen("tests/cases/regmap.hex", "r");
    if (handle == 0) begin
      $display("BENCH FAIL case file tests/cases/regmap.hex cannot be read");
      $finish(0);
    end
    $fclose(handle);
    $readmemh("tests/cases/regmap.hex", register_map);
    if (register_map[0][95:64] != 32'h4B52_5345) begin
      $display("BENCH FAIL tests/cases/regmap.hex holds no IDENT value");
      $finish(0);
    end
    for (int address = 0; address < 256; address++) begin
      register_image[address] = register_map[address][95:64];
    end
  endtask

  // Segment start after the previous one ends; the resets run interrupts instead
  task automatic start_segment(input int index);
    logic [63:0] header;
    header = case_words[index];
    segment_count++;
    case (int'(header[55:48]))
      START_RESET: begin
        if (segment_count > 1) begin
          wait_results_drained();
          core_reset(1'b1);
          reset_transitions++;
        end
      end
      START_CLEAR: begin
        // Eight cycles after the last chunk end is accepted it has issued. A chunk marked as
        // racing the clear gets the command while it streams, and either order is accepted.
        if (!last_chunk_decides) begin
          wait (beats_accepted == beats_pushed && !presenting);
          wait_cycles(8);
        end
        clear_transitions++;
      end
      default: begin
        clear_transitions++;
        parked_clears++;
      end
    endcase
  endtask

  task automatic run_case(input int abort_segments);
    int          index;
    int          next;
    logic [63:0] header;
    int          start_kind;
    logic        clear_pending;
    logic        parked_pending;
    longint      abort_beat;

    index = 0;
    clear_pending = 1'b0;
    parked_pending = 1'b0;
    abort_beat = -1;
    forever begin
      header = case_words[index];
      case (header[63:56])
        OP_SEGMENT: begin
          start_kind = int'(header[55:48]);
          if (abort_beat >= 0) begin
            // Interrupt the segment that is still streaming
            wait (beats_accepted >= abort_beat || (beats_accepted == beats_pushed && !presenting && expected.size() == 0));
            interrupt_with_reset();
            reset_transitions++;
            segment_count++;
            abort_beat = -1;
          end else begin
            start_segment(index);
          end
          clear_pending = (start_kind != START_RESET) && segment_count > 1;
          parked_pending = (start_kind == START_CLEAR_PARKED) && segment_count > 1;
          if (abort_segments > 0 && segment_has_follower(index)) begin
            abort_beat = beats_pushed + longint'(segment_beats(index)) * (30 + random_below(60)) / 100;
          end
          index++;
        end
        OP_CHUNK: begin
          wait (register_acked == register_enqueued);
          if (header[48]) begin
            wait_results_drained();
            out_ready_mode = OUT_READY_LOW;
          end
          next = push_chunk(index, clear_pending && !parked_pending);
          if (header[50]) begin
            wait (chunks_started == chunks_pushed);
            wait_cycles(random_below(14));
          end
          if (clear_pending) begin
            if (parked_pending) begin
              // Eight results queued, this chunk's last beat waits for a credit
              wait (beats_accepted >= beats_pushed - 1);
              wait_cycles(40);
              if (!out_valid) begin
                fail("no result queued while out_ready is held low");
              end
            end
            clear_table(parked_pending);
            out_ready_mode = default_out_ready_mode;
            clear_pending = 1'b0;
            parked_pending = 1'b0;
          end
          index = next;
        end
        OP_WRITE, OP_READ: begin
          if (!header[48]) begin
            wait_results_drained();
          end
          enqueue_register(header[63:56] == OP_WRITE, header[47:40], header[31:0], header[31:0], 1'b1, 1'b0, header[48]);
          if (!header[48]) begin
            wait (register_done == register_enqueued);
          end
          index++;
        end
        OP_END: begin
          wait (register_done == register_enqueued);
          wait_results_drained();
          return;
        end
        default: begin
          $display("BENCH FAIL unknown record %016h at word %0d of the case file", header, index);
          $finish(0);
        end
      endcase
    end
  endtask

  function automatic int count_segments();
    int cursor;
    int segments;
    cursor = 0;
    segments = 0;
    while (case_words[cursor][63:56] != OP_END) begin
      if (case_words[cursor][63:56] == OP_SEGMENT) begin
        segments++;
      end
      cursor += record_length(cursor);
    end
    return segments;
  endfunction

  function automatic logic segment_has_follower(input int index);
    int cursor;
    cursor = index + 1;
    while (case_words[cursor][63:56] != OP_END) begin
      if (case_words[cursor][63:56] == OP_SEGMENT) begin
        return 1'b1;
      end
      cursor += record_length(cursor);
    end
    return 1'b0;
  endfunction

  function automatic int segment_beats(input int index);
    int cursor;
    int beats;
    cursor = index + 1;
    beats = 0;
    while (case_words[cursor][63:56] != OP_END && case_words[cursor][63:56] != OP_SEGMENT) begin
      if (case_words[cursor][63:56] == OP_CHUNK) begin
        beats += (int'(case_words[cursor][47:32]) + 1) / 2;
      end
      cursor += record_length(cursor);
    end
    return beats;
  endfunction

  // --------------------------------------------------------------------------
  // Resets in mid-traffic
  // --------------------------------------------------------------------------

  int  core_alone_resets;
  int  joint_resets;
  int  register_alone_resets;
  int  default_out_ready_mode;

  task automatic interrupt_with_reset();
    logic together;
    together = (reset_transitions % 2) == 1;
    #(period_ns * real'(random_below(90) + 5) / 100.0);
    avoid_clock_edges();
    rst_n = 1'b0;
    if (together) begin
      abort_register_master();
    end
    flush_traffic();
    if (together) begin
      fork
        hold_core_reset();
        hold_register_reset();
      join
      joint_resets++;
    end else begin
      hold_core_reset();
      core_alone_resets++;
    end
    @(posedge clk);
    #(period_ns * 0.2);
    avoid_clock_edges();
    if (together) begin
      reg_rst_n = 1'b1;
      register_abort = 1'b0;
      resync_register_counts();
    end
    release_core_reset();
    if (together) begin
      $display("note: rst_n and reg_rst_n asserted in mid-traffic after %0d results", results_checked);
    end else begin
      $display("note: rst_n alone asserted in mid-traffic after %0d results", results_checked);
    end
    // First beat at the next negedge; a register read in the first reg_clk cycle, then STATUS in the sweep
    enqueue_register(1'b0, 8'h10, 32'h0, 32'h0, 1'b1, 1'b1, 1'b0, 1'b1);
    enqueue_register(1'b0, ADDR_STATUS, 32'h0, 32'h1, 1'b1, 1'b0, 1'b0, 1'b1);
  endtask

  // reg_rst_n alone while chunks stream and the register port is busy
  task automatic register_reset_in_traffic();
    longint results_before;
    wait (register_done == register_enqueued);
    results_before = results_checked;
    background_enable = 1'b1;
    wait (results_checked >= results_before + 3);
    wait_cycles(random_below(100));
    register_reset();
    background_enable = 1'b0;
    register_alone_resets++;
    enqueue_register(1'b0, 8'h11, 32'h0, 32'h0, 1'b1, 1'b1, 1'b0, 1'b1);
    wait (register_queue.size() == 0 && !register_busy);
    $display("note: reg_rst_n alone in mid-traffic, %0d results before it in the segment", results_checked - results_before);
  endtask

  logic background_enable;

  // Reads, and writes of values that equal both the current and the reset value
  initial begin
    background_enable = 1'b0;
    forever begin
      @(negedge reg_clk);
      if (background_enable && register_queue.size() == 0 && !register_busy && reg_rst_n) begin
        logic [7:0] address;
        address = 8'(8'h10 + 8'h10 * random_below(6) + random_below(8));
        if (register_image[address] == register_map[address][95:64]) begin
          if (register_map[address][63:32] != 0 && random_percent(30)) begin
            enqueue_register(1'b1, address, register_image[address], 32'h0, 1'b0, 1'b0, 1'b0, 1'b1);
          end else begin
            enqueue_register(1'b0, address, 32'h0, 32'h0, 1'b1, 1'b1, 1'b0, 1'b1);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register map and interrupted transfers
  // --------------------------------------------------------------------------

  task automatic check_register_map();
    for (int address = 0; address < 256; address++) begin
      register_access(1'b0, 8'(address), 32'h0, register_map[address][95:64], 1'b1);
    end
  endtask

  function automatic logic is_coefficient(input int address);
    return register_map[address][63:32] != 32'h0;
  endfunction

  // The interrupted write's target must read expect_one or expect_other, every other coefficient its image
  task automatic read_all_coefficients(input logic [7:0] target, input logic [31:0] expect_one,
                                       input logic [31:0] expect_other);
    for (int address = 0; address < 256; address++) begin
      if (is_coefficient(address)) begin
        register_access(1'b0, 8'(address), 32'h0, 32'h0, 1'b0);
        if (address == target) begin
          if (last_read_value != expect_one && last_read_value != expect_other) begin
            fail($sformatf("interrupted write to %02h: expected %08h%s, read %08h", target, expect_one,
                           expect_one == expect_other ? "" : $sformatf(" or %08h", expect_other), last_read_value));
          end
          register_image[address] = last_read_value;
        end else if (last_read_value != register_image[address]) begin
          fail($sformatf("coefficient %02h changed by an interrupted write to %02h: expected %08h, read %08h",
                         address, target, register_image[address], last_read_value));
        end
      end
    end
  endtask

  // Offset 0 is the first clk edge after reg_req rises; negative offsets raise the request inside rst_n.
  // Under rst_n alone a request acknowledged before the reset is finished and any other is performed
  // after it, so reg_ack before the assertion decides the outcome. Under both resets the request is
  // forgotten and the reset value stays.
  task automatic interrupted_transfers(input string kind, input logic reads);
    logic        core;
    logic        port;
    logic [7:0]  target;
    logic [31:0] data;
    logic [31:0] target_new;
    logic [31:0] target_reset;
    logic [31:0] image_before;
    logic [31:0] expect_one;
    logic [31:0] expect_other;
    logic        acked_at_reset;
    longint      rises_before;
    longint      reads_before;
    int          coefficients [$];
    int          pick;
    int          last_offset;
    int          effect;
    int          none;
    int          finished;

    core = (kind == "core" || kind == "both");
    port = (kind == "register" || kind == "both");
    for (int address = 0; address < 256; address++) begin
      if (is_coefficient(address)) begin
        coefficients.push_back(address);
      end
    end

    pick = reads ? 3 : 0;
    effect = 0;
    none = 0;
    finished = 0;
    last_offset = (reads ? 30 : 48) + 6 * (hold_limit > 0 ? hold_limit : 0);
    for (int offset = (port ? 0 : -3); offset <= last_offset; offset++) begin
      target = 8'(coefficients[pick % coefficients.size()]);
      pick += 7;
      data = random_word();
      target_new = written_value(target, data);
      target_reset = register_map[target][95:64];
      if (target_new == register_image[target] || target_new == target_reset) begin
        data = ~data;
        target_new = written_value(target, data);
      end
      image_before = register_image[target];
      rises_before = ack_rises;
      reads_before = reads_captured;
      acked_at_reset = 1'b0;

      // Reset at this offset from the request, each at its minimum length
      @(negedge clk);
      if (offset < 0) begin
        #(period_ns * real'(random_below(40)) / 100.0);
        avoid_clock_edges();
        rst_n = 1'b0;
        wait_cycles(-offset);
        enqueue_register(!reads, target, data, 32'h0, 1'b0, 1'b0, 1'b0);
        hold_core_reset();
      end else begin
        enqueue_register(!reads, target, data, 32'h0, 1'b0, 1'b0, 1'b0);
        wait (reg_req);
        @(posedge clk);
        wait_cycles(offset);
        @(negedge clk);
        #(period_ns * real'(random_below(40)) / 100.0);
        avoid_clock_edges();
        acked_at_reset = ack_rises != rises_before;
        if (core) begin
          rst_n = 1'b0;
        end
        if (port) begin
          abort_register_master();
        end
        fork
          begin
            if (core) hold_core_reset();
          end
          begin
            if (port) hold_register_reset();
          end
        join
      end
      #(period_ns * real'(random_below(80) + 10) / 100.0);
      avoid_clock_edges();
      if (port) begin
        reg_rst_n = 1'b1;
        register_abort = 1'b0;
      end
      if (core) begin
        release_core_reset();
      end

      // Let a held or pending request finish, then read every coefficient back
      wait (register_queue.size() == 0 && !register_busy);
      resync_register_counts();
      if (core) begin
        for (int address = 0; address < 256; address++) begin
          register_image[address] = register_map[address][95:64];
        end
      end
      if (acked_at_reset) begin
        finished++;
      end
      if (kind == "core" && ack_rises != rises_before + 1) begin
        fail($sformatf("request interrupted by rst_n alone at offset %0d acknowledged %0d times", offset,
                       ack_rises - rises_before));
      end
      if (reads) begin
        if (reads_captured != reads_before) begin
          expect_one = acked_at_reset ? image_before : register_image[target];
          if (last_read_value != expect_one) begin
            fail($sformatf("interrupted read of %02h %s the reset returned %08h, expected %08h", target,
                           choose(acked_at_reset, "acknowledged before", "performed after"), last_read_value,
                           expect_one));
          end
          effect++;
        end else begin
          none++;
        end
        // The next reads must return their own addresses' values, never the abandoned read's
        for (int extra = 0; extra < 4; extra++) begin
          logic [7:0] address;
          address = 8'(coefficients[(pick + 5 * extra + 1) % coefficients.size()]);
          register_access(1'b0, address, 32'h0, register_image[address], 1'b1);
        end
      end else begin
        if (kind == "core") begin
          expect_one = acked_at_reset ? target_reset : target_new;
          expect_other = expect_one;
        end else if (kind == "both") begin
          expect_one = target_reset;
          expect_other = target_reset;
        end else begin
          expect_one = target_new;
          expect_other = image_before;
        end
        read_all_coefficients(target, expect_one, expect_other);
        if (verbose) begin
          $display("offset %0d target %02h acknowledged before the reset %0d result %s", offset, target,
                   acked_at_reset, register_image[target] == target_new ? "new" : "old");
        end
        if (register_image[target] == target_new) begin
          effect++;
        end else begin
          none++;
        end
      end
      if (core) begin
        wait_sweep_done();
      end
    end
    if (reads) begin
      $display("note: %0d interrupted reads, %0d acknowledged before the reset, %0d completed, %0d abandoned",
               effect + none, finished, effect, none);
    end else begin
      $display("note: %0d interrupted writes, %0d acknowledged before the reset, %0d took effect, %0d had none",
               effect + none, finished, effect, none);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register requests racing rst_n alone
  // --------------------------------------------------------------------------

  // Differs from the reset value in every byte and holds no zero byte, so that a lost,
  // repeated, zero or mixed access shows in a read
  function automatic logic [31:0] distinct_value(input logic [7:0] address);
    logic [31:0] reset_value;
    logic [31:0] value;
    logic        clash;
    reset_value = register_map[address][95:64];
    do begin
      value = written_value(address, random_word());
      clash = 1'b0;
      for (int k = 0; k < 4; k++) begin
        clash |= value[8 * k +: 8] == 8'h00 || value[8 * k +: 8] == reset_value[8 * k +: 8];
      end
    end while (clash);
    return value;
  endfunction

  // Golden-ratio steps spread the reset points evenly over a window
  function automatic real spread(input int point);
    real position;
    position = 0.6180339887 * real'(point + 1);
    return position - $floor(position);
  endfunction

  // A write or read of a_0 of partition 0 is acknowledged, and rst_n alone is pulsed while the
  // master still holds reg_req. The request is finished: reg_ack stays high until reg_req
  // falls, no second acknowledge follows and the write is not repeated after the reset.
  task automatic held_requests(input int count);
    int          holds [7]   = '{0, 1, 3, 4, 6, 8, 10};
    int          lengths [5] = '{RESET_CYCLES_CORE, RESET_CYCLES_CORE, 20, 32, 80};
    logic [7:0]  address;
    logic [31:0] reset_value;
    logic [31:0] value;
    logic        reads;
    int          hold;
    int          length;
    real         window;
    real         delay;
    longint      rises_before;
    logic        request_at_reset;
    logic        request_at_release;
    int          held_through;
    int          dropped_inside;
    int          after_request;

    address = 8'h10;
    reset_value = register_map[address][95:64];
    held_through = 0;
    dropped_inside = 0;
    after_request = 0;
    for (int point = 0; point < count; point++) begin
      reads = point % 2 == 1;
      hold = holds[(point / 2) % 7];
      length = lengths[point % 5];
      value = distinct_value(address);
      if (reads) begin
        register_access(1'b1, address, value, 32'h0, 1'b0);
      end

      // The master lowers reg_req 1.5 + hold reg_clk cycles after reg_ack rises, and the
      // reset lands within the first two of them
      rises_before = ack_rises;
      enqueue_register(!reads, address, value, value, 1'b1, 1'b0, 1'b0, 1'b0, hold);
      @(posedge reg_ack);
      window = reg_period_ns * (hold > 0 ? 2.0 : 1.5);
      delay = 0.05 + (window - 0.1) * spread(point);
      #(delay);
      avoid_clock_edges();
      request_at_reset = reg_req;
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #(period_ns * real'(random_below(80) + 10) / 100.0);
      avoid_clock_edges();
      request_at_release = reg_req;
      if (request_at_release && !reg_ack) begin
        fail($sformatf("reg_ack low at the end of rst_n while the acknowledged %s is still requested",
                       choose(reads, "read", "write")));
      end
      if (reads && reg_rdata != value) begin
        fail($sformatf("reg_rdata %08h at the end of rst_n, expected the acknowledged %08h", reg_rdata, value));
      end
      release_core_reset();
      if (!request_at_reset) begin
        after_request++;
      end else if (request_at_release) begin
        held_through++;
      end else begin
        dropped_inside++;
      end
      if (verbose) begin
        $display("point %0d %s hold %0d, reset %0.3f ns after reg_ack for %0d cycles, reg_req %b/%b at its start/end",
                 point, choose(reads, "read", "write"), hold, delay, length, request_at_reset, request_at_release);
      end

      // Finished once, then the reset value after the sweep
      wait (register_done == register_enqueued);
      if (ack_rises != rises_before + 1) begin
        fail($sformatf("%s held through rst_n acknowledged %0d times", choose(reads, "read", "write"),
                       ack_rises - rises_before));
      end
      for (int other = 0; other < 256; other++) begin
        register_image[other] = register_map[other][95:64];
      end
      wait_sweep_done();
      register_access(1'b0, address, 32'h0, 32'h0, 1'b0);
      if (last_read_value != reset_value) begin
        fail($sformatf("address %02h reads %08h after a %s held through rst_n, expected the reset value %08h",
                       address, last_read_value, choose(reads, "read", "write"), reset_value));
      end
    end
    $display("note: %0d held requests, %0d held past the end of rst_n, %0d dropped inside it, %0d before it",
             count, held_through, dropped_inside, after_request);
    if (held_through == 0 || dropped_inside == 0) begin
      fail("the held requests never spanned the whole reset or never ended inside it");
    end
  endtask

  // A coefficient read is raced by rst_n alone at points a clk period apart, offset by phase
  // quarter periods, from the request to past its acknowledge. A read acknowledged before the
  // reset returns the programmed value, and any other is performed after the reset and returns
  // the reset value.
  task automatic read_races(input int phase, input int limit);
    int          coefficients [$];
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] expect_value;
    real         requested;
    real         latency;
    real         span;
    real         offset;
    longint      rises_before;
    logic        acked_at_reset;
    int          points;
    int          finished;
    int          deferred;

    for (int other = 0; other < 256; other++) begin
      if (is_coefficient(other)) begin
        coefficients.push_back(other);
      end
    end

    // Request to acknowledge without a reset, each read right after a write as below
    latency = 0.0;
    for (int trial = 0; trial < 6; trial++) begin
      address = 8'(coefficients[(11 * trial) % coefficients.size()]);
      register_access(1'b1, address, distinct_value(address), 32'h0, 1'b0);
      enqueue_register(1'b0, address, 32'h0, 32'h0, 1'b1, 1'b1, 1'b0, 1'b0, 0);
      wait (reg_req);
      requested = $realtime;
      @(posedge reg_ack);
      if ($realtime - requested > latency) begin
        latency = $realtime - requested;
      end
      wait (register_done == register_enqueued);
    end
    span = latency + 2.0 * reg_period_ns;
    $display("note: coefficient read acknowledged at most %0.3f ns after the request", latency);

    points = 0;
    finished = 0;
    deferred = 0;
    offset = period_ns * real'(phase) / 4.0;
    while (offset < span && points < limit) begin
      address = 8'(coefficients[(5 * points + phase) % coefficients.size()]);
      value = distinct_value(address);
      register_access(1'b1, address, value, 32'h0, 1'b0);

      rises_before = ack_rises;
      enqueue_register(1'b0, address, 32'h0, 32'h0, 1'b0, 1'b0, 1'b0, 1'b0, random_below(3));
      wait (reg_req);
      #(offset);
      avoid_clock_edges();
      acked_at_reset = ack_rises != rises_before;
      rst_n = 1'b0;
      if (points % 4 == 3) begin
        wait_cycles(RESET_CYCLES_CORE + 1 + random_below(40));
      end else begin
        hold_core_reset();
      end
      #(period_ns * real'(random_below(80) + 10) / 100.0);
      release_core_reset();

      wait (register_done == register_enqueued);
      for (int other = 0; other < 256; other++) begin
        register_image[other] = register_map[other][95:64];
      end
      expect_value = acked_at_reset ? value : register_image[address];
      if (ack_rises != rises_before + 1) begin
        fail($sformatf("read of %02h raced by rst_n %0.3f ns after the request acknowledged %0d times", address,
                       offset, ack_rises - rises_before));
      end else if (last_read_value != expect_value) begin
        fail($sformatf("read of %02h raced by rst_n %0.3f ns after the request, %s: returned %08h, expected %08h",
                       address, offset, choose(acked_at_reset, "acknowledged before the reset", "performed after it"),
                       last_read_value, expect_value));
      end
      if (verbose) begin
        $display("point %0d address %02h reset %0.3f ns after the request, %s, read %08h", points, address, offset,
                 choose(acked_at_reset, "acknowledged before", "performed after"), last_read_value);
      end
      if (acked_at_reset) begin
        finished++;
      end else begin
        deferred++;
      end
      points++;
      offset += period_ns;
    end
    wait_sweep_done();
    $display("note: reads raced by rst_n at %0d points, %0d acknowledged before the reset, %0d performed after it",
             points, finished, deferred);
    if (finished == 0 || deferred == 0) begin
      fail("the raced reads never ended on both sides of the reset");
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
    hold_release = 1'b0;
    reset_garbage = 1'b0;
    gap_percent = 0;
    beats_pushed = 0;
    beats_accepted = 0;
    chunks_pushed = 0;
    chunks_started = 0;
    bytes_accepted = 0;
    first_accept_edge = -1;
    last_accept_edge = -1;
    last_first_beat_edge = 0;
    out_ready_mode = OUT_READY_HIGH;
    default_out_ready_mode = OUT_READY_HIGH;
    out_ready_percent = 100;
    stall_cycles = 0;
    issued_after_clear = 1'b0;
    last_chunk_decides = 1'b0;
    races_before = 0;
    races_after = 0;
    results_checked = 0;
    worst_latency = 0;
    head_edge = -1;
    previous_stall = 1'b0;
    previous_result = '0;
    core_release_edge = -1;
    core_release_time = 0.0;
    register_release_time = 0.0;
    sweep_cycles_seen = 0;
    register_enqueued = 0;
    register_acked = 0;
    register_done = 0;
    register_abort = 1'b0;
    register_busy = 1'b0;
    last_read_value = 32'h0;
    reads_captured = 0;
    if (!$value$plusargs("hold_cycles=%d", hold_limit)) begin
      hold_limit = -1;
    end
    ack_rises = 0;
    acks_this_request = 0;
    read_ack_time = -1.0;
    ack_fall_time = -1.0;
    segment_count = 0;
    reset_transitions = 0;
    clear_transitions = 0;
    parked_clears = 0;
    core_alone_resets = 0;
    joint_resets = 0;
    register_alone_resets = 0;
    for (int votes = 0; votes < 8; votes++) begin
      vote_histogram[votes] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("reset=%s", reset_kind)) begin
      reset_kind = "core";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    watchdog_cycles = 400000;
    load_register_map();

    // Both resets together at their minimum length, from whatever state the simulator gave
    #0.1;
    $display("run %s, seed %0d, clk %0.3f ns, reg_clk 5 ns from %0.4f ns", test_name, seed, period_ns, reg_phase_ns);
    $display("note: start state in_ready %b out_valid %b reg_ack %b reg_rdata %08h", in_ready, out_valid, reg_ack,
             reg_rdata);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.05;
    checks_armed = 1'b1;
    fork
      hold_core_reset();
      hold_register_reset();
    join
    #(period_ns * 0.3);
    avoid_clock_edges();
    reg_rst_n = 1'b1;
    release_core_reset();

    run_test(test_name);

    // A second test may follow in the same run
    if ($value$plusargs("then=%s", next_test)) begin
      $display("run %s follows", next_test);
      test_name = {test_name, "+", next_test};
      run_test(next_test);
    end

    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload":  run_workload();
      "stream":    run_stream();
      "registers": run_registers();
      "clear":     run_clear();
      "overflow":  run_overflow();
      "resets":    run_resets();
      "transfer":  run_transfer();
      "held":      run_held();
      "race":      run_race();
      "contest":   run_contest();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $finish(0);
      end
    endcase
  endtask

  task automatic finish_run();
    wait_cycles(20);
    if (register_queue.size() > 0 || register_busy) begin
      fail("register requests still pending at the end of the run");
    end
    $display("results checked %0d, votes 0..6: %0d %0d %0d %0d %0d %0d %0d", results_checked,
             vote_histogram[0], vote_histogram[1], vote_histogram[2], vote_histogram[3], vote_histogram[4],
             vote_histogram[5], vote_histogram[6]);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_workload();
    real bytes_per_cycle;
    load_case("workload");
    wait_sweep_done();
    run_case(0);
    bytes_per_cycle = real'(bytes_accepted) / real'(last_accept_edge - first_accept_edge + 1);
    $display("FIGURE bytes_per_cycle %0.3f", bytes_per_cycle);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("worst latency %0d cycles exceeds %0d", worst_latency, LATENCY_LIMIT));
    end
    if (bytes_per_cycle < 2.0) begin
      fail($sformatf("throughput %0.3f bytes per cycle is below 2.0", bytes_per_cycle));
    end
    $display("covers review finding 4: first chunks after reset use the strapped coefficients");
    $display("covers review finding 6: latency measured with the two-cycle match return");
    $display("covers review finding 7: this run gives the activity for the power and static IR analysis");
    $display("review finding 8 (clock arrival and skew) is left to the timing scripts, not to simulation");
  endtask

  task automatic run_stream();
    load_case("stream");
    gap_percent = 15;
    out_ready_percent = 35 + random_below(40);
    default_out_ready_mode = OUT_READY_RANDOM;
    out_ready_mode = OUT_READY_RANDOM;
    run_case(0);
  endtask

  task automatic run_registers();
    load_case("registers");
    wait_sweep_done();
    check_register_map();
    run_case(0);
    $display("covers review finding 4: coefficient registers hold their strapped values after reset");
  endtask

  task automatic run_clear();
    load_case("clear");
    gap_percent = 5;
    run_case(0);
    if (clear_transitions < 3 || parked_clears < 1) begin
      fail("the clear case holds too few clears");
    end
    $display("note: %0d chunk ends racing a clear issued before it, %0d after it", races_before, races_after);
    $display("covers review finding 3: table clear with chunk ends in flight and a last beat parked on credits");
  endtask

  task automatic run_overflow();
    load_case("overflow");
    run_case(0);
    $display("covers review finding 1: table cleared after reset and by command, full sets evicted, no stale data");
    $display("covers review finding 2: victim order and ages over more than four inserts into one set");
    $display("covers review finding 9: recency tie across the chunk ID wrap");
  endtask

  task automatic run_resets();
    load_case("resets");
    gap_percent = 10;
    out_ready_percent = 50 + random_below(40);
    default_out_ready_mode = OUT_READY_RANDOM;
    out_ready_mode = OUT_READY_RANDOM;
    fork
      run_case(1);
      begin
        wait (segment_count >= count_segments());
        register_reset_in_traffic();
      end
    join
    if (core_alone_resets < 1 || joint_resets < 1 || register_alone_resets < 1) begin
      fail("a reset kind was not applied in mid-traffic");
    end
    $display("covers review finding 4: first chunk after each reset uses the strapped coefficients");
  endtask

  task automatic run_contest();
    load_case("contest");

    // A test before this one may have left written coefficients, so the core is reset
    if (test_name != "contest") begin
      wait_results_drained();
      core_reset(1'b1);
      reset_transitions++;
    end
    wait_sweep_done();
    run_case(0);
    $display("note: the vote is contested by bases whose chunk IDs differ in one, two or three bytes");
  endtask

  task automatic run_transfer();
    if (hold_limit < 0) begin
      hold_limit = 3;
    end
    wait_sweep_done();
    interrupted_transfers(reset_kind, 1'b0);
    interrupted_transfers(reset_kind, 1'b1);
    $display("covers review finding 5: %s reset in every cycle of a register write and read", reset_kind);
  endtask

  task automatic run_held();
    int count;
    if (!$value$plusargs("points=%d", count)) begin
      count = 24;
    end
    wait_sweep_done();
    held_requests(count);
  endtask

  task automatic run_race();
    int phase;
    int limit;
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    if (!$value$plusargs("points=%d", limit)) begin
      limit = 1000;
    end
    wait_sweep_done();
    read_races(phase, limit);
  endtask

endmodule
