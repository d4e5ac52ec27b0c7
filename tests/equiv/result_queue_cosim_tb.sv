// ============================================================================
// result_queue_cosim_tb.sv: random co-simulation, released against current
// ============================================================================

`timescale 1ns/1ps

module result_queue_cosim_tb;

  import rse_pkg::*;

  logic                      clk = 1'b0;
  logic                      reset_n = 1'b0;
  logic                      port_reset_n = 1'b0;
  logic                      result_valid = 1'b0;
  logic [2:0]                result_votes = '0;
  logic [CHUNK_ID_WIDTH-1:0] result_base_id = '0;
  logic [CHUNK_ID_WIDTH-1:0] result_chunk_id = '0;
  logic                      out_ready = 1'b0;

  logic                      released_out_valid;
  logic [CHUNK_ID_WIDTH-1:0] released_out_chunk_id;
  logic [CHUNK_ID_WIDTH-1:0] released_out_base_id;
  logic [2:0]                released_out_votes;
  logic                      released_credit_return;
  logic                      current_out_valid;
  logic [CHUNK_ID_WIDTH-1:0] current_out_chunk_id;
  logic [CHUNK_ID_WIDTH-1:0] current_out_base_id;
  logic [2:0]                current_out_votes;
  logic                      current_credit_return;

  always #0.5 clk = !clk;

  rse_result_queue_released u_released (
    .clk             (clk),
    .reset_n         (reset_n),
    .port_reset_n    (port_reset_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result_votes    (result_votes),
    .result_base_id  (result_base_id),
    .result_chunk_id (result_chunk_id),
    .out_valid       (released_out_valid),
    .out_ready       (out_ready),
    .out_chunk_id    (released_out_chunk_id),
    .out_base_id     (released_out_base_id),
    .out_votes       (released_out_votes),
    .credit_return   (released_credit_return)
  );

  rse_result_queue u_current (
    .clk             (clk),
    .reset_n         (reset_n),
    .port_reset_n    (port_reset_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result_votes    (result_votes),
    .result_base_id  (result_base_id),
    .result_chunk_id (result_chunk_id),
    .out_valid       (current_out_valid),
    .out_ready       (out_ready),
    .out_chunk_id    (current_out_chunk_id),
    .out_base_id     (current_out_base_id),
    .out_votes       (current_out_votes),
    .credit_return   (current_credit_return)
  );

  // Stimulus settings
  // Every phase draws new rates for writes, out_ready and resets, so that
  // full, empty and alternating queues all occur.
  longint unsigned cycles = 64'd4_000_000;
  int unsigned     seed   = 1;
  int unsigned     write_percent;
  int unsigned     ready_percent;
  int unsigned     reset_per_mille;
  int unsigned     reset_cycles;
  int unsigned     port_reset_cycles;
  logic [3:0]      occupancy;

  // Event counts
  longint unsigned writes;
  longint unsigned pops;
  longint unsigned full_cycles;
  longint unsigned bypass_pops;
  longint unsigned empty_writes;
  longint unsigned busy_resets;
  longint unsigned mismatches;

  function automatic logic [CHUNK_ID_WIDTH-1:0] random_id();
    return CHUNK_ID_WIDTH'({$urandom, $urandom});
  endfunction

  task automatic new_phase();
    int unsigned draw;
    draw = $urandom_range(0, 5);
    case (draw)
      0:       write_percent = 100;
      1:       write_percent = 0;
      default: write_percent = $urandom_range(5, 95);
    endcase
    draw = $urandom_range(0, 5);
    case (draw)
      0:       ready_percent = 100;
      1:       ready_percent = 0;
      default: ready_percent = $urandom_range(5, 95);
    endcase
    reset_per_mille = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 20) : 0;
  endtask

  task automatic compare(input longint unsigned cycle);
    logic data_differs;
    data_differs = {current_out_votes, current_out_base_id, current_out_chunk_id}
                   !== {released_out_votes, released_out_base_id, released_out_chunk_id};
    if (current_out_valid !== released_out_valid
        || current_credit_return !== released_credit_return
        || (released_out_valid === 1'b1 && data_differs)) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("COSIM MISMATCH cycle %0d out_valid %b/%b credit_return %b/%b result %h %h %h / %h %h %h",
                 cycle, released_out_valid, current_out_valid,
                 released_credit_return, current_credit_return,
                 released_out_votes, released_out_base_id, released_out_chunk_id,
                 current_out_votes, current_out_base_id, current_out_chunk_id);
      end
    end
  endtask

  initial begin
    logic edge_reset_n;
    logic edge_write;
    logic edge_pop;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    writes       = 0;
    pops         = 0;
    full_cycles  = 0;
    bypass_pops  = 0;
    empty_writes = 0;
    busy_resets  = 0;
    mismatches   = 0;
    occupancy    = 4'd0;
    edge_reset_n = 1'b0;
    edge_write   = 1'b0;
    edge_pop     = 1'b0;
    reset_cycles      = 3;
    port_reset_cycles = 2;
    new_phase();

    for (longint unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Outputs of the last edge, with this cycle's inputs still held
      compare(cycle);

      // Occupancy as the issue stage counts it
      if (!edge_reset_n) begin
        occupancy = 4'd0;
      end else begin
        if (edge_write && edge_pop && occupancy == 4'd1) bypass_pops++;
        if (edge_write && occupancy == 4'd0) empty_writes++;
        if (edge_write) writes++;
        if (edge_pop) pops++;
        occupancy = occupancy + {3'd0, edge_write} - {3'd0, edge_pop};
      end
      if (occupancy == 4'd8) full_cycles++;

      if (cycle % 4096 == 0) new_phase();

      // Resets
      // The port reset falls first and rises last, as the synchronizer
      // output does ahead of the local copy, but either may also move alone.
      if (reset_cycles == 0 && port_reset_cycles == 0 && $urandom_range(0, 999) < reset_per_mille) begin
        if (occupancy != 4'd0) busy_resets++;
        case ($urandom_range(0, 3))
          0:       port_reset_cycles = $urandom_range(1, 4);
          1:       reset_cycles = $urandom_range(1, 4);
          default: begin
            reset_cycles      = $urandom_range(1, 6);
            port_reset_cycles = reset_cycles + $urandom_range(0, 2);
          end
        endcase
      end
      reset_n      = (reset_cycles == 0);
      port_reset_n = (port_reset_cycles == 0);
      if (reset_cycles != 0) reset_cycles--;
      if (port_reset_cycles != 0) port_reset_cycles--;

      // Writes, none while eight results wait
      result_valid    = ($urandom_range(0, 99) < write_percent)
                        && (occupancy != 4'd8 || !reset_n);
      result_votes    = 3'($urandom);
      result_base_id  = random_id();
      result_chunk_id = random_id();

      out_ready = ($urandom_range(0, 99) < ready_percent) ? 1'b1 : 1'($urandom);
      if (ready_percent == 0) out_ready = 1'b0;

      // Same inputs, compared again before the edge
      #0.25;
      compare(cycle);
      edge_reset_n = reset_n;
      edge_write   = result_valid;
      edge_pop     = released_out_valid & out_ready;
    end

    $display("COSIM cycles %0d writes %0d pops %0d full_cycles %0d bypass_pops %0d empty_writes %0d busy_resets %0d",
             cycles, writes, pops, full_cycles, bypass_pops, empty_writes, busy_resets);
    if (mismatches != 0) begin
      $display("COSIM FAIL %0d mismatches", mismatches);
    end else if (writes == 0 || pops == 0 || full_cycles == 0 || bypass_pops == 0
                 || empty_writes == 0 || busy_resets == 0) begin
      $display("COSIM FAIL an event class did not occur");
    end else begin
      $display("COSIM PASS");
    end
    $finish;
  end

endmodule
