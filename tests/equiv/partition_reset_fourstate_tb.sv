// ============================================================================
// partition_reset_fourstate_tb.sv: four-state co-simulation, released and new partition
// ============================================================================

`timescale 1ns/1ps

module partition_reset_fourstate_tb;

  logic        clk = 1'b0;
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

  logic [63:0] released_outputs;
  logic [63:0] new_outputs;

  released_rse_partition u_released (
    .clk (clk), .rst_n (rst_n), .instance_index (instance_index),
    .fp_valid (fp_valid), .fp_first (fp_first), .fp_last (fp_last), .fp_mask (fp_mask),
    .fp_value0 (fp_value0), .fp_value1 (fp_value1), .fp_chunk_id (fp_chunk_id),
    .cfg_valid (cfg_valid), .cfg_write (cfg_write), .cfg_clear (cfg_clear),
    .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
    .cfg_rdata (released_outputs[7:0]), .cfg_busy (released_outputs[8]),
    .match_valid (released_outputs[9]), .match_hit (released_outputs[11:10]),
    .match_id (released_outputs[59:12]),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (4'd0), .scan_out (released_outputs[63:60])
  );

  rse_partition u_new (
    .clk (clk), .rst_n (rst_n), .instance_index (instance_index),
    .fp_valid (fp_valid), .fp_first (fp_first), .fp_last (fp_last), .fp_mask (fp_mask),
    .fp_value0 (fp_value0), .fp_value1 (fp_value1), .fp_chunk_id (fp_chunk_id),
    .cfg_valid (cfg_valid), .cfg_write (cfg_write), .cfg_clear (cfg_clear),
    .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
    .cfg_rdata (new_outputs[7:0]), .cfg_busy (new_outputs[8]),
    .match_valid (new_outputs[9]), .match_hit (new_outputs[11:10]),
    .match_id (new_outputs[59:12]),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (4'd0), .scan_out (new_outputs[63:60])
  );

  // Stimulus state
  typedef bit bool_t;

  int unsigned cycles;
  int unsigned seed;
  int unsigned cycle;
  int unsigned mismatches;
  int unsigned reset_errors;
  int unsigned x_after_reset;
  int unsigned resets;
  int unsigned beats;
  int unsigned reads;
  int unsigned match_count;
  int          reset_left;
  int          since_end;
  int          since_clear;
  bool_t       reset_seen;
  bool_t       sampled_low;
  bool_t       in_chunk;
  bool_t       need_first;

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic drive_idle();
    fp_valid    = 1'b0;
    fp_first    = 1'bx;
    fp_last     = 1'bx;
    fp_mask     = 2'bxx;
    fp_value0   = 'x;
    fp_value1   = 'x;
    fp_chunk_id = 'x;
    cfg_valid   = 1'b0;
    cfg_write   = 1'bx;
    cfg_clear   = 1'b0;
    cfg_addr    = 'x;
    cfg_wdata   = 'x;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    begin int unsigned state; state = seed; void'($urandom(state)); end
    instance_index = $urandom % 6;
    mismatches = 0; reset_errors = 0; x_after_reset = 0;
    resets = 0; beats = 0; reads = 0; match_count = 0;
    reset_seen = 0; in_chunk = 0; need_first = 1;
    since_end = 100; since_clear = 1000;

    // Power-up: rst_n undefined for two edges, as behind the top's pipeline
    drive_idle();
    rst_n = 1'bx;
    reset_left = 1 + $urandom % 20;
    repeat (2) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (cycle = 0; cycle < cycles; cycle++) begin
      // Reset: single edges, short and long
      if (reset_left == 0 && ($urandom % 200) == 0) begin
        case ($urandom % 4)
          0: reset_left = 1;
          1: reset_left = 2 + $urandom % 3;
          2: reset_left = 16;
          default: reset_left = 1 + $urandom % 40;
        endcase
      end
      sampled_low = reset_left > 0;
      if (sampled_low) reset_left--;
      rst_n = !sampled_low;
      if (sampled_low) begin
        resets++;
        in_chunk   = 0;
        need_first = 1;
      end

      drive_idle();

      // Beats only while neither partition is busy, as the top issues them
      if (!sampled_low && released_outputs[8] === 1'b0 && chance(60)) begin
        fp_valid  = 1'b1;
        fp_first  = need_first || !in_chunk;
        fp_last   = (since_end >= 3) && chance(25);
        fp_mask   = {1'b1, 1'bx};
        fp_value0 = $urandom % 64 * 32'h0101_0101;
        fp_value1 = $urandom;
        if (fp_last) begin
          fp_mask     = chance(70) ? 2'b11 : 2'b01;
          fp_chunk_id = $urandom;
          if (fp_mask == 2'b01) fp_value1 = 'x;
        end
        in_chunk   = !fp_last;
        need_first = 0;
        beats++;
      end else if (sampled_low && chance(30)) begin
        // Beats and first beats in reset, fields other than fp_first unread
        fp_valid = 1'b1;
        fp_first = chance(50);
      end
      since_end = (fp_valid === 1'b1 && fp_last === 1'b1 && !sampled_low) ? 0 : since_end + 1;

      // Commands: reads and writes of the own page, clears apart from chunk ends
      if (chance(8)) begin
        cfg_valid = 1'b1;
        cfg_write = chance(50);
        cfg_addr  = chance(85) ? 8'(16 * (instance_index + 1) + $urandom % 16) : 8'($urandom);
        if (cfg_write) cfg_wdata = $urandom;
        reads += !cfg_write;
      end
      if ((sampled_low && chance(10)) || (since_end > 12 && since_clear > 300 && ($urandom % 500) == 0)) begin
        cfg_clear   = 1'b1;
        since_clear = 0;
      end else begin
        since_clear++;
      end

      #5 clk = 1'b1;
      #1;
      if (sampled_low) reset_seen = 1;

      // Exact four-state compare after the first edge that samples rst_n low
      if (reset_seen && released_outputs !== new_outputs) begin
        mismatches++;
        if (mismatches <= 10)
          $display("XSIM MISMATCH cycle %0d rst_n %b released %h new %h", cycle, rst_n, released_outputs, new_outputs);
      end
      if (sampled_low && (new_outputs[59:0] !== {48'd0, 2'd0, 1'b0, 1'b1, 8'd0})) begin
        reset_errors++;
        if (reset_errors <= 10)
          $display("XSIM RESET cycle %0d new %h", cycle, new_outputs);
      end
      if (reset_seen && $isunknown(new_outputs)) begin
        x_after_reset++;
        if (x_after_reset <= 10)
          $display("XSIM X cycle %0d released %h new %h", cycle, released_outputs, new_outputs);
      end
      match_count += new_outputs[9] === 1'b1;

      #4 clk = 1'b0;
    end

    $display("XSIM %0d cycles seed %0d index %0d: %0d reset edges, %0d beats, %0d reads, %0d match cycles",
             cycles, seed, instance_index, resets, beats, reads, match_count);
    $display("XSIM %0d mismatches, %0d reset errors, %0d cycles with X at the new outputs",
             mismatches, reset_errors, x_after_reset);
    if (mismatches == 0 && reset_errors == 0 && x_after_reset == 0 && match_count > 0 && reads > 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  end

endmodule
