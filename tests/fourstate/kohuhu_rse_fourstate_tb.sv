// ============================================================================
// kohuhu_rse_fourstate_tb.sv: X-propagation check after reset
// ============================================================================

`timescale 1ns/1ps

module kohuhu_rse_fourstate_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real CLK_PERIOD     = 0.952;
  localparam real REG_CLK_PERIOD = 5.0;

  localparam int RESET_CYCLES_CORE     = 16;
  localparam int RESET_CYCLES_REGISTER = 4;
  localparam int SWEEP_LIMIT           = 320;
  localparam int RESULT_LIMIT          = 64;
  localparam int ACK_LIMIT             = 40;
  localparam int TAIL_CYCLES           = 32;

  localparam logic [23:0] CHUNK_ID   = 24'hA5_0C17;
  localparam logic [7:0]  READ_ADDR  = 8'h66;
  localparam logic [31:0] READ_VALUE = 32'hD533_6959;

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
  // Partition outputs
  // --------------------------------------------------------------------------

  `define PARTITIONS_OF(port) {dut.u_partition_5.port, dut.u_partition_4.port, \
                               dut.u_partition_3.port, dut.u_partition_2.port, \
                               dut.u_partition_1.port, dut.u_partition_0.port}

  logic [5:0]   match_valid;
  logic [11:0]  match_hit;
  logic [287:0] match_id;
  logic [5:0]   cfg_busy;

  assign match_valid = `PARTITIONS_OF(match_valid);
  assign match_hit   = `PARTITIONS_OF(match_hit);
  assign match_id    = `PARTITIONS_OF(match_id);
  assign cfg_busy    = `PARTITIONS_OF(cfg_busy);

