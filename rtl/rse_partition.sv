// ============================================================================
// rse_partition.sv: hardened sketch partition
// ============================================================================

module rse_partition
  import rse_pkg::*;
#(
  parameter int TRANSFORMS = TRANSFORMS_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  instance_index,
  input  logic        fp_valid,
  input  logic        fp_first,
  input  logic        fp_last,
  input  logic [1:0]  fp_mask,
  input  logic [31:0] fp_value0,
  input  logic [31:0] fp_value1,
  input  logic [23:0] fp_chunk_id,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_clear,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [7:0]  cfg_rdata,
  output logic        cfg_busy,
  output logic        match_valid,
  output logic [1:0]  match_hit,
  output logic [47:0] match_id,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // Inputs that only the flow connects
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_in, fp_mask[0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Reset copies
  // ==========================================================================

  // rst_n itself drives only the flops and selects that must react at the
  // edge that samples it: command and beat acceptance, the sweep, the table
  // enables and the outputs. Every other reset term is taken from a
  // registered copy, one for each region, so that rst_n has few loads and
  // the bulk of the fan-out starts from a flop. Synthesis would merge the
  // equal registers, and marking the wires alone does not stop it, so the
  // processes are marked as well.
  (* keep *) logic datapath_copy_n;
  (* keep *) logic coefficients_copy_n;
  (* keep *) logic table_copy_n;

  (* keep *) always_ff @(posedge clk) datapath_copy_n <= rst_n;
  (* keep *) always_ff @(posedge clk) coefficients_copy_n <= rst_n;
  (* keep *) always_ff @(posedge clk) table_copy_n <= rst_n;

  // ==========================================================================
  // Edge 4: input register
  // ==========================================================================

  logic        beat_clk;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic        beat_high;
  logic [31:0] beat_value0;
  logic [31:0] beat_value1;
  logic [23:0] beat_chunk_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fp_valid;
    end
  end

  rse_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (fp_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first    <= fp_first;
    beat_last     <= fp_last;
    beat_high     <= fp_mask[1];
    beat_value0   <= fp_value0;
    beat_value1   <= fp_value1;
    beat_chunk_id <= fp_chunk_id;
  end

  // Configuration
  logic        request_clk;
  logic        request_valid;
  logic        request_write;
  logic        request_clear;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_clear <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
      request_clear <= cfg_clear;
    end
  end

  rse_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= cfg_write;
    request_address <= cfg_addr;
    request_data    <= cfg_wdata;
  end

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  // The active copy loads on the same edge as the input register, so its
  // gate enable is the only logic that sits directly behind input ports
  logic                        load_active;
  logic [TRANSFORMS-1:0][31:0] coefficient_a;
  logic [TRANSFORMS-1:0][31:0] coefficient_b;

  assign load_active = fp_valid & fp_first;

  rse_coefficients #(
    .TRANSFORMS (TRANSFORMS)
  ) u_coefficients (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_copy_n      (coefficients_copy_n),
    .scan_en         (scan_en),
    .instance_index  (instance_index),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .load_active     (load_active),
    .coefficient_a   (coefficient_a),
    .coefficient_b   (coefficient_b),
    .read_data       (cfg_rdata)
  );

  // ==========================================================================
  // Edges 5 to 7: multiply-add
  // ==========================================================================

  logic [TRANSFORMS-1:0][1:0]       product_valid;
  logic [TRANSFORMS-1:0][1:0][31:0] product;

  for (genvar t = 0; t < TRANSFORMS; t++) begin : g_transform
    rse_multiply_add u_position_0 (
      .clk           (clk),
      .rst_copy_n    (datapath_copy_n),
      .scan_en       (scan_en),
      .valid_in      (beat_valid),
      .coefficient_a (coefficient_a[t]),
      .coefficient_b (coefficient_b[t]),
      .fingerprint   (beat_value0),
      .valid_out     (product_valid[t][0]),
      .result        (product[t][0])
    );

    rse_multiply_add u_position_1 (
      .clk           (clk),
      .rst_copy_n    (datapath_copy_n),
      .scan_en       (scan_en),
      .valid_in      (beat_valid & beat_high),
      .coefficient_a (coefficient_a[t]),
      .coefficient_b (coefficient_b[t]),
      .fingerprint   (beat_value1),
      .valid_out     (product_valid[t][1]),
      .result        (product[t][1])
    );
  end

  // Beat flags alongside the multipliers, valid qualified by the copy
  logic [2:0] multiply_valid_flop;
  logic [2:0] multiply_valid;
  logic [2:0] multiply_first;
  logic [2:0] multiply_last;

  always_ff @(posedge clk) begin
    multiply_valid_flop <= {multiply_valid[1:0], beat_valid};
  end

  assign multiply_valid = multiply_valid_flop & {3{datapath_copy_n}};

  logic [2:0] flag_enable;
  logic [2:0] flag_first;
  logic [2:0] flag_last;

  assign flag_enable = {multiply_valid[1:0], beat_valid};
  assign flag_first  = {multiply_first[1:0], beat_first};
  assign flag_last   = {multiply_last[1:0], beat_last};

  for (genvar stage = 0; stage < 3; stage++) begin : g_flag
    logic flag_clk;
    logic first;
    logic last;

    rse_clock_gate u_gate_flag (
      .clk         (clk),
      .enable      (flag_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      first <= flag_first[stage];
      last  <= flag_last[stage];
    end

    assign multiply_first[stage] = first;
    assign multiply_last[stage]  = last;
  end

  // Chunk ID, held from edge 5 and again from edge 8 so that chunk ends
  // three cycles apart never overwrite it before the table takes it
  logic        early_id_clk;
  logic        late_id_clk;
  logic [23:0] early_chunk_id;
  logic [23:0] late_chunk_id;

  rse_clock_gate u_gate_early_id (
    .clk         (clk),
    .enable      (beat_valid & beat_last),
    .test_enable (scan_en),
    .gated_clk   (early_id_clk)
  );

  always_ff @(posedge early_id_clk) begin
    early_chunk_id <= beat_chunk_id;
  end

  rse_clock_gate u_gate_late_id (
    .clk         (clk),
    .enable      (multiply_valid[2] & multiply_last[2]),
    .test_enable (scan_en),
    .gated_clk   (late_id_clk)
  );

  always_ff @(posedge late_id_clk) begin
    late_chunk_id <= early_chunk_id;
  end

  // ==========================================================================
  // Edges 8 and 9: maxima
  // ==========================================================================

  logic [TRANSFORMS-1:0][31:0] maximum;
  logic                        chunk_done;

  rse_maximum #(
    .TRANSFORMS (TRANSFORMS)
  ) u_maximum (
    .clk           (clk),
    .rst_copy_n    (datapath_copy_n),
    .scan_en       (scan_en),
    .beat_valid    (multiply_valid[2]),
    .beat_first    (multiply_first[2]),
    .beat_last     (multiply_last[2]),
    .product_valid (product_valid),
    .product       (product),
    .maximum       (maximum),
    .chunk_done    (chunk_done)
  );

  // ==========================================================================
  // Edges 10 to 13: table
  // ==========================================================================

  rse_table #(
    .TRANSFORMS (TRANSFORMS)
  ) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_copy_n  (table_copy_n),
    .scan_en     (scan_en),
    .lookup      (chunk_done),
    .maximum     (maximum),
    .chunk_id    (late_chunk_id),
    .clear       (request_clear),
    .busy        (cfg_busy),
    .match_valid (match_valid),
    .match_hit   (match_hit),
    .match_id    (match_id)
  );

endmodule
