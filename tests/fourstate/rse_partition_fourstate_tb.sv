// ============================================================================
// rse_partition_fourstate_tb.sv: partition X-propagation check after reset
// ============================================================================

`timescale 1ns/1ps

module rse_partition_fourstate_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real CLK_PERIOD = 0.952;

  // The partition's rst_n is the top's rst_n delayed by the reset pipeline,
  // so it stays low for at least the top's minimum of 16 cycles.
  localparam int RESET_CYCLES  = 16;
  localparam int SWEEP_CYCLES  = 256;
  localparam int CLEAR_CYCLES  = 258;
  localparam int MATCH_LATENCY = 8;
  localparam int WAIT_LIMIT    = 320;
  localparam int TAIL_CYCLES   = 32;
  localparam int TRANSFORMS    = 4;

  localparam logic [2:0]  INSTANCE      = 3'd2;
  localparam logic [23:0] FIRST_ID      = 24'h5A_0C17;
  localparam logic [23:0] SECOND_ID     = 24'h5A_0C18;
  localparam logic [31:0] FINGERPRINT_0 = 32'h1F3A_9C42;
  localparam logic [31:0] FINGERPRINT_1 = 32'hC06D_51E8;
  localparam logic [31:0] FINGERPRINT_2 = 32'h7B24_0AD5;
  localparam logic [7:0]  READ_ADDR     = 8'h35;
  localparam logic [31:0] READ_VALUE    = 32'h7833_54E7;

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

`ifndef NETLIST
  logic [TRANSFORMS*32-1:0] coefficient_a;
  logic [TRANSFORMS*32-1:0] coefficient_b;

  assign coefficient_a = dut.u_coefficients.coefficient_a;
  assign coefficient_b = dut.u_coefficients.coefficient_b;