`ifndef NETLIST
  logic [767:0] coefficient_a;
  logic [767:0] coefficient_b;

  assign coefficient_a = `PARTITIONS_OF(u_coefficients.coefficient_a);
  assign coefficient_b = `PARTITIONS_OF(u_coefficients.coefficient_b);
`endif

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Result reporting
  // --------------------------------------------------------------------------

  task automatic fail(input string reason);
    $display("FOURSTATE FAIL %s at %0.3f ns", reason, $realtime);
    $finish;
  endtask

  initial begin
    #5000;
    fail("time-out");
  end

  // --------------------------------------------------------------------------
  // X check on control outputs
  // --------------------------------------------------------------------------

  logic core_checked;
  logic register_checked;

  initial begin
    core_checked     = 1'b0;
    register_checked = 1'b0;
  end

  // Icarus returns wrong $isunknown results on variable part-selects, so
  // an XOR reduction is used instead.
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check_core;
    if (unknown(in_ready)) fail("in_ready unknown");
    if (unknown(out_valid)) fail("out_valid unknown");
    if (out_valid === 1'b1 && unknown({out_chunk_id, out_base_id, out_votes})) begin
      fail($sformatf("out_ result unknown (%h %h %h)", out_chunk_id, out_base_id, out_votes));
    end
    for (int partition = 0; partition < 6; partition++) begin
      if (unknown(match_valid[partition])) fail($sformatf("u_partition_%0d match_valid unknown", partition));
      if (unknown(match_hit[2 * partition +: 2])) fail($sformatf("u_partition_%0d match_hit unknown", partition));
      if (unknown(match_id[48 * partition +: 48])) fail($sformatf("u_partition_%0d match_id unknown", partition));
      if (unknown(cfg_busy[partition])) fail($sformatf("u_partition_%0d cfg_busy unknown", partition));
    end
  endtask

  always @(clk or reg_clk) begin
    if (core_checked) check_core();
    if (register_checked && unknown(reg_ack)) fail("reg_ack unknown");
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic idle_chunk_port;
    in_valid = 1'b0;
    in_data  = 'x;
    in_mask  = 'x;
    in_last  = 'x;
    in_id    = 'x;
  endtask

  task automatic idle_register_port;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
  endtask

  // Fields that a beat does not carry are left unknown as well
  task automatic send_beat(input logic [15:0] data, input logic [1:0] mask, input logic last, input logic [23:0] id);
    in_valid = 1'b1;
    in_data  = data;
    in_mask  = mask;
    in_last  = last;
    in_id    = id;
    do @(posedge clk); while (in_ready !== 1'b1);
    @(negedge clk);
    idle_chunk_port();
  endtask

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    out_ready = 1'b1;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    idle_chunk_port();
    idle_register_port();

    // Resets of minimum length
    fork
      begin
        repeat (RESET_CYCLES_CORE) @(posedge clk);
        @(negedge clk);
        rst_n        = 1'b1;
        core_checked = 1'b1;
      end
      begin
        fork
          repeat (RESET_CYCLES_REGISTER) @(posedge reg_clk);
          repeat (RESET_CYCLES_CORE) @(posedge clk);
        join
        @(negedge reg_clk);
        reg_rst_n        = 1'b1;
        register_checked = 1'b1;
      end
    join

    // Post-reset sweep without traffic
    begin : sweep
      for (int cycle = 0; cycle < SWEEP_LIMIT; cycle++) begin
        @(negedge clk);
        if (in_ready === 1'b1) begin
          $display("FOURSTATE in_ready high %0d cycles after reset release", cycle + 1);
          disable sweep;
        end
      end
      fail($sformatf("in_ready low %0d cycles after reset", SWEEP_LIMIT));
    end
    if (cfg_busy !== 6'd0) fail($sformatf("cfg_busy %b with in_ready high", cfg_busy));

    // One chunk of three bytes
    send_beat(16'h5352, 2'bxx, 1'b0, 'x);
    send_beat({8'hxx, 8'h45}, 2'b01, 1'b1, CHUNK_ID);

    begin : result
      for (int cycle = 0; cycle < RESULT_LIMIT; cycle++) begin
        @(negedge clk);
        if (out_valid === 1'b1) disable result;
      end
      fail("no result");
    end
    $display("FOURSTATE out_chunk_id %h out_base_id %h out_votes %0d", out_chunk_id, out_base_id, out_votes);
    if ({out_chunk_id, out_base_id, out_votes} !== {CHUNK_ID, 24'd0, 3'd0}) begin
      fail($sformatf("result %h %h %h, expected %h 000000 0", out_chunk_id, out_base_id, out_votes, CHUNK_ID));
    end

`ifndef NETLIST
    // Coefficients that hashed the chunk
    for (int slot = 0; slot < 24; slot++) begin
      if (coefficient_a[32 * slot +: 32] !== ((32'h9E37_79B9 * (slot + 1)) | 32'd1) ||
          coefficient_b[32 * slot +: 32] !== 32'h7F4A_7C15 * (slot + 1)) begin
        fail($sformatf("u_partition_%0d coefficients of transform %0d are %h %h", slot / 4, slot % 4,
                       coefficient_a[32 * slot +: 32], coefficient_b[32 * slot +: 32]));
      end
    end
`endif

    // One register read
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = READ_ADDR;
    begin : acknowledge
      for (int cycle = 0; cycle < ACK_LIMIT; cycle++) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) disable acknowledge;
      end
      fail("no reg_ack");
    end
    $display("FOURSTATE reg_rdata %h", reg_rdata);
    if (reg_rdata !== READ_VALUE) fail($sformatf("reg_rdata %h, expected %h", reg_rdata, READ_VALUE));
    idle_register_port();
    begin : release_ack
      for (int cycle = 0; cycle < ACK_LIMIT; cycle++) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b0) disable release_ack;
      end
      fail("reg_ack stuck high");
    end

    repeat (TAIL_CYCLES) @(negedge clk);
    $display("FOURSTATE PASS");
    $finish;
  end

  `undef PARTITIONS_OF

endmodule
