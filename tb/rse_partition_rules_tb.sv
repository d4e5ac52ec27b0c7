// ============================================================================
// rse_partition_rules_tb.sv: partition port rules at exact edges
// ============================================================================

`timescale 1ns/1ps

module rse_partition_rules_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int TRANSFORMS     = 4;
  localparam int WAYS           = 4;
  localparam int SETS           = 256;
  localparam int RESET_CYCLES   = 16;
  localparam int SWEEP_CYCLES   = 256;
  localparam int MATCH_DELAY    = 8;
  localparam int END_SPACING    = 3;
  localparam int CLEAR_DISTANCE = 10;
  localparam int DRAIN_CYCLES   = 10;
  localparam int ERROR_LIMIT    = 20;
  localparam int TRAFFIC_CYCLES = 1200;

  localparam logic [31:0] GOLDEN_A = 32'h9E37_79B9;
  localparam logic [31:0] GOLDEN_B = 32'h7F4A_7C15;

  typedef struct packed {
    logic [TRANSFORMS-1:0][31:0] a;
    logic [TRANSFORMS-1:0][31:0] b;
  } coefficient_set;

  // Fields that may carry noise while their command or beat is not valid
  typedef enum int {
    NOISE_NONE,
    NOISE_CFG_WRITE,
    NOISE_CFG_ADDR,
    NOISE_CFG_WDATA,
    NOISE_FP_FIRST,
    NOISE_FP_LAST,
    NOISE_FP_MASK,
    NOISE_FP_VALUE0,
    NOISE_FP_VALUE1,
    NOISE_FP_CHUNK_ID,
    NOISE_ALL
  } noise_kind;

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
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings and bookkeeping
  // --------------------------------------------------------------------------

  string       test_name;
  real         period_ns;
  int unsigned seed;
  int unsigned random_state;
  int unsigned noise_state;
  noise_kind   noise;
  int          partition;
  longint      watchdog_cycles;

  longint      edges;
  int          errors;
  string       first_error;
  int          cases_checked;

  function automatic int unsigned next_word(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_word();
    return next_word(random_state);
  endfunction

  function automatic int random_below(input int limit);
    int unsigned word;
    word = random_word();
    return int'(word % limit);
  endfunction

  function automatic logic random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int unsigned noise_word();
    return next_word(noise_state);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edges, text);
    end
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish(0);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clock and watchdog
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    edges = 0;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges == watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s still busy after %0d cycles", test_name, edges);
      $finish(0);
    end
  end

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  // Coefficients and read-back
  coefficient_set staging;
  coefficient_set active;
  logic           write_pending;
  logic [3:0]     write_offset;
  logic [31:0]    write_data;
  logic           read_pending;
  logic [3:0]     read_offset;
  logic [31:0]    read_word;
  int             read_index;

  // Sweep
  logic           clear_pending;
  longint         busy_start;

  // Table and running maxima
  logic        entry_valid [SETS][WAYS];
  logic [1:0]  entry_age   [SETS][WAYS];
  logic [23:0] entry_tag   [SETS][WAYS];
  logic [23:0] entry_id    [SETS][WAYS];
  logic [TRANSFORMS-1:0][31:0] running_max;

  // Expected match outputs after each edge: {match_valid, match_hit, match_id}
  logic [50:0] match_expect [longint];

  logic        armed;
  logic        in_reset;
  longint      last_beat_edge;
  longint      last_end_edge;
  int          first_beats_in_reset;

  // Match returns of one chunk end, collected for the directed checks
  longint      watched_end;
  logic [23:0] watched_ids [$];

  function automatic logic [31:0] strapped_a(input int index, input int transform);
    logic [31:0] n;
    n = 32'(4 * index + transform + 1);
    return (GOLDEN_A * n) | 32'd1;
  endfunction

  function automatic logic [31:0] strapped_b(input int index, input int transform);
    logic [31:0] n;
    n = 32'(4 * index + transform + 1);
    return GOLDEN_B * n;
  endfunction

  function automatic coefficient_set strapped_set(input int index);
    coefficient_set result;
    for (int t = 0; t < TRANSFORMS; t++) begin
      result.a[t] = strapped_a(index, t);
      result.b[t] = strapped_b(index, t);
    end
    return result;
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    if (amount == 0) begin
      return value;
    end
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] fold(input logic [TRANSFORMS-1:0][31:0] maxima);
    logic [31:0] feature;
    feature = '0;
    for (int t = 0; t < TRANSFORMS; t++) begin
      feature ^= rotate_left(maxima[t], (11 * t) % 32);
    end
    return feature;
  endfunction

  // Super-feature of a whole chunk under one coefficient set
  function automatic logic [31:0] feature_of(input logic [31:0] positions [$], input coefficient_set set);
    logic [TRANSFORMS-1:0][31:0] maxima;
    logic [31:0]                 value;
    for (int t = 0; t < TRANSFORMS; t++) begin
      maxima[t] = '0;
      foreach (positions[i]) begin
        value = set.a[t] * positions[i] + set.b[t];
        if (i == 0 || value > maxima[t]) begin
          maxima[t] = value;
        end
      end
    end
    return fold(maxima);
  endfunction

  function automatic logic owns(input logic [7:0] address);
    return address[7:4] == 4'(partition + 1);
  endfunction

  function automatic logic [7:0] own_address(input int offset);
    return 8'(16 * (partition + 1) + offset);
  endfunction

  function automatic logic [7:0] foreign_address(input int offset);
    int other;
    other = (partition + 1 + random_below(5)) % 6;
    return 8'(16 * (other + 1) + offset);
  endfunction

  function automatic logic [31:0] word_at(input coefficient_set set, input logic [3:0] offset);
    if (offset >= 4'(2 * TRANSFORMS)) begin
      return '0;
    end
    return offset[0] ? set.b[offset >> 1] : set.a[offset >> 1];
  endfunction

  function automatic coefficient_set with_word(input coefficient_set set, input logic [3:0] offset,
                                               input logic [31:0] data);
    coefficient_set result;
    result = set;
    if (offset < 4'(2 * TRANSFORMS)) begin
      if (offset[0]) begin
        result.b[offset >> 1] = data;
      end else begin
        result.a[offset >> 1] = data | 32'd1;
      end
    end
    return result;
  endfunction

  function automatic logic busy_after(input longint edge_index);
    return edge_index >= busy_start && edge_index <= busy_start + SWEEP_CYCLES;
  endfunction

  task automatic drop_expectations(input longint from_edge);
    longint stale [$];
    foreach (match_expect[key]) begin
      if (key >= from_edge) begin
        stale.push_back(key);
      end
    end
    foreach (stale[index]) begin
      match_expect.delete(stale[index]);
    end
  endtask

  task automatic empty_table();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        entry_valid[set][way] = 1'b0;
        entry_age[set][way]   = 2'd3;
        entry_tag[set][way]   = '0;
        entry_id[set][way]    = '0;
      end
    end
  endtask

  // Lookup and insert at a chunk end sampled at edge_index
  task automatic lookup_model(input longint edge_index, input logic [23:0] chunk_id);
    logic [31:0] feature;
    logic [7:0]  set;
    logic [23:0] tag;
    logic [3:0]  hit;
    logic [3:0]  valid;
    logic [1:0]  victim_age;
    int          victim;

    feature = fold(running_max);
    set     = feature[7:0];
    tag     = feature[31:8];

    for (int way = 0; way < WAYS; way++) begin
      valid[way] = entry_valid[set][way];
      hit[way]   = entry_valid[set][way] && entry_tag[set][way] == tag;
    end

    for (int half = 0; half < 2; half++) begin
      logic [50:0] expected;
      expected = {1'b1, hit[2 * half +: 2], 48'd0};
      for (int slot = 0; slot < 2; slot++) begin
        if (hit[2 * half + slot]) begin
          expected[24 * slot +: 24] = entry_id[set][2 * half + slot];
        end
      end
      match_expect[edge_index + MATCH_DELAY + half] = expected;
    end

    victim = -1;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!valid[way]) begin
        victim = way;
      end
    end
    if (victim < 0) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (entry_age[set][way] == 2'd3) begin
          victim = way;
        end
      end
    end
    if (victim < 0) begin
      fail($sformatf("model: set %0d is full and holds no entry of age 3", set));
      return;
    end

    victim_age = entry_age[set][victim];
    for (int way = 0; way < WAYS; way++) begin
      if (way != victim && entry_valid[set][way] && entry_age[set][way] < victim_age) begin
        entry_age[set][way]++;
      end
    end
    entry_valid[set][victim] = 1'b1;
    entry_age[set][victim]   = 2'd0;
    entry_tag[set][victim]   = tag;
    entry_id[set][victim]    = chunk_id;
  endtask

  // Inputs as the partition samples them at edge_index
  task automatic model_edge(input longint edge_index);
    // The active copy takes the staging copy as it stood before the edge,
    // on every first beat, rst_n notwithstanding
    if (fp_valid && fp_first) begin
      active = staging;
      if (!rst_n) begin
        first_beats_in_reset++;
      end
    end

    if (!rst_n) begin
      if (!in_reset && armed && edge_index - last_beat_edge < DRAIN_CYCLES) begin
        fail("bench rule: reset while a beat is in the pipeline");
      end
      in_reset      = 1'b1;
      armed         = 1'b1;
      busy_start    = edge_index;
      staging       = strapped_set(partition);
      write_pending = 1'b0;
      read_pending  = 1'b0;
      clear_pending = 1'b0;
      read_index    = 4;
      empty_table();
      drop_expectations(edge_index);
      last_end_edge = -100;
      return;
    end
    in_reset = 1'b0;

    if (!armed) begin
      return;
    end

    // Commands sampled at the previous edge
    if (write_pending) begin
      staging = with_word(staging, write_offset, write_data);
    end
    if (read_pending) begin
      read_word  = word_at(staging, read_offset);
      read_index = 0;
    end else if (read_index < 4) begin
      read_index++;
    end
    if (clear_pending) begin
      if (edge_index - 1 - last_end_edge < CLEAR_DISTANCE) begin
        fail("bench rule: cfg_clear sent with a chunk end in flight");
      end
      busy_start = edge_index;
      empty_table();
    end

    // Commands sampled now
    write_pending = cfg_valid && cfg_write && owns(cfg_addr);
    read_pending  = cfg_valid && !cfg_write && owns(cfg_addr);
    write_offset  = cfg_addr[3:0];
    write_data    = cfg_wdata;
    read_offset   = cfg_addr[3:0];
    clear_pending = cfg_clear;

    // Beats
    if (fp_valid) begin
      if (busy_after(edge_index - 1) || busy_after(edge_index)) begin
        fail("bench rule: beat sent while cfg_busy is 1 or a sweep starts");
      end
      for (int t = 0; t < TRANSFORMS; t++) begin
        logic [31:0] value;
        value = active.a[t] * fp_value0 + active.b[t];
        if (fp_first || value > running_max[t]) begin
          running_max[t] = value;
        end
        if (fp_mask[1]) begin
          value = active.a[t] * fp_value1 + active.b[t];
          if (value > running_max[t]) begin
            running_max[t] = value;
          end
        end
      end
      last_beat_edge = edge_index;
      if (fp_last) begin
        if (edge_index - last_end_edge < END_SPACING) begin
          fail("bench rule: chunk ends closer than three cycles");
        end
        lookup_model(edge_index, fp_chunk_id);
        last_end_edge = edge_index;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Port checks after each edge
  // --------------------------------------------------------------------------

  task automatic check_ports(input longint edge_index);
    logic [50:0] expected;
    logic [50:0] seen;
    logic [7:0]  expected_rdata;

    if (!armed) begin
      return;
    end

    expected = match_expect.exists(edge_index) ? match_expect[edge_index] : '0;
    seen     = {match_valid, match_hit, match_id};
    if (seen !== expected) begin
      fail($sformatf("match_ outputs %b %b %012h, expected %b %b %012h", match_valid, match_hit, match_id,
                     expected[50], expected[49:48], expected[47:0]));
    end
    match_expect.delete(edge_index);

    expected_rdata = read_index < 4 ? read_word[8 * read_index +: 8] : 8'd0;
    if (cfg_rdata !== expected_rdata) begin
      fail($sformatf("cfg_rdata %02h, expected %02h", cfg_rdata, expected_rdata));
    end

    if (cfg_busy !== busy_after(edge_index)) begin
      fail($sformatf("cfg_busy %b, expected %b", cfg_busy, busy_after(edge_index)));
    end

    // Directed checks collect the hits of one chunk end
    if (edge_index == watched_end + MATCH_DELAY || edge_index == watched_end + MATCH_DELAY + 1) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (match_valid === 1'b1 && match_hit[slot] === 1'b1) begin
          watched_ids.push_back(match_id[24 * slot +: 24]);
        end
      end
    end
  endtask

  // The model samples the inputs with the partition, and the outputs are
  // judged half a cycle after each edge
  always @(posedge clk) begin
    model_edge(edges + 1);
  end

  always @(negedge clk) begin
    check_ports(edges);
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  // Held values, or noise in the fields that the run selects
  task automatic idle_inputs();
    fp_valid    = 1'b0;
    fp_first    = 1'b0;
    fp_last     = 1'b0;
    fp_mask     = 2'b11;
    fp_value0   = '0;
    fp_value1   = '0;
    fp_chunk_id = '0;
    cfg_valid   = 1'b0;
    cfg_write   = 1'b0;
    cfg_clear   = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    if (noise == NOISE_CFG_WRITE || noise == NOISE_ALL) cfg_write = noise_word() % 2 == 0;
    if (noise == NOISE_CFG_ADDR || noise == NOISE_ALL) cfg_addr = 8'(noise_word());
    if (noise == NOISE_CFG_WDATA || noise == NOISE_ALL) cfg_wdata = noise_word();
    if (noise == NOISE_FP_FIRST || noise == NOISE_ALL) fp_first = noise_word() % 2 == 0;
    if (noise == NOISE_FP_LAST || noise == NOISE_ALL) fp_last = noise_word() % 2 == 0;
    if (noise == NOISE_FP_MASK || noise == NOISE_ALL) fp_mask = 2'(noise_word());
    if (noise == NOISE_FP_VALUE0 || noise == NOISE_ALL) fp_value0 = noise_word();
    if (noise == NOISE_FP_VALUE1 || noise == NOISE_ALL) fp_value1 = noise_word();
    if (noise == NOISE_FP_CHUNK_ID || noise == NOISE_ALL) fp_chunk_id = 24'(noise_word());
  endtask

  // One clock cycle: the inputs set now are sampled at the next edge
  task automatic step();
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic idle(input int count);
    repeat (count) step();
  endtask

  task automatic wait_not_busy();
    while (busy_after(edges)) begin
      step();
    end
  endtask

  task automatic wait_results();
    idle(MATCH_DELAY + 3);
  endtask

  task automatic reset_partition(input int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  task automatic drive_write(input logic [7:0] address, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
  endtask

  task automatic drive_read(input logic [7:0] address);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = address;
  endtask

  // Beat k of a chunk, two positions to a beat; fp_mask[0] and the chunk ID
  // of other beats carry noise when the run asks for it
  task automatic drive_beat(input logic [31:0] positions [$], input int beat, input logic [23:0] chunk_id,
                            input logic first);
    int beats;
    beats       = (positions.size() + 1) / 2;
    fp_valid    = 1'b1;
    fp_first    = first && beat == 0;
    fp_last     = beat == beats - 1;
    fp_value0   = positions[2 * beat];
    fp_mask     = 2'b11;
    fp_chunk_id = fp_last ? chunk_id : 24'd0;
    if (noise == NOISE_ALL) begin
      fp_mask[0] = noise_word() % 2 == 0;
      if (!fp_last) begin
        fp_chunk_id = 24'(noise_word());
      end
    end
    if (2 * beat + 1 < positions.size()) begin
      fp_value1 = positions[2 * beat + 1];
    end else begin
      fp_mask[1] = 1'b0;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    drive_write(address, data);
    step();
    step();
  endtask

  task automatic clear_table();
    while (edges + 1 - last_end_edge < CLEAR_DISTANCE) begin
      step();
    end
    wait_not_busy();
    cfg_clear = 1'b1;
    step();
    step();
    wait_not_busy();
  endtask

  task automatic send_chunk(input logic [31:0] positions [$], input logic [23:0] chunk_id, input int gap_percent,
                            input logic first = 1'b1);
    int beats;
    beats = (positions.size() + 1) / 2;
    wait_not_busy();
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0) begin
        while (random_percent(gap_percent)) begin
          step();
        end
      end
      if (beat == beats - 1) begin
        while (edges + 1 - last_end_edge < END_SPACING) begin
          step();
        end
      end
      drive_beat(positions, beat, chunk_id, first);
      step();
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "write_first";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("index=%d", partition)) begin
      partition = 0;
    end
    random_state         = seed * 32'h9E37_79B9 + 32'h1234_5677;
    noise_state          = seed * 32'h85EB_CA6B + 32'h0F0F_1357;
    noise                = NOISE_ALL;
    watchdog_cycles      = 100000;
    instance_index       = 3'(partition);
    scan_en              = 1'b0;
    test_mode            = 1'b0;
    scan_in              = 4'd0;
    rst_n                = 1'b1;
    armed                = 1'b0;
    in_reset             = 1'b0;
    errors               = 0;
    cases_checked        = 0;
    busy_start           = -1000;
    last_beat_edge       = -100;
    last_end_edge        = -100;
    first_beats_in_reset = 0;
    read_index           = 4;
    read_word            = '0;
    write_pending        = 1'b0;
    read_pending         = 1'b0;
    clear_pending        = 1'b0;
    watched_end          = -100;
    running_max          = '0;
    idle_inputs();
    $display("run %s, partition %0d, seed %0d", test_name, partition, seed);

    step();
    reset_partition(RESET_CYCLES);
    wait_not_busy();

    case (test_name)
      "write_first":  run_write_first();
      "read_overlap": run_read_overlap();
      "idle_fields":  run_idle_fields();
      "reset_busy":   run_reset_busy();
      "reset_first":  run_reset_first();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish(0);
      end
    endcase

    finish_run();
  end

  task automatic finish_run();
    wait_results();
    if (match_expect.num() != 0) begin
      fail("expected match returns still outstanding at the end of the run");
    end
    if (cases_checked == 0) begin
      fail("no case was checked");
    end
    $display("cases checked %0d, first beats during reset %0d", cases_checked, first_beats_in_reset);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // --------------------------------------------------------------------------
  // Coefficient write against a first beat
  // --------------------------------------------------------------------------

  // The write is sampled at edge n and the chunk's first beat at edge
  // n + distance. The old value is in use up to distance 1 and the new one
  // from distance 2.
  task automatic run_write_first();
    logic [31:0]    positions [$];
    coefficient_set old_set;
    coefficient_set new_set;
    logic [3:0]     offset;
    logic [31:0]    value;
    logic [23:0]    old_id;
    logic [23:0]    new_id;
    logic [23:0]    expected_id;
    logic [23:0]    other_id;
    longint         write_edge;
    longint         first_edge;

    for (int round = 0; round < 2; round++) begin
      for (int distance = -3; distance <= 4; distance++) begin
        // A chunk of three beats whose features differ under the two sets
        offset = 4'(2 * random_below(TRANSFORMS) + round);
        old_set = staging;
        do begin
          int length;
          length = 5 + random_below(2);
          positions.delete();
          for (int position = 0; position < length; position++) begin
            positions.push_back(random_word());
          end
          value   = random_word();
          new_set = with_word(old_set, offset, value);
        end while (feature_of(positions, old_set) == feature_of(positions, new_set));
        old_id = 24'(random_word());
        new_id = old_id ^ 24'h80_0001;

        // Entries under both sets
        clear_table();
        send_chunk(positions, old_id, 0);
        write_register(own_address(offset), value);
        send_chunk(positions, new_id, 0);
        write_register(own_address(offset), word_at(old_set, offset));
        wait_results();

        // The race, laid out cycle by cycle
        for (int cycle = (distance < 0 ? distance : 0); cycle <= (distance + 2 > 0 ? distance + 2 : 0); cycle++) begin
          if (cycle == 0) begin
            drive_write(own_address(offset), value);
            write_edge = edges + 1;
          end
          if (cycle >= distance && cycle <= distance + 2) begin
            drive_beat(positions, cycle - distance, 24'(random_word()), 1'b1);
            if (cycle == distance) begin
              first_edge = edges + 1;
            end
            if (cycle == distance + 2) begin
              watched_end = edges + 1;
              watched_ids.delete();
            end
          end
          step();
        end
        wait_results();

        expected_id = distance >= 2 ? new_id : old_id;
        other_id    = distance >= 2 ? old_id : new_id;
        if (first_edge - write_edge != distance) begin
          fail($sformatf("bench: first beat at distance %0d instead of %0d", first_edge - write_edge, distance));
        end
        if (watched_ids.size() != 1 || watched_ids[0] != expected_id) begin
          fail($sformatf("%s write sampled at edge %0d, first beat at edge %0d: hits %p, expected only %06h (%s value)",
                         offset[0] ? "b" : "a", write_edge, first_edge, watched_ids, expected_id,
                         distance >= 2 ? "new" : "old"));
        end else begin
          $display("distance %0d: first beat used the %s value", distance, distance >= 2 ? "new" : "old");
        end
        cases_checked++;

        // Old value back for the next case
        write_register(own_address(offset), word_at(old_set, offset));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Overlapping reads
  // --------------------------------------------------------------------------

  function automatic logic same_bytes(input logic [7:0] seen [$], input logic [7:0] expected [$]);
    if (seen.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (seen[index]) begin
      if (seen[index] !== expected[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A second command follows a read of word A after gap edges. Kinds: 0 a
  // read of another word of this partition, 1 a read of another partition,
  // 2 a read of a reserved offset here, 3 a write to word A.
  task automatic run_read_overlap();
    logic [3:0]  first_offset;
    logic [3:0]  second_offset;
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [7:0]  expected [$];
    logic [7:0]  seen [$];
    longint      read_edge;
    string       kind_names [4] = '{"read of this partition", "read of another partition",
                                    "read of a reserved offset", "write to the word being read"};

    // Distinct bytes everywhere
    for (int offset = 0; offset < 2 * TRANSFORMS; offset++) begin
      write_register(own_address(offset), random_word());
    end

    for (int kind = 0; kind < 4; kind++) begin
      for (int gap = 1; gap <= 6; gap++) begin
        first_offset = 4'(random_below(2 * TRANSFORMS));
        do begin
          second_offset = 4'(random_below(2 * TRANSFORMS));
        end while (second_offset == first_offset);
        if (kind == 2) begin
          second_offset = 4'(2 * TRANSFORMS + random_below(16 - 2 * TRANSFORMS));
        end
        first_word  = word_at(staging, first_offset);
        second_word = kind == 0 ? word_at(staging, second_offset) : 32'd0;

        // Bytes after edges n+1 to n+gap+5
        expected.delete();
        for (int k = 0; k < gap + 5; k++) begin
          if (kind == 0 || kind == 2) begin
            if (k < gap && k < 4) begin
              expected.push_back(first_word[8 * k +: 8]);
            end else if (k >= gap && k - gap < 4) begin
              expected.push_back(second_word[8 * (k - gap) +: 8]);
            end else begin
              expected.push_back(8'd0);
            end
          end else begin
            expected.push_back(k < 4 ? first_word[8 * k +: 8] : 8'd0);
          end
        end

        seen.delete();
        drive_read(own_address(first_offset));
        read_edge = edges + 1;
        for (int cycle = 1; cycle <= gap + 5; cycle++) begin
          step();
          if (cycle > 1) begin
            seen.push_back(cfg_rdata);
          end
          if (cycle == gap) begin
            case (kind)
              0: drive_read(own_address(second_offset));
              1: drive_read(foreign_address(first_offset));
              2: drive_read(own_address(second_offset));
              default: drive_write(own_address(first_offset), random_word());
            endcase
          end
        end
        step();
        seen.push_back(cfg_rdata);

        if (!same_bytes(seen, expected)) begin
          fail($sformatf("read at edge %0d, %s %0d edges later: cfg_rdata %p, expected %p", read_edge,
                         kind_names[kind], gap, seen, expected));
        end else begin
          $display("%s %0d edges after a read: cfg_rdata %p", kind_names[kind], gap, seen);
        end
        cases_checked++;
        idle(4);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Fields outside a valid command or beat
  // --------------------------------------------------------------------------

  logic [63:0] reference [$];
  logic [31:0] pool [8][$];
  logic [3:0]  toggle_offset [2];
  logic [31:0] toggle_value [4];
  int          pass_index = -1;
  int          pass_position;

  function automatic logic [63:0] output_word();
    return {cfg_rdata, cfg_busy, match_valid, match_hit, match_id, scan_out};
  endfunction

  // Every output after every edge of a pass, recorded or compared
  always @(negedge clk) begin
    if (pass_index == 0) begin
      reference.push_back(output_word());
    end else if (pass_index > 0) begin
      if (pass_position >= reference.size()) begin
        fail($sformatf("pass with noise on %s runs longer than the reference", noise.name()));
      end else if (output_word() !== reference[pass_position]) begin
        fail($sformatf("noise on %s: outputs %016h at cycle %0d of the pass, %016h with the fields held",
                       noise.name(), output_word(), pass_position, reference[pass_position]));
      end
      pass_position++;
    end
  end

  // One pass: a reset, then traffic that depends only on the seed. Commands
  // fall in any cycle, also inside chunks, and two coefficients toggle
  // between two values each, so that chunks repeat under the same set.
  task automatic traffic_pass(input int unsigned pass_seed);
    logic [31:0] positions [$];
    logic [23:0] chunk_id;
    int          beat;
    int          beats;
    logic        clear_now;
    logic        cleared;
    logic        clear_due;

    random_state = pass_seed;
    cleared      = 1'b0;
    reset_partition(RESET_CYCLES);
    wait_not_busy();
    beat  = 0;
    beats = 0;
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      int choice;
      int toggle;
      choice    = random_below(100);
      clear_now = 1'b0;
      clear_due = cycle >= TRAFFIC_CYCLES / 2 && !cleared;

      // Commands
      if (choice < 6) begin
        toggle = random_below(4);
        drive_write(own_address(toggle_offset[toggle / 2]), toggle_value[toggle]);
      end else if (choice < 10) begin
        drive_write(foreign_address(random_below(16)), random_word());
      end else if (choice < 20) begin
        drive_read(own_address(random_below(16)));
      end else if (choice < 24) begin
        drive_read(foreign_address(random_below(16)));
      end else if ((choice == 24 || clear_due) && beat == beats && edges + 1 - last_end_edge >= CLEAR_DISTANCE) begin
        clear_now = 1'b1;
        cleared   = 1'b1;
        cfg_clear = 1'b1;
      end

      // Beats
      if (!clear_now) begin
        if (beat == beats && !clear_due && random_percent(40)) begin
          positions = pool[random_below(8)];
          beats     = (positions.size() + 1) / 2;
          beat      = 0;
          chunk_id  = 24'(random_word());
        end
        if (beat < beats && random_percent(60) &&
            (beat < beats - 1 || edges + 1 - last_end_edge >= END_SPACING)) begin
          drive_beat(positions, beat, chunk_id, 1'b1);
          beat++;
        end
      end
      step();
      if (clear_now) begin
        step();
        wait_not_busy();
      end
    end

    while (beat < beats) begin
      if (beat < beats - 1 || edges + 1 - last_end_edge >= END_SPACING) begin
        drive_beat(positions, beat, chunk_id, 1'b1);
        beat++;
      end
      step();
    end
    wait_results();
  endtask

  task automatic run_idle_fields();
    int unsigned pass_seed;
    int          hits;
    int          bytes;

    // cfg_clear is a command of its own: alone it starts a sweep
    noise = NOISE_ALL;
    cfg_clear = 1'b1;
    step();
    step();
    if (cfg_busy !== 1'b1) begin
      fail("cfg_clear without cfg_valid started no sweep");
    end
    wait_not_busy();
    cases_checked++;

    for (int index = 0; index < 2; index++) begin
      toggle_offset[index]       = 4'(2 * random_below(TRANSFORMS) + index);
      toggle_value[2 * index]     = word_at(strapped_set(partition), toggle_offset[index]);
      toggle_value[2 * index + 1] = random_word();
    end
    foreach (pool[index]) begin
      int length;
      length = 1 + random_below(12);
      for (int position = 0; position < length; position++) begin
        pool[index].push_back(random_word());
      end
    end
    pass_seed = random_word();

    // A pass to settle every flop, the reference with all fields held, then
    // noise in one field at a time and in all of them
    pass_index = -1;
    noise      = NOISE_NONE;
    traffic_pass(pass_seed);
    for (int kind = NOISE_NONE; kind <= NOISE_ALL; kind++) begin
      noise         = noise_kind'(kind);
      pass_position = 0;
      @(negedge clk);
      pass_index = kind == NOISE_NONE ? 0 : 1;
      idle_inputs();
      traffic_pass(pass_seed);
      @(negedge clk);
      pass_index = -1;
      if (kind != NOISE_NONE && pass_position != reference.size()) begin
        fail($sformatf("pass with noise on %s ran %0d cycles, the reference %0d", noise.name(), pass_position,
                       reference.size()));
      end
      cases_checked++;
    end
    hits  = 0;
    bytes = 0;
    foreach (reference[index]) begin
      if (reference[index][53:52] != 2'd0) begin
        hits++;
      end
      if (reference[index][63:56] != 8'd0) begin
        bytes++;
      end
    end
    if (hits == 0 || bytes == 0) begin
      fail($sformatf("the reference pass shows %0d match returns with a hit and %0d read bytes", hits, bytes));
    end
    $display("passes of %0d cycles compared, noise in each field and in all, %0d returns with a hit, %0d read bytes",
             reference.size(), hits, bytes);
  endtask

  // --------------------------------------------------------------------------
  // cfg_busy around a reset
  // --------------------------------------------------------------------------

  // rst_n falls at a phase of the cycle after edge p, so edge p+1 is the
  // first to sample it low. cfg_busy keeps its value until then.
  task automatic reset_at(input real assert_phase, input int low_edges, input real release_phase,
                          input logic clear_low, input int clear_edge, input string label);
    logic   busy_before;
    longint low_edge;
    longint high_edge;
    longint rise_edge;
    longint fall_edge;

    @(posedge clk);
    #(period_ns * assert_phase);
    busy_before = cfg_busy;
    rst_n     = 1'b0;
    cfg_clear = clear_low;
    low_edge  = edges + 1;
    #(period_ns * 0.01);
    if (cfg_busy !== busy_before) begin
      fail($sformatf("%s: cfg_busy changed from %b when rst_n fell, before a clock edge", label, busy_before));
    end

    rise_edge = -1;
    repeat (low_edges) begin
      @(posedge clk);
      #(period_ns * 0.01);
      cfg_clear = 1'b0;
      if (rise_edge < 0 && cfg_busy === 1'b1) begin
        rise_edge = edges;
      end
    end
    #(period_ns * (release_phase - 0.01));
    rst_n     = 1'b1;
    high_edge = edges + 1;
    if (clear_edge == 0) begin
      cfg_clear = 1'b1;
    end

    // Optional clear on an edge counted from the first high one
    fall_edge = -1;
    while (fall_edge < 0 && edges < high_edge + SWEEP_CYCLES + 20) begin
      @(negedge clk);
      idle_inputs();
      if (clear_edge > 0 && edges + 1 == high_edge + clear_edge) begin
        cfg_clear = 1'b1;
      end
      if (edges >= high_edge && cfg_busy === 1'b0) begin
        fall_edge = edges;
      end
    end

    if (!busy_before && rise_edge != low_edge) begin
      fail($sformatf("%s: cfg_busy rose after edge %0d, expected after the first edge sampling rst_n low, %0d",
                     label, rise_edge, low_edge));
    end
    if (clear_edge < 0 && fall_edge != high_edge + SWEEP_CYCLES) begin
      fail($sformatf("%s: cfg_busy fell after edge %0d, expected R+256 = %0d", label, fall_edge,
                     high_edge + SWEEP_CYCLES));
    end
    if (clear_edge >= 0 && fall_edge != high_edge + clear_edge + SWEEP_CYCLES + 2) begin
      fail($sformatf("%s: cfg_busy fell after edge %0d, expected %0d after a clear at R+%0d", label, fall_edge,
                     high_edge + clear_edge + SWEEP_CYCLES + 2, clear_edge));
    end
    $display("%s: rst_n low at edges %0d to %0d, cfg_busy 1 after edge %0d, 0 after edge %0d", label, low_edge,
             high_edge - 1, rise_edge, fall_edge);
    cases_checked++;
  endtask

  task automatic run_reset_busy();
    real phases [3] = '{0.1, 0.4, 0.9};
    int  lengths [3] = '{1, 2, RESET_CYCLES};

    foreach (phases[p]) begin
      foreach (lengths[l]) begin
        reset_at(phases[p], lengths[l], phases[(p + l + 1) % 3], 1'b0, -1,
                 $sformatf("idle, phase %0.1f, %0d low edges", phases[p], lengths[l]));
        idle(3);
      end
    end

    // During a sweep, and with a clear on the last low and first high edges
    clear_table_start();
    idle(40);
    reset_at(0.3, 4, 0.6, 1'b0, -1, "during a clear sweep");
    idle(3);
    reset_at(0.7, 2, 0.4, 1'b1, -1, "clear sampled at the first low edge");
    idle(3);
    reset_at(0.2, 3, 0.6, 1'b0, 0, "clear sampled at the first high edge");
    idle(3);
  endtask

  task automatic clear_table_start();
    while (edges + 1 - last_end_edge < CLEAR_DISTANCE) begin
      step();
    end
    wait_not_busy();
    cfg_clear = 1'b1;
    step();
  endtask

  // --------------------------------------------------------------------------
  // First beat during reset
  // --------------------------------------------------------------------------

  // Before the reset the running maxima are zero, the active set is Z (all b
  // zero) and the staged set is P. A first beat on the first reset edge loads
  // P, one on a later reset edge the strapped set S, and without one Z stays.
  // A chunk without a first beat after the sweep shows which set is active.
  function automatic string list_text(input int list [$]);
    string text;
    if (list.size() == 0) begin
      return "none";
    end
    text = $sformatf("%0d", list[0]);
    for (int index = 1; index < list.size(); index++) begin
      text = $sformatf("%s, %0d", text, list[index]);
    end
    return text;
  endfunction

  function automatic logic listed(input int list [$], input int value);
    foreach (list[index]) begin
      if (list[index] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_reset_first();
    coefficient_set zero_set;
    coefficient_set programmed_set;
    coefficient_set expected_set;
    coefficient_set sets [3];
    string          names [3] = '{"S", "P", "Z"};
    logic [31:0]    probe [$];
    logic [31:0]    zero_chunk [$];
    logic [23:0]    headless_id;
    int             expected_index;
    int             first_edges [$];

    zero_chunk = {32'd0};
    for (int scenario = 0; scenario < 6; scenario++) begin
      // Beats on reset edges, counted from 0
      case (scenario)
        0: first_edges = {0};
        1: first_edges = {1};
        2: first_edges = {RESET_CYCLES - 1};
        3: first_edges = {0, 5};
        4: first_edges = {};
        default: first_edges = {0, 1, 2};
      endcase

      zero_set = strapped_set(partition);
      for (int t = 0; t < TRANSFORMS; t++) begin
        zero_set.b[t] = '0;
      end
      programmed_set = zero_set;
      for (int t = 0; t < TRANSFORMS; t++) begin
        programmed_set.b[t] = random_word() | 32'h1000_0000;
      end
      sets[0] = strapped_set(partition);
      sets[1] = programmed_set;
      sets[2] = zero_set;
      do begin
        probe = {random_word()};
      end while (feature_of(probe, sets[0]) == feature_of(probe, sets[1]) ||
                 feature_of(probe, sets[0]) == feature_of(probe, sets[2]) ||
                 feature_of(probe, sets[1]) == feature_of(probe, sets[2]));

      // Maxima of zero under Z, then P staged
      for (int t = 0; t < TRANSFORMS; t++) begin
        write_register(own_address(2 * t + 1), 32'd0);
      end
      send_chunk(zero_chunk, 24'(random_word()), 0);
      for (int t = 0; t < TRANSFORMS; t++) begin
        write_register(own_address(2 * t + 1), programmed_set.b[t]);
      end
      idle(DRAIN_CYCLES);

      // Reset with first beats on the chosen edges
      rst_n = 1'b0;
      for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
        if (listed(first_edges, cycle)) begin
          fp_valid    = 1'b1;
          fp_first    = 1'b1;
          fp_last     = random_percent(50);
          fp_value0   = random_word();
          fp_value1   = random_word();
          fp_chunk_id = fp_last ? 24'(random_word()) : 24'd0;
        end
        step();
      end
      rst_n = 1'b1;
      wait_not_busy();

      // A chunk without a first beat hashes with the active set
      expected_index = first_edges.size() == 0 ? 2 : (first_edges[first_edges.size() - 1] == 0 ? 1 : 0);
      expected_set   = sets[expected_index];
      headless_id    = 24'(random_word());
      send_chunk(probe, headless_id, 0, 1'b0);
      wait_results();

      // The same position as a whole chunk under S, P and Z in turn
      for (int index = 0; index < 3; index++) begin
        for (int t = 0; t < TRANSFORMS; t++) begin
          write_register(own_address(2 * t + 1), sets[index].b[t]);
        end
        watched_end = -100;
        watched_ids.delete();
        send_chunk(probe, headless_id ^ 24'(index + 1), 0);
        watched_end = last_end_edge;
        wait_results();
        if (index == expected_index && (watched_ids.size() != 1 || watched_ids[0] != headless_id)) begin
          fail($sformatf("first beats on reset edges %s: the chunk under %s should match the headless chunk, hits %p",
                         list_text(first_edges), names[index], watched_ids));
        end
        if (index != expected_index && watched_ids.size() != 0) begin
          fail($sformatf("first beats on reset edges %s: the chunk under %s matched %p, expected the active set %s",
                         list_text(first_edges), names[index], watched_ids, names[expected_index]));
        end
      end
      $display("first beats on reset edges %s: set %s active after the reset", list_text(first_edges),
               names[expected_index]);
      cases_checked++;

      // Strapped values back
      for (int t = 0; t < TRANSFORMS; t++) begin
        write_register(own_address(2 * t + 1), strapped_b(partition, t));
      end
      clear_table();
    end
  endtask

endmodule