`endif

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // Edge 1 is the first edge that samples rst_n high
  int release_edge;

  initial release_edge = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      release_edge <= release_edge + 1;
    end else begin
      release_edge <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Result reporting
  // --------------------------------------------------------------------------

  function automatic string position;
    if (release_edge == 0) return "during reset";
    return $sformatf("after edge %0d", release_edge);
  endfunction

  task automatic fail(input string reason);
    $display("FOURSTATE FAIL %s at %0.3f ns", reason, $realtime);
    $finish;
  endtask

  initial begin
    #3000;
    fail("time-out");
  end

  // --------------------------------------------------------------------------
  // X check on outputs
  // --------------------------------------------------------------------------

  // scan_out is left out, because in the func mode it carries the last flop
  // of a chain that the flow stitches, and the partition ports give it no
  // value outside the shift mode.
  logic checked;

  initial checked = 1'b0;

  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // match_ and cfg_rdata are 0 outside their return cycles, so they are
  // qualified in every cycle once the partition flops have been reset
  task automatic check_outputs;
    if (unknown(cfg_busy)) fail($sformatf("cfg_busy unknown %s", position()));
    if (unknown(match_valid)) fail($sformatf("match_valid unknown %s", position()));
    if (unknown(match_hit)) fail($sformatf("match_hit %b %s", match_hit, position()));
    if (unknown(match_id)) fail($sformatf("match_id %h %s", match_id, position()));
    if (unknown(cfg_rdata)) fail($sformatf("cfg_rdata %h %s", cfg_rdata, position()));
  endtask

  always @(clk) begin
    if (checked) check_outputs();
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic idle_beat_port;
    fp_valid    = 1'b0;
    fp_first    = 'x;
    fp_last     = 'x;
    fp_mask     = 'x;
    fp_value0   = 'x;
    fp_value1   = 'x;
    fp_chunk_id = 'x;
  endtask

  task automatic idle_config_port;
    cfg_valid = 1'b0;
    cfg_write = 'x;
    cfg_clear = 1'b0;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
  endtask

  // Fields that a beat does not carry are left unknown, which is stricter
  // than the top (fp_mask 11 in idle cycles, fp_chunk_id 0 off a last beat).
  // fp_mask[0] is 1 in every legal code, so it is left unknown as well.
  int last_edge;

  task automatic send_beat(input logic first, input logic last, input logic high,
                           input logic [31:0] value0, input logic [31:0] value1, input logic [23:0] chunk_id);
    fp_valid    = 1'b1;
    fp_first    = first;
    fp_last     = last;
    fp_mask     = {high, 1'bx};
    fp_value0   = value0;
    fp_value1   = high ? value1 : 'x;
    fp_chunk_id = last ? chunk_id : 'x;
    last_edge   = release_edge + 1;
    @(negedge clk);
    idle_beat_port();
  endtask

  // One chunk of three positions, then the match return of its lookup
  task automatic send_chunk(input logic [23:0] chunk_id, input logic [1:0] expected_hit,
                            input logic [47:0] expected_id);
    send_beat(1'b1, 1'b0, 1'b1, FINGERPRINT_0, FINGERPRINT_1, 'x);
`ifndef NETLIST
    for (int t = 0; t < TRANSFORMS; t++) begin
      int          n;
      logic [31:0] expected_a;
      logic [31:0] expected_b;

      n          = 4 * INSTANCE + t + 1;
      expected_a = (32'h9E37_79B9 * n) | 32'd1;
      expected_b = 32'h7F4A_7C15 * n;
      if (coefficient_a[32 * t +: 32] !== expected_a || coefficient_b[32 * t +: 32] !== expected_b) begin
        fail($sformatf("coefficients of transform %0d are %h %h, expected %h %h", t,
                       coefficient_a[32 * t +: 32], coefficient_b[32 * t +: 32], expected_a, expected_b));
      end
    end
`endif
    send_beat(1'b0, 1'b1, 1'b0, FINGERPRINT_2, 'x, chunk_id);

    begin : match
      for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
        if (match_valid === 1'b1) disable match;
        @(negedge clk);
      end
      fail("no match_valid");
    end
    if (release_edge != last_edge + MATCH_LATENCY) begin
      fail($sformatf("match_valid %s, expected after edge %0d", position(), last_edge + MATCH_LATENCY));
    end
    $display("FOURSTATE chunk %h match_hit %b match_id %h", chunk_id, match_hit, match_id);
    if ({match_hit, match_id} !== {expected_hit, expected_id}) begin
      fail($sformatf("ways 1:0 match_hit %b match_id %h, expected %b %h", match_hit, match_id, expected_hit, expected_id));
    end

    @(negedge clk);
    if (match_valid !== 1'b1 || match_hit !== 2'b00 || match_id !== 48'd0) begin
      fail($sformatf("ways 3:2 match_valid %b match_hit %b match_id %h, expected 1 00 0", match_valid, match_hit, match_id));
    end
    @(negedge clk);
    if (match_valid !== 1'b0 || match_hit !== 2'b00 || match_id !== 48'd0) begin
      fail($sformatf("match_ %b %b %h %s, expected 0", match_valid, match_hit, match_id, position()));
    end
  endtask

  initial begin
    // Strapped, because the coefficient reset values are selected by it
    instance_index = INSTANCE;

    // func mode
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 'x;

    // Every other input is unknown during reset. rst_n is low from time 0,
    // because a phase with rst_n high would let the if statements of the RTL
    // turn unknown state into 0 before the reset is seen.
    rst_n       = 1'b0;
    fp_valid    = 'x;
    fp_first    = 'x;
    fp_last     = 'x;
    fp_mask     = 'x;
    fp_value0   = 'x;
    fp_value1   = 'x;
    fp_chunk_id = 'x;
    cfg_valid   = 'x;
    cfg_write   = 'x;
    cfg_clear   = 'x;
    cfg_addr    = 'x;
    cfg_wdata   = 'x;

    // Reset of minimum length. Its first edge clears every partition flop,
    // so the outputs are checked from then on.
    @(posedge clk);
    @(negedge clk);
    checked = 1'b1;
    for (int cycle = 1; cycle < RESET_CYCLES; cycle++) begin
      if (cfg_busy !== 1'b1) fail($sformatf("cfg_busy %b %0d cycles into reset", cfg_busy, cycle));
      if (match_valid !== 1'b0) fail($sformatf("match_valid %b %0d cycles into reset", match_valid, cycle));
      @(negedge clk);
    end

    // fp_valid, cfg_valid and cfg_clear must be known from the first edge
    // that samples rst_n high, because they are pulses that the partition
    // takes without a qualifier (the first two also enable clock gates)
    rst_n = 1'b1;
    idle_beat_port();
    idle_config_port();

    // Post-reset sweep without traffic
    begin : sweep
      for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
        @(negedge clk);
        if (cfg_busy === 1'b0) disable sweep;
      end
      fail($sformatf("cfg_busy high %0d cycles after reset", WAIT_LIMIT));
    end
    $display("FOURSTATE cfg_busy low after edge %0d", release_edge);
    if (release_edge != SWEEP_CYCLES + 1) fail($sformatf("cfg_busy low %s, expected after edge %0d", position(), SWEEP_CYCLES + 1));

    // Two chunks with the same fingerprints, the second hitting way 0
    send_chunk(FIRST_ID, 2'b00, 48'd0);
    send_chunk(SECOND_ID, 2'b01, {24'd0, FIRST_ID});

    // One register read
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = READ_ADDR;
    @(negedge clk);
    idle_config_port();
    begin
      logic [31:0] read_value;

      for (int index = 0; index < 4; index++) begin
        @(negedge clk);
        read_value[8 * index +: 8] = cfg_rdata;
      end
      $display("FOURSTATE cfg_rdata %h", read_value);
      if (read_value !== READ_VALUE) fail($sformatf("cfg_rdata %h, expected %h", read_value, READ_VALUE));
    end
    @(negedge clk);
    if (cfg_rdata !== 8'd0) fail($sformatf("cfg_rdata %h %s, expected 0", cfg_rdata, position()));

    // One table clear
    begin
      int clear_edge;

      cfg_clear  = 1'b1;
      clear_edge = release_edge + 1;
      @(negedge clk);
      cfg_clear = 1'b0;
      @(negedge clk);
      if (cfg_busy !== 1'b1) fail($sformatf("cfg_busy %b %s, expected 1", cfg_busy, position()));
      begin : clear
        for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
          @(negedge clk);
          if (cfg_busy === 1'b0) disable clear;
        end
        fail("cfg_busy stuck high after clear");
      end
      if (release_edge != clear_edge + CLEAR_CYCLES) begin
        fail($sformatf("cfg_busy low %s, expected after edge %0d", position(), clear_edge + CLEAR_CYCLES));
      end
    end

    repeat (TAIL_CYCLES) @(negedge clk);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
