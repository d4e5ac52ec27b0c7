// ============================================================================
// rse_fingerprint.sv: 48-byte Rabin window and fingerprint broadcast
// ============================================================================

module rse_fingerprint
  import rse_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_single,
  input  logic [15:0] issue_data,
  input  logic [23:0] issue_id,
  output logic        fp_valid,
  output logic        fp_first,
  output logic        fp_last,
  output logic [1:0]  fp_mask,
  output logic [31:0] fp_value0,
  output logic [31:0] fp_value1,
  output logic [23:0] fp_chunk_id
);

  localparam int WINDOW_BEATS = WINDOW_BYTES / 2;

  // --------------------------------------------------------------------------
  // Reduction constants
  // --------------------------------------------------------------------------

  function automatic logic [31:0] x_power(input int exponent);
    logic [31:0] remainder;
    remainder = 32'd1;
    for (int step = 0; step < exponent; step++) begin
      remainder = remainder[31] ? ((remainder << 1) ^ RABIN_POLYNOMIAL) : (remainder << 1);
    end
    return remainder;
  endfunction

  function automatic logic [1023:0] power_columns(input int first_exponent);
    logic [1023:0] columns;
    for (int column = 0; column < 32; column++) begin
      columns[32*column +: 32] = x_power(first_exponent + column);
    end
    return columns;
  endfunction

  // Column j of each table is x^(n+j) mod P. The byte leaving the window is
  // weighted by x^384, so its eight bits select columns of x^384 mod P onward
  // and the window term needs no reduction step of its own.
  localparam logic [1023:0] TIMES_X8   = power_columns(8);
  localparam logic [1023:0] TIMES_X16  = power_columns(16);
  localparam logic [1023:0] TIMES_X384 = power_columns(384);
  localparam logic [1023:0] TIMES_X392 = power_columns(392);

  // --------------------------------------------------------------------------
  // Spine beat register (edge 2)
  // --------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic        beat_single;
  logic [15:0] beat_data;
  logic [23:0] beat_id;
  logic        beat_clk;

  rse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_first  <= issue_first;
    beat_last   <= issue_last;
    beat_single <= issue_single;
    beat_data   <= issue_data;
    beat_id     <= issue_id;
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic [WINDOW_BEATS-1:0][15:0] window;
  logic [4:0]                    window_count;
  logic                          window_full;
  logic [15:0]                   outgoing;
  logic                          window_clk;

  // The window is cleared logically at a first beat: window_count restarts
  // and the oldest entry reads as zero until 24 beats of the chunk are in.
  assign window_full = !beat_first & (window_count == 5'(WINDOW_BEATS));
  assign outgoing    = window_full ? window[WINDOW_BEATS-1] : 16'd0;

  rse_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {window[WINDOW_BEATS-2:0], beat_data};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_count <= 5'd0;
    end else if (beat_valid) begin
      if (beat_first) begin
        window_count <= 5'd1;
      end else if (window_count != 5'(WINDOW_BEATS)) begin
        window_count <= window_count + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Two-position update
  // --------------------------------------------------------------------------

  logic [31:0] previous;
  logic [31:0] position0;
  logic [31:0] position1;

  assign previous = beat_first ? 32'd0 : fp_value1;

  // fp0 = fp*x^8  + d0       + out0*x^384
  // fp1 = fp*x^16 + d0*x^8 + d1 + out0*x^392 + out1*x^384
  always_comb begin
    position0 = {24'd0, beat_data[7:0]};
    position1 = {16'd0, beat_data[7:0], beat_data[15:8]};
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      position0 = position0 ^ ({32{previous[bit_index]}} & TIMES_X8[32*bit_index +: 32]);
      position1 = position1 ^ ({32{previous[bit_index]}} & TIMES_X16[32*bit_index +: 32]);
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      position0 = position0 ^ ({32{outgoing[bit_index]}} & TIMES_X384[32*bit_index +: 32]);
      position1 = position1 ^ ({32{outgoing[bit_index]}} & TIMES_X392[32*bit_index +: 32]);
      position1 = position1 ^ ({32{outgoing[bit_index + 8]}} & TIMES_X384[32*bit_index +: 32]);
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast register (edge 3)
  // --------------------------------------------------------------------------

  logic value_clk;
  logic control_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fp_valid <= 1'b0;
      fp_first <= 1'b0;
      fp_last  <= 1'b0;
    end else begin
      fp_valid <= beat_valid;
      fp_first <= beat_valid & beat_first;
      fp_last  <= beat_valid & beat_last;
    end
  end

  rse_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    fp_value0 <= position0;
    fp_value1 <= position1;
  end

  // The chunk ID must return to zero after a chunk end, so this gate also
  // opens in the cycle after fp_last and during reset.
  rse_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (beat_valid | fp_last | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      fp_mask     <= 2'b11;
      fp_chunk_id <= 24'd0;
    end else begin
      fp_mask     <= (beat_valid & beat_single) ? 2'b01 : 2'b11;
      fp_chunk_id <= (beat_valid & beat_last) ? beat_id : 24'd0;
    end
  end

endmodule
