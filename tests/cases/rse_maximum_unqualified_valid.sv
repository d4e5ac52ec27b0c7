// ============================================================================
// rse_maximum_unqualified_valid.sv: maxima whose valid ignores the reset copy
// ============================================================================

module rse_maximum
  import rse_pkg::*;
#(
  parameter int TRANSFORMS = TRANSFORMS_DEFAULT
) (
  input  logic                                 clk,
  input  logic                                 rst_copy_n,
  input  logic                                 scan_en,
  input  logic                                 beat_valid,
  input  logic                                 beat_first,
  input  logic                                 beat_last,
  input  logic [TRANSFORMS-1:0][1:0]           product_valid,
  input  logic [TRANSFORMS-1:0][1:0][31:0]     product,
  output logic [TRANSFORMS-1:0][31:0]          maximum,
  output logic                                 chunk_done
);

  // ==========================================================================
  // Edge 8: larger of the two positions
  // ==========================================================================

  logic [TRANSFORMS-1:0][31:0] beat_maximum;

  for (genvar t = 0; t < TRANSFORMS; t++) begin : g_beat
    logic beat_clk;
    logic take_high;

    rse_clock_gate u_gate_beat (
      .clk         (clk),
      .enable      (product_valid[t][0]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    assign take_high = product_valid[t][1] && (product[t][1] > product[t][0]);

    always_ff @(posedge beat_clk) begin
      beat_maximum[t] <= take_high ? product[t][1] : product[t][0];
    end
  end

  // Beat flags, valid qualified by the registered copy of rst_n
  logic flag_clk;
  logic maximum_valid_flop;
  logic maximum_valid;
  logic maximum_first;
  logic maximum_last;

  always_ff @(posedge clk) begin
    maximum_valid_flop <= beat_valid;
  end

  assign maximum_valid = maximum_valid_flop;

  rse_clock_gate u_gate_flag (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    maximum_first <= beat_first;
    maximum_last  <= beat_last;
  end

  // ==========================================================================
  // Edge 9: running maximum
  // ==========================================================================

  // The running value holds while no beat arrives, so a chunk may stall for
  // any number of cycles. A first beat restarts it, so it needs no reset.
  logic running_clk;

  rse_clock_gate u_gate_running (
    .clk         (clk),
    .enable      (maximum_valid),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  for (genvar t = 0; t < TRANSFORMS; t++) begin : g_running
    logic take_beat;

    assign take_beat = maximum_first || (beat_maximum[t] > maximum[t]);

    always_ff @(posedge running_clk) begin
      maximum[t] <= take_beat ? beat_maximum[t] : maximum[t];
    end
  end

  // The maxima are final while this pulse is high
  logic chunk_done_flop;

  always_ff @(posedge clk) begin
    chunk_done_flop <= maximum_valid & maximum_last;
  end

  assign chunk_done = chunk_done_flop & rst_copy_n;

endmodule
