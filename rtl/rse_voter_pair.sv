// ============================================================================
// rse_voter_pair.sv: entry compares between two voter columns
// ============================================================================

module rse_voter_pair
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [1:0]             match_valid,
  input  logic [2*WAYS-1:0]      first_hit,
  input  logic [2*WAYS-1:0][7:0] first_byte,
  input  logic [2*WAYS-1:0]      second_hit,
  input  logic [2*WAYS-1:0][7:0] second_byte,
  output logic [2*WAYS-1:0][1:0] first_count,
  output logic [2*WAYS-1:0][1:0] second_count
);

  localparam int ROWS    = 2;
  localparam int ENTRIES = ROWS * WAYS;

  // --------------------------------------------------------------------------
  // Compare control
  // --------------------------------------------------------------------------

  // The pair keeps its own copy of the stage valids and its own clock gate, so
  // that no gate enable comes from a column. Synthesis would merge the equal
  // registers, so they are marked.
  logic            match;
  logic            capture_low;
  logic            capture_high;
  logic            compare_step;
  (* keep *) logic second_half;
  (* keep *) logic capture_valid;
  (* keep *) logic valid_15;
  (* keep *) logic valid_16;
  logic            compare_clk;

  assign match        = match_valid[0] | match_valid[1];
  assign capture_low  = match & !second_half;
  assign capture_high = match & second_half;
  assign compare_step = capture_valid | valid_15 | valid_16;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_half   <= 1'b0;
      capture_valid <= 1'b0;
      valid_15      <= 1'b0;
      valid_16      <= 1'b0;
    end else begin
      second_half   <= capture_low;
      capture_valid <= capture_high;
      valid_15      <= capture_valid;
      valid_16      <= valid_15;
    end
  end

  rse_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_step),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  // --------------------------------------------------------------------------
  // Stages 15 to 17: compares, one byte per stage
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0][ENTRIES-1:0] cross_match_next;
  logic [ENTRIES-1:0][ENTRIES-1:0] cross_match;

  // The first byte starts each match afresh
  for (genvar first = 0; first < ENTRIES; first++) begin : gen_compare_first
    for (genvar second = 0; second < ENTRIES; second++) begin : gen_compare_second
      assign cross_match_next[first][second] = first_hit[first] & second_hit[second]
                                             & (first_byte[first] == second_byte[second])
                                             & (capture_valid | cross_match[first][second]);
    end
  end

  always_ff @(posedge compare_clk) begin
    cross_match <= cross_match_next;
  end

  // --------------------------------------------------------------------------
  // Partition counts (stage 18 input)
  // --------------------------------------------------------------------------

  // Each entry's count is the number of partitions of the other column that
  // hold its base. A partition counts once, however many of its ways do.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_count
    logic [ROWS-1:0] first_votes;
    logic [ROWS-1:0] second_votes;

    for (genvar row = 0; row < ROWS; row++) begin : gen_row
      logic [WAYS-1:0] first_ways;
      logic [WAYS-1:0] second_ways;

      for (genvar way = 0; way < WAYS; way++) begin : gen_way
        assign first_ways[way]  = cross_match[entry][WAYS*row+way];
        assign second_ways[way] = cross_match[WAYS*row+way][entry];
      end

      assign first_votes[row]  = |first_ways;
      assign second_votes[row] = |second_ways;
    end

    assign first_count[entry]  = {1'b0, first_votes[0]} + {1'b0, first_votes[1]};
    assign second_count[entry] = {1'b0, second_votes[0]} + {1'b0, second_votes[1]};
  end

endmodule
