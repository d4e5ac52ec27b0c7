// ============================================================================
// rse_coefficients.sv: transform coefficients and register read-back
// ============================================================================

module rse_coefficients
  import rse_pkg::*;
#(
  parameter int TRANSFORMS = TRANSFORMS_DEFAULT
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rst_copy_n,
  input  logic                             scan_en,
  input  logic [2:0]                       instance_index,
  input  logic                             request_valid,
  input  logic                             request_write,
  input  logic [7:0]                       request_address,
  input  logic [31:0]                      request_data,
  input  logic                             load_active,
  output logic [TRANSFORMS-1:0][31:0]      coefficient_a,
  output logic [TRANSFORMS-1:0][31:0]      coefficient_b,
  output logic [7:0]                       read_data
);

  // Strapped reset values, one 32-bit field per instance index
  function automatic logic [255:0] reset_column_a(input int transform);
    logic [255:0] column;
    for (int index = 0; index < 8; index++) begin
      column[32 * index +: 32] = reset_coefficient_a(index, transform);
    end
    return column;
  endfunction

  function automatic logic [255:0] reset_column_b(input int transform);
    logic [255:0] column;
    for (int index = 0; index < 8; index++) begin
      column[32 * index +: 32] = reset_coefficient_b(index, transform);
    end
    return column;
  endfunction

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Indices 6 and 7 are never strapped and own no addresses
  logic       owner;
  logic [3:0] offset;
  logic [3:0] owner_page;

  assign owner_page = {1'b0, instance_index} + 4'd1;
  assign owner      = (instance_index < 3'd6) && (request_address[7:4] == owner_page);
  assign offset     = request_address[3:0];

  logic [TRANSFORMS-1:0] select_a;
  logic [TRANSFORMS-1:0] select_b;
  logic                  write_request;
  logic                  read_request;

  assign write_request = request_valid & request_write & owner;
  assign read_request  = request_valid & ~request_write & owner;

  for (genvar t = 0; t < TRANSFORMS; t++) begin : g_select
    assign select_a[t] = (offset == 4'(2 * t));
    assign select_b[t] = (offset == 4'(2 * t + 1));
  end

  // ==========================================================================
  // Staging copy
  // ==========================================================================

  // Bit 0 of every a_t is a constant 1, so only bits 31:1 are stored
  logic [TRANSFORMS-1:0][31:1] staging_a;
  logic [TRANSFORMS-1:0][31:0] staging_b;

  // The flops take their reset from the registered copy of rst_n, one edge
  // late. In the cycle after an edge that samples rst_n low they may still
  // hold the old value or a write, so the strapped value is read in their
  // place. No write reaches them while the copy is low, because the request
  // register is reset by rst_n itself, so a gate opened by the copy always
  // loads the strapped value.
  for (genvar t = 0; t < TRANSFORMS; t++) begin : g_staging
    localparam logic [255:0] RESET_A = reset_column_a(t);
    localparam logic [255:0] RESET_B = reset_column_b(t);

    logic        staging_a_clk;
    logic        staging_b_clk;
    logic [31:1] reset_a;
    logic [31:0] reset_b;
    logic [31:1] value_a;
    logic [31:0] value_b;

    assign reset_a = RESET_A[32 * instance_index + 1 +: 31];
    assign reset_b = RESET_B[32 * instance_index +: 32];

    rse_clock_gate u_gate_a (
      .clk         (clk),
      .enable      ((write_request & select_a[t]) | ~rst_copy_n),
      .test_enable (scan_en),
      .gated_clk   (staging_a_clk)
    );

    rse_clock_gate u_gate_b (
      .clk         (clk),
      .enable      ((write_request & select_b[t]) | ~rst_copy_n),
      .test_enable (scan_en),
      .gated_clk   (staging_b_clk)
    );

    always_ff @(posedge staging_a_clk) begin
      if (write_request & select_a[t]) begin
        value_a <= request_data[31:1];
      end else begin
        value_a <= reset_a;
      end
    end

    always_ff @(posedge staging_b_clk) begin
      if (write_request & select_b[t]) begin
        value_b <= request_data;
      end else begin
        value_b <= reset_b;
      end
    end

    assign staging_a[t] = rst_copy_n ? value_a : reset_a;
    assign staging_b[t] = rst_copy_n ? value_b : reset_b;
  end

  // ==========================================================================
  // Active copy
  // ==========================================================================

  // Loaded from staging by every first beat, so it needs no reset
  logic                        active_clk;
  logic [TRANSFORMS-1:0][31:1] active_a;
  logic [TRANSFORMS-1:0][31:0] active_b;

  rse_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (load_active),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_a <= staging_a;
    active_b <= staging_b;
  end

  for (genvar t = 0; t < TRANSFORMS; t++) begin : g_active
    assign coefficient_a[t] = {active_a[t], 1'b1};
    assign coefficient_b[t] = active_b[t];
  end

  // ==========================================================================
  // Byte-serial read-back
  // ==========================================================================

  // Reserved offsets select no word and read as zero
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    for (int t = 0; t < TRANSFORMS; t++) begin
      read_word = read_word | ({staging_a[t], 1'b1} & {32{select_a[t]}});
      read_word = read_word | (staging_b[t] & {32{select_b[t]}});
    end
  end

  // Bytes 1 to 3 wait in a shift register that fills with zeros, so the
  // fifth load after a request clears the bus. rst_n clears the bus through
  // the two load selects, at the edge that samples it.
  logic        read_clk;
  logic        read_start;
  logic        read_step;
  logic [2:0]  read_remaining;
  logic [23:0] read_shift;

  assign read_start = rst_n & read_request;
  assign read_step  = rst_n & ~read_request;

  rse_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_request | (read_remaining != 3'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_start) begin
      read_remaining <= 3'd4;
      read_data      <= read_word[7:0];
    end else if (read_step) begin
      read_remaining <= read_remaining - 3'd1;
      read_data      <= read_shift[7:0];
    end else begin
      read_remaining <= 3'd0;
      read_data      <= 8'd0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_request) begin
      read_shift <= read_word[31:8];
    end else begin
      read_shift <= {8'd0, read_shift[23:8]};
    end
  end

endmodule
