// ============================================================================
// rse_partition_tb.sv: self-checking partition port testbench
// ============================================================================

`timescale 1ns/1ps

module rse_partition_tb;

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
  localparam int READ_SPACING   = 5;
  localparam int ERROR_LIMIT    = 20;
  localparam int POOL_SIZE      = 12;

  localparam logic [31:0] GOLDEN_A = 32'h9E37_79B9;
  localparam logic [31:0] GOLDEN_B = 32'h7F4A_7C15;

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
  int          partition;
  longint      watchdog_cycles;

  longint      edges;
  int          errors;
  string       first_error;

  int          lookups_checked;
  int          reads_checked;
  int          missed_beside_hit [WAYS];
  int          missed_bit7_beside_hit [WAYS];
  int          reset_commands;
  int          reset_beats;
  int          resets_applied;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    int unsigned word;
    word = random_word();
    return int'(word % limit);
  endfunction

  function automatic logic random_percent(input int percent);
    return random_below(100) < percent;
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

  // Coefficients
  logic [31:0] staging_a [TRANSFORMS];
  logic [31:0] staging_b [TRANSFORMS];
  logic [31:0] active_a  [TRANSFORMS];
  logic [31:0] active_b  [TRANSFORMS];

  // Table
  logic        entry_valid [SETS][WAYS];
  logic [1:0]  entry_age   [SETS][WAYS];
  logic [23:0] entry_tag   [SETS][WAYS];
  logic [23:0] entry_id    [SETS][WAYS];

  // Chunks that the runs repeat
  logic [31:0] pool [POOL_SIZE][$];

  // Chunk in progress
  logic        in_chunk;
  logic [31:0] running_max [TRANSFORMS];

  // Expected outputs after each edge: {match_valid, match_hit, match_id}
  logic [50:0] match_expect [longint];
  logic [7:0]  rdata_expect [longint];
  int          match_first_way [longint];

  longint      busy_from;
  longint      busy_until;
  logic        armed;

  // Edges of the last commands, for the bench's own driving rules
  longint      last_end_edge;
  longint      last_write_edge;
  longint      last_read_edge;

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

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    if (amount == 0) begin
      return value;
    end
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] fold(input logic [31:0] maxima [TRANSFORMS]);
    logic [31:0] feature;
    feature = '0;
    for (int t = 0; t < TRANSFORMS; t++) begin
      feature ^= rotate_left(maxima[t], (11 * t) % 32);
    end
    return feature;
  endfunction

  // Super-feature of a whole chunk under the staged coefficients
  function automatic logic [31:0] staged_feature(input logic [31:0] positions [$]);
    logic [31:0] maxima [TRANSFORMS];
    logic [31:0] value;
    for (int t = 0; t < TRANSFORMS; t++) begin
      maxima[t] = '0;
      foreach (positions[i]) begin
        value = staging_a[t] * positions[i] + staging_b[t];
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

  function automatic logic [31:0] staged_word(input logic [3:0] offset);
    if (offset >= 4'(2 * TRANSFORMS)) begin
      return '0;
    end
    return offset[0] ? staging_b[offset >> 1] : staging_a[offset >> 1];
  endfunction

  function automatic logic busy_after(input longint edge_index);
    return edge_index >= busy_from && edge_index <= busy_until;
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
      match_first_way.delete(stale[index]);
    end
    stale.delete();
    foreach (rdata_expect[key]) begin
      if (key >= from_edge) begin
        stale.push_back(key);
      end
    end
    foreach (stale[index]) begin
      rdata_expect.delete(stale[index]);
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
      match_expect[edge_index + MATCH_DELAY + half]    = expected;
      match_first_way[edge_index + MATCH_DELAY + half] = 2 * half;
    end

    // Missed ways that hold an entry beside a hit
    if (hit != 4'd0) begin
      for (int way = 0; way < WAYS; way++) begin
        if (valid[way] && !hit[way]) begin
          missed_beside_hit[way]++;
          if (entry_id[set][way][7]) begin
            missed_bit7_beside_hit[way]++;
          end
        end
      end
    end
    lookups_checked++;

    // Victim: lowest invalid way, else the way of age 3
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
    if (!rst_n) begin
      if (!busy_after(edge_index - 1)) begin
        busy_from = edge_index;
      end
      busy_until = edge_index + SWEEP_CYCLES;
      for (int t = 0; t < TRANSFORMS; t++) begin
        staging_a[t] = strapped_a(partition, t);
        staging_b[t] = strapped_b(partition, t);
      end
      empty_table();
      drop_expectations(edge_index);
      in_chunk      = 1'b0;
      last_end_edge = -100;
      armed         = 1'b1;
      if (cfg_valid || cfg_clear) begin
        reset_commands++;
      end
      if (fp_valid) begin
        reset_beats++;
      end
      return;
    end

    if (!armed) begin
      return;
    end

    // Register commands
    if (cfg_clear) begin
      if (busy_after(edge_index - 1) || edge_index - last_end_edge < CLEAR_DISTANCE) begin
        fail("bench rule: cfg_clear sent while busy or with a chunk end in flight");
      end
      busy_from  = edge_index + 1;
      busy_until = edge_index + SWEEP_CYCLES + 1;
      empty_table();
    end

    if (cfg_valid && owns(cfg_addr)) begin
      if (cfg_write) begin
        if (cfg_addr[3:0] < 4'(2 * TRANSFORMS)) begin
          if (cfg_addr[0]) begin
            staging_b[cfg_addr[3:1]] = cfg_wdata;
          end else begin
            staging_a[cfg_addr[3:1]] = cfg_wdata | 32'd1;
          end
        end
        last_write_edge = edge_index;
      end else begin
        logic [31:0] word;
        if (edge_index - last_read_edge < READ_SPACING) begin
          fail("bench rule: reads closer than their four data bytes");
        end
        word = staged_word(cfg_addr[3:0]);
        for (int k = 0; k < 4; k++) begin
          rdata_expect[edge_index + 1 + k] = word[8 * k +: 8];
        end
        last_read_edge = edge_index;
        reads_checked++;
      end
    end

    // Beats
    if (fp_valid) begin
      if (busy_after(edge_index - 1)) begin
        fail("bench rule: beat sent while cfg_busy is 1");
      end
      if (fp_first) begin
        if (edge_index == last_write_edge + 1) begin
          fail("bench rule: first beat on the edge after a coefficient write");
        end
        for (int t = 0; t < TRANSFORMS; t++) begin
          active_a[t] = staging_a[t];
          active_b[t] = staging_b[t];
        end
        in_chunk = 1'b1;
      end else if (!in_chunk) begin
        fail("bench rule: beat without a first beat");
      end

      for (int t = 0; t < TRANSFORMS; t++) begin
        logic [31:0] value;
        value = active_a[t] * fp_value0 + active_b[t];
        if (fp_first || value > running_max[t]) begin
          running_max[t] = value;
        end
        if (fp_mask[1]) begin
          value = active_a[t] * fp_value1 + active_b[t];
          if (value > running_max[t]) begin
            running_max[t] = value;
          end
        end
      end

      if (fp_last) begin
        if (edge_index - last_end_edge < END_SPACING) begin
          fail("bench rule: chunk ends closer than three cycles");
        end
        lookup_model(edge_index, fp_chunk_id);
        last_end_edge = edge_index;
        in_chunk      = 1'b0;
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
    logic        expected_busy;

    if (!armed) begin
      return;
    end

    expected = match_expect.exists(edge_index) ? match_expect[edge_index] : '0;
    seen     = {match_valid, match_hit, match_id};
    if (seen !== expected) begin
      if (expected[50]) begin
        int first_way;
        first_way = match_first_way[edge_index];
        for (int slot = 0; slot < 2; slot++) begin
          logic [23:0] id_seen;
          logic [23:0] id_expected;
          id_seen     = match_id[24 * slot +: 24];
          id_expected = expected[24 * slot +: 24];
          if (match_hit[slot] !== expected[48 + slot]) begin
            fail($sformatf("way %0d: match_hit %b, expected %b", first_way + slot, match_hit[slot],
                           expected[48 + slot]));
          end else if (!expected[48 + slot] && id_seen !== 24'd0) begin
            fail($sformatf("way %0d missed, but its match_id field is %06h instead of 0", first_way + slot,
                           id_seen));
          end else if (id_seen !== id_expected) begin
            fail($sformatf("way %0d hit with match_id %06h, expected %06h", first_way + slot, id_seen,
                           id_expected));
          end
        end
        if (match_valid !== 1'b1) begin
          fail($sformatf("match_valid %b, expected 1", match_valid));
        end
      end else begin
        fail($sformatf("match_ outputs %b %b %012h outside a match return, expected all 0", match_valid,
                       match_hit, match_id));
      end
    end

    expected_rdata = rdata_expect.exists(edge_index) ? rdata_expect[edge_index] : 8'd0;
    if (cfg_rdata !== expected_rdata) begin
      fail($sformatf("cfg_rdata %02h, expected %02h", cfg_rdata, expected_rdata));
    end

    expected_busy = busy_after(edge_index);
    if (cfg_busy !== expected_busy) begin
      fail($sformatf("cfg_busy %b, expected %b", cfg_busy, expected_busy));
    end

    match_expect.delete(edge_index);
    match_first_way.delete(edge_index);
    rdata_expect.delete(edge_index);
  endtask

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  // Fields outside a valid command or beat carry noise, which the partition
  // must ignore. fp_chunk_id and fp_mask keep their idle values as the top's.
  task automatic idle_inputs();
    fp_valid    = 1'b0;
    fp_first    = 1'b0;
    fp_last     = 1'b0;
    fp_mask     = 2'b11;
    fp_value0   = random_word();
    fp_value1   = random_word();
    fp_chunk_id = 24'd0;
    cfg_valid   = 1'b0;
    cfg_write   = random_word() % 2 == 0;
    cfg_clear   = 1'b0;
    cfg_addr    = 8'(random_word());
    cfg_wdata   = random_word();
  endtask

  // The model samples the inputs with the partition, and the outputs are
  // judged half a cycle after each edge
  always @(posedge clk) begin
    model_edge(edges + 1);
  end

  always @(negedge clk) begin
    check_ports(edges);
  end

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

  task automatic reset_partition(input int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    resets_applied++;
  endtask

  // The staging copy loads one edge after the command is sampled, so a first
  // beat on that edge would take the old value. An idle cycle follows.
  task automatic write_coefficient(input logic [7:0] address, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    step();
    step();
  endtask

  task automatic read_coefficient(input logic [7:0] address);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = address;
    step();
    idle(READ_SPACING - 1);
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

  task automatic read_page();
    for (int offset = 0; offset < 16; offset++) begin
      read_coefficient(8'(16 * (partition + 1) + offset));
    end
  endtask

  // Positions two to a beat, a lone last position with fp_mask 01
  task automatic send_chunk(input logic [31:0] positions [$], input logic [23:0] chunk_id,
                            input int gap_percent);
    int beats;
    beats = (positions.size() + 1) / 2;
    wait_not_busy();
    for (int beat = 0; beat < beats; beat++) begin
      logic last;
      last = beat == beats - 1;
      if (beat > 0) begin
        while (random_percent(gap_percent)) begin
          step();
        end
      end
      if (last) begin
        while (edges + 1 - last_end_edge < END_SPACING) begin
          step();
        end
      end
      fp_valid    = 1'b1;
      fp_first    = beat == 0;
      fp_last     = last;
      fp_value0   = positions[2 * beat];
      fp_mask     = 2'b11;
      fp_chunk_id = last ? chunk_id : 24'd0;
      if (2 * beat + 1 < positions.size()) begin
        fp_value1 = positions[2 * beat + 1];
      end else begin
        fp_mask = 2'b01;
      end
      step();
    end
  endtask

  task automatic send_single(input logic [31:0] position, input logic [23:0] chunk_id);
    logic [31:0] positions [$];
    positions = {position};
    send_chunk(positions, chunk_id, 0);
  endtask

  task automatic wait_results();
    idle(MATCH_DELAY + 3);
  endtask

  // A one-position chunk whose super-feature falls in the given set, with a
  // tag unlike those already taken
  function automatic logic [31:0] find_position(input logic [7:0] set, input logic [23:0] taken [$]);
    logic [31:0] position;
    logic [31:0] feature;
    logic [31:0] positions [$];
    for (int attempt = 0; attempt < 100000; attempt++) begin
      position  = random_word();
      positions = {position};
      feature   = staged_feature(positions);
      if (feature[7:0] == set) begin
        logic fresh;
        fresh = 1'b1;
        foreach (taken[index]) begin
          if (taken[index] == feature[31:8]) begin
            fresh = 1'b0;
          end
        end
        if (fresh) begin
          return position;
        end
      end
    end
    fail($sformatf("no position found for set %0d", set));
    return '0;
  endfunction

  function automatic logic [23:0] tag_of(input logic [31:0] position);
    logic [31:0] positions [$];
    logic [31:0] feature;
    positions = {position};
    feature   = staged_feature(positions);
    return feature[31:8];
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lookup";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("index=%d", partition)) begin
      partition = 0;
    end
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    watchdog_cycles = 200000;
    instance_index  = 3'(partition);
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 4'd0;
    armed           = 1'b0;
    errors          = 0;
    busy_from       = 0;
    busy_until      = -1;
    last_end_edge   = -100;
    last_write_edge = -100;
    last_read_edge  = -100;
    in_chunk        = 1'b0;
    idle_inputs();
    $display("run %s, partition %0d, seed %0d", test_name, partition, seed);

    reset_partition(RESET_CYCLES);
    wait_not_busy();

    case (test_name)
      "lookup":  run_lookup();
      "reset":   run_reset();
      "traffic": run_traffic();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish(0);
      end
    endcase

    finish_run();
  end

  task automatic finish_run();
    wait_results();
    if (match_expect.num() != 0 || rdata_expect.num() != 0) begin
      fail("expected outputs still outstanding at the end of the run");
    end
    $display("lookups checked %0d, reads checked %0d, resets %0d", lookups_checked, reads_checked,
             resets_applied);
    $display("missed ways beside a hit, ways 0..3: %0d %0d %0d %0d (with ID bit 7 set: %0d %0d %0d %0d)",
             missed_beside_hit[0], missed_beside_hit[1], missed_beside_hit[2], missed_beside_hit[3],
             missed_bit7_beside_hit[0], missed_bit7_beside_hit[1], missed_bit7_beside_hit[2],
             missed_bit7_beside_hit[3]);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // Hits and misses in every way of a set, with missed entries full of ones
  task automatic run_lookup();
    logic [7:0]  set;
    logic [23:0] taken [$];
    logic [31:0] position_a;
    logic [31:0] position_b;
    logic [31:0] spare [4];
    logic [23:0] id_a [3];
    logic [23:0] id_b [3];

    // Ways 0 to 3 take A, B, A, B, then A and B alternate as lookups
    set   = 8'(random_word());
    position_a = find_position(set, taken);
    taken.push_back(tag_of(position_a));
    position_b = find_position(set, taken);
    taken.push_back(tag_of(position_b));
    id_a = '{24'hFF_FF7F, 24'hFF_FFFF, 24'hFF_BFFF};
    id_b = '{24'hFF_FFFF, 24'hFF_FF80, 24'hEF_FFFF};
    id_a[0] ^= 24'(random_below(64) << 8);
    id_b[1] |= 24'(random_below(128));

    send_single(position_a, id_a[0]);
    send_single(position_b, id_b[0]);
    send_single(position_a, id_a[1]);
    send_single(position_b, id_b[1]);
    for (int round = 0; round < 3; round++) begin
      send_single(position_a, id_a[2] ^ 24'(round));
      send_single(position_b, id_b[2] ^ 24'(round));
    end
    wait_results();

    // Single hits beside three missed ways, IDs with mixed bits
    set = set + 8'd1;
    taken.delete();
    for (int way = 0; way < WAYS; way++) begin
      spare[way] = find_position(set, taken);
      taken.push_back(tag_of(spare[way]));
    end
    for (int way = 0; way < WAYS; way++) begin
      send_single(spare[way], 24'(random_word()) | 24'h00_0080);
    end
    for (int round = 0; round < 8; round++) begin
      send_single(spare[random_below(WAYS)], 24'(random_word()));
    end
    wait_results();

    // A full set with no hit, and a set with no entry
    send_single(find_position(set, taken), 24'h80_0080);
    send_single(find_position(set + 8'd1, taken), 24'h00_0001);
    wait_results();

    // Multi-beat chunks repeated after a coefficient write
    write_coefficient(8'(16 * (partition + 1) + 2), random_word());
    write_coefficient(8'(16 * (partition + 1) + 5), random_word());
    fill_pool(3);
    run_chunks(60, 20);
    read_page();

    for (int way = 0; way < WAYS; way++) begin
      if (missed_bit7_beside_hit[way] == 0) begin
        fail($sformatf("no lookup missed a valid way %0d with ID bit 7 set beside a hit", way));
      end
    end
  endtask

  // Chunks of one to 24 positions whose super-features share a few sets, so
  // that repeats hit and new chunks evict
  task automatic fill_pool(input int sets_used);
    logic [7:0]  first_set;
    logic [31:0] feature;
    logic [31:0] positions [$];
    first_set = 8'(random_word());
    foreach (pool[index]) begin
      int length;
      length = 1 + random_below(24);
      positions.delete();
      for (int position = 0; position < length; position++) begin
        positions.push_back(random_word());
      end
      do begin
        positions[length - 1] = random_word();
        feature = staged_feature(positions);
      end while (8'(feature[7:0] - first_set) >= 8'(sets_used));
      pool[index] = positions;
    end
  endtask

  task automatic run_chunks(input int count, input int gap_percent);
    for (int chunk = 0; chunk < count; chunk++) begin
      send_chunk(pool[random_below(POOL_SIZE)], 24'(random_word()), gap_percent);
      if (random_percent(20)) begin
        idle(random_below(6));
      end
    end
  endtask

  // Register commands and beats in every cycle of a reset
  task automatic reset_with_traffic(input int cycles, input int ending);
    logic [31:0] pair [$];
    rst_n = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int kind;
      kind = (cycle == cycles - 1) ? ending : random_below(4);
      case (kind)
        0: begin
          cfg_valid = 1'b1;
          cfg_write = 1'b1;
          cfg_addr  = 8'(16 * (partition + 1) + random_below(2 * TRANSFORMS));
          cfg_wdata = random_word();
        end
        1: begin
          cfg_valid = 1'b1;
          cfg_write = 1'b0;
          cfg_addr  = 8'(16 * (partition + 1) + random_below(2 * TRANSFORMS));
        end
        2: begin
          cfg_clear = 1'b1;
        end
        default: begin
          cfg_valid = 1'b1;
          cfg_write = 1'b1;
          cfg_addr  = 8'(16 * (partition + 1) + random_below(2 * TRANSFORMS));
          cfg_wdata = random_word();
          cfg_clear = 1'b1;
        end
      endcase
      fp_valid    = 1'b1;
      fp_first    = random_percent(50);
      fp_last     = random_percent(50);
      fp_value0   = random_word();
      fp_value1   = random_word();
      fp_chunk_id = fp_last ? 24'(random_word()) : 24'd0;
      step();
    end
    rst_n = 1'b1;
    resets_applied++;
  endtask

  task automatic run_reset();
    logic [31:0] known [$];
    logic [23:0] known_id;

    for (int round = 0; round < 4; round++) begin
      // Programmed coefficients and a stored chunk before the reset
      for (int t = 0; t < 2 * TRANSFORMS; t++) begin
        write_coefficient(8'(16 * (partition + 1) + t), random_word());
      end
      known.delete();
      for (int position = 0; position < 5; position++) begin
        known.push_back(random_word());
      end
      known_id = 24'(random_word());
      send_chunk(known, known_id, 0);
      send_chunk(known, known_id + 24'd1, 0);
      wait_results();

      // The last reset cycle carries a write, a read, a clear, then all three
      reset_with_traffic(RESET_CYCLES + (round == 0 ? 0 : random_below(8)), round);

      // Strapped values during the sweep, then an empty table
      read_page();
      wait_not_busy();
      send_chunk(known, known_id + 24'd2, 0);
      send_chunk(known, known_id + 24'd3, 0);
      wait_results();
    end

    if (reset_commands < 4 * RESET_CYCLES || reset_beats < 4 * RESET_CYCLES) begin
      fail("too few commands and beats were driven during resets");
    end
  endtask

  task automatic run_traffic();
    fill_pool(2);
    run_chunks(20, 10);
    for (int round = 0; round < 300; round++) begin
      int choice;
      choice = random_below(100);
      if (choice < 10) begin
        write_coefficient(8'(16 * (partition + 1) + random_below(16)), random_word());
      end else if (choice < 15) begin
        write_coefficient(8'(random_word()), random_word());
      end else if (choice < 25) begin
        read_coefficient(8'(16 * (partition + 1) + random_below(16)));
      end else if (choice < 30) begin
        read_coefficient(8'(random_word()));
      end else if (choice < 32) begin
        clear_table();
      end else begin
        run_chunks(1 + random_below(3), 15);
      end
    end
    read_page();
  endtask

endmodule
