// ============================================================================
// rse_voter_column.sv: voter stages of one partition column
// ============================================================================

module rse_voter_column
  import rse_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic [1:0]                     match_valid,
  input  logic [1:0][1:0]                match_hit,
  input  logic [1:0][47:0]               match_id,
  input  logic [7:0]                     chunk_slice,
  input  logic [1:0][2*WAYS-1:0][1:0]    pair_count,
  output logic [2*WAYS-1:0]              entry_hit,
  output logic [2*WAYS-1:0][7:0]         entry_byte,
  output logic [1:0][2:0]                partition_count,
  output logic [1:0][CHUNK_ID_WIDTH-1:0] partition_recency
);

  localparam int ID_WIDTH    = CHUNK_ID_WIDTH;
  localparam int ROWS        = 2;
  localparam int ENTRIES     = ROWS * WAYS;
  localparam int WAY_PAIRS   = WAYS * (WAYS - 1) / 2;
  localparam int SLICE_WIDTH = 8;
  localparam int LOW_WIDTH   = ID_WIDTH - SLICE_WIDTH;

  // Row 0 is the south partition and row 1 the north one. Entry 4r + w is
  // way w of the row r partition.
  function automatic int way_pair_index(input int first, input int second);
    return first * (2 * WAYS - 1 - first) / 2 + second - first - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Column control
  // --------------------------------------------------------------------------

  // Every partition raises match_valid in the same cycles, so the column takes
  // its own two partitions' copies and keeps its own stage valids and clock
  // gates. No gate enable then crosses the spine; from one place, the enables
  // missed setup by up to 227 ps after the tree. Synthesis would merge the
  // equal registers of the other columns and the compare pairs, so they are
  // marked.
  logic            match;
  logic            capture_low;
  logic            capture_high;
  logic            slice_shift;
  logic            compare_step;
  (* keep *) logic second_half;
  (* keep *) logic capture_valid;
  (* keep *) logic valid_15;
  (* keep *) logic valid_16;
  (* keep *) logic valid_17;
  (* keep *) logic valid_18;
  logic            capture_low_clk;
  logic            slice_load_clk;
  logic            slice_shift_clk;
  logic            compare_clk;
  logic            recency_low_clk;
  logic            recency_middle_clk;
  logic            recency_high_clk;
  logic            stage_18_clk;
  logic            stage_19_clk;

  assign match        = match_valid[0] | match_valid[1];
  assign capture_low  = match & !second_half;
  assign capture_high = match & second_half;
  assign slice_shift  = capture_valid | valid_15;
  assign compare_step = capture_valid | valid_15 | valid_16;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_half   <= 1'b0;
      capture_valid <= 1'b0;
      valid_15      <= 1'b0;
      valid_16      <= 1'b0;
      valid_17      <= 1'b0;
      valid_18      <= 1'b0;
    end else begin
      second_half   <= capture_low;
      capture_valid <= capture_high;
      valid_15      <= capture_valid;
      valid_16      <= valid_15;
      valid_17      <= valid_16;
      valid_18      <= valid_17;
    end
  end

  rse_clock_gate u_capture_low_gate (
    .clk         (clk),
    .enable      (capture_low),
    .test_enable (scan_en),
    .gated_clk   (capture_low_clk)
  );

  rse_clock_gate u_slice_load_gate (
    .clk         (clk),
    .enable      (capture_high),
    .test_enable (scan_en),
    .gated_clk   (slice_load_clk)
  );

  rse_clock_gate u_slice_shift_gate (
    .clk         (clk),
    .enable      (capture_high | slice_shift),
    .test_enable (scan_en),
    .gated_clk   (slice_shift_clk)
  );

  rse_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_step),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  rse_clock_gate u_recency_low_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (recency_low_clk)
  );

  rse_clock_gate u_recency_middle_gate (
    .clk         (clk),
    .enable      (valid_15),
    .test_enable (scan_en),
    .gated_clk   (recency_middle_clk)
  );

  rse_clock_gate u_recency_high_gate (
    .clk         (clk),
    .enable      (valid_16),
    .test_enable (scan_en),
    .gated_clk   (recency_high_clk)
  );

  rse_clock_gate u_stage_18_gate (
    .clk         (clk),
    .enable      (valid_17),
    .test_enable (scan_en),
    .gated_clk   (stage_18_clk)
  );

  rse_clock_gate u_stage_19_gate (
    .clk         (clk),
    .enable      (valid_18),
    .test_enable (scan_en),
    .gated_clk   (stage_19_clk)
  );

  // --------------------------------------------------------------------------
  // Counts from the other columns
  // --------------------------------------------------------------------------

  // Each compare pair returns, for every entry, how many of its other
  // column's two partitions hold the entry's base.
  logic [ENTRIES-1:0]      partner_match;
  logic [ENTRIES-1:0][2:0] cross_count;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_cross_count
    assign cross_count[entry] = {1'b0, pair_count[0][entry]} + {1'b0, pair_count[1][entry]};
  end

  for (genvar row = 0; row < ROWS; row++) begin : gen_partition

    // ------------------------------------------------------------------------
    // Match capture (edge 13)
    // ------------------------------------------------------------------------

    logic [1:0]            hit_low;
    logic [2*ID_WIDTH-1:0] id_low;

    always_ff @(posedge capture_low_clk) begin
      hit_low <= match_hit[row];
      id_low  <= match_id[row];
    end

    // ------------------------------------------------------------------------
    // Entry slices (load at edge 14, shift at edges 15 and 16)
    // ------------------------------------------------------------------------

    // Ways 0 and 1 come from id_low and ways 2 and 3 from the match inputs.
    // Only the low byte of slice_id reaches the compares. Chunk ends are at
    // least three cycles apart, so the next load comes at edge 17 at the
    // earliest, the edge that takes the last byte.
    logic [WAYS-1:0]                  way_hit;
    logic [WAYS-1:0][ID_WIDTH-1:0]    way_id;
    logic [WAYS-1:0][LOW_WIDTH-1:0]   slice_id_next;
    logic [WAYS-1:0][SLICE_WIDTH-1:0] slice_id_top_next;
    logic [WAYS-1:0]                  slice_hit;
    logic [WAYS-1:0][SLICE_WIDTH-1:0] slice_id_top;
    logic [WAYS-1:0][LOW_WIDTH-1:0]   slice_id;

    assign way_hit = {match_hit[row], hit_low};
    assign way_id  = {match_id[row], id_low};

    // The load is selected by the absence of a shift, so that match_valid
    // reaches only the gate enable and not the select of 128 multiplexers.
    for (genvar way = 0; way < WAYS; way++) begin : gen_slice
      assign slice_id_next[way] = slice_shift ? {slice_id_top[way], slice_id[way][LOW_WIDTH-1:SLICE_WIDTH]}
                                              : way_id[way][LOW_WIDTH-1:0];

      assign slice_id_top_next[way]   = way_id[way][ID_WIDTH-1:LOW_WIDTH];
      assign entry_byte[WAYS*row+way] = slice_id[way][SLICE_WIDTH-1:0];
    end

    assign entry_hit[WAYS*row +: WAYS] = slice_hit;

    always_ff @(posedge slice_load_clk) begin
      slice_hit    <= way_hit;
      slice_id_top <= slice_id_top_next;
    end

    always_ff @(posedge slice_shift_clk) begin
      slice_id <= slice_id_next;
    end

    // ------------------------------------------------------------------------
    // Stages 15 to 17: recency, one byte per stage
    // ------------------------------------------------------------------------

    logic [WAYS-1:0][SLICE_WIDTH-1:0] difference;
    logic [WAYS-1:0]                  borrow_next;
    logic [WAYS-1:0]                  borrow;
    logic [WAYS-1:0][SLICE_WIDTH-1:0] recency_low;
    logic [WAYS-1:0][SLICE_WIDTH-1:0] recency_middle;
    logic [WAYS-1:0][SLICE_WIDTH-1:0] recency_high;
    logic [WAYS-1:0][ID_WIDTH-1:0]    recency_17;
    logic [WAYS-1:0]                  hit_17;

    // Newest base first: the smallest (chunk ID - base ID) mod 2^24
    for (genvar way = 0; way < WAYS; way++) begin : gen_recency
      assign {borrow_next[way], difference[way]} = {1'b0, chunk_slice}
                                                 - {1'b0, slice_id[way][SLICE_WIDTH-1:0]}
                                                 - {{SLICE_WIDTH{1'b0}}, borrow[way] & !capture_valid};
      assign recency_17[way] = {recency_high[way], recency_middle[way], recency_low[way]};
    end

    always_ff @(posedge compare_clk) begin
      borrow <= borrow_next;
    end

    always_ff @(posedge recency_low_clk) begin
      recency_low <= difference;
    end

    always_ff @(posedge recency_middle_clk) begin
      recency_middle <= difference;
    end

    always_ff @(posedge recency_high_clk) begin
      recency_high <= difference;
      hit_17       <= slice_hit;
    end

    // ------------------------------------------------------------------------
    // Stage 18: counts and pairwise recency within the partition
    // ------------------------------------------------------------------------

    logic [WAYS-1:0][2:0]          count_next;
    logic [WAY_PAIRS-1:0]          newer_next;
    logic [WAYS-1:0][2:0]          count_18;
    logic [WAY_PAIRS-1:0]          newer_18;
    logic [WAYS-1:0][ID_WIDTH-1:0] recency_18;

    // Own hit, the other partition of the column and the four partitions of
    // the other columns
    for (genvar way = 0; way < WAYS; way++) begin : gen_count
      assign count_next[way] = {2'd0, hit_17[way]} + {2'd0, partner_match[WAYS*row+way]}
                             + cross_count[WAYS*row+way];
    end

    // newer bit of pair (a, b), a < b: way b is strictly newer than way a
    for (genvar low = 0; low < WAYS; low++) begin : gen_newer_low
      for (genvar high = low + 1; high < WAYS; high++) begin : gen_newer_high
        assign newer_next[way_pair_index(low, high)] = recency_17[high] < recency_17[low];
      end
    end

    // The next chunk rewrites recency_low at edge 18 at the earliest, so the
    // selection stage reads this copy.
    always_ff @(posedge stage_18_clk) begin
      count_18   <= count_next;
      newer_18   <= newer_next;
      recency_18 <= recency_17;
    end

    // ------------------------------------------------------------------------
    // Stage 19: best way of the partition
    // ------------------------------------------------------------------------

    logic [WAYS-1:0][WAYS-1:0] beats;
    logic [WAYS-1:0]           winner;
    logic [2:0]                best_count_next;
    logic [ID_WIDTH-1:0]       best_recency_next;
    logic [2:0]                best_count;
    logic [ID_WIDTH-1:0]       best_recency;

    // Higher count first, then newer. Equal keys mean equal base IDs, and the
    // lower index takes such a tie so that exactly one entry wins.
    // beats[i][j]: way i is ranked above way j
    for (genvar way = 0; way < WAYS; way++) begin : gen_select
      for (genvar other = 0; other < WAYS; other++) begin : gen_other
        if (other < way) begin : gen_after
          assign beats[way][other] = (count_18[way] > count_18[other])
                                   | ((count_18[way] == count_18[other]) & newer_18[way_pair_index(other, way)]);
        end else if (other > way) begin : gen_before
          assign beats[way][other] = !((count_18[other] > count_18[way])
                                     | ((count_18[other] == count_18[way]) & newer_18[way_pair_index(way, other)]));
        end else begin : gen_self
          assign beats[way][other] = 1'b1;
        end
      end

      assign winner[way] = &beats[way];
    end

    always_comb begin
      best_count_next   = '0;
      best_recency_next = '0;
      for (int way = 0; way < WAYS; way++) begin
        best_count_next   = best_count_next | ({3{winner[way]}} & count_18[way]);
        best_recency_next = best_recency_next | ({ID_WIDTH{winner[way]}} & recency_18[way]);
      end
    end

    always_ff @(posedge stage_19_clk) begin
      best_count   <= best_count_next;
      best_recency <= best_recency_next;
    end

    assign partition_count[row]   = best_count;
    assign partition_recency[row] = best_recency;
  end

  // --------------------------------------------------------------------------
  // Stages 15 to 17: compares within the column, one byte per stage
  // --------------------------------------------------------------------------

  logic [WAYS-1:0][WAYS-1:0] pair_match_next;
  logic [WAYS-1:0][WAYS-1:0] pair_match;

  // The first byte starts each match afresh
  for (genvar south = 0; south < WAYS; south++) begin : gen_compare_south
    for (genvar north = 0; north < WAYS; north++) begin : gen_compare_north
      assign pair_match_next[south][north] = entry_hit[south] & entry_hit[WAYS+north]
                                           & (entry_byte[south] == entry_byte[WAYS+north])
                                           & (capture_valid | pair_match[south][north]);
    end
  end

  always_ff @(posedge compare_clk) begin
    pair_match <= pair_match_next;
  end

  // A partition counts once, however many of its ways hold the base
  for (genvar way = 0; way < WAYS; way++) begin : gen_partner
    logic [WAYS-1:0] south_match;
    logic [WAYS-1:0] north_match;

    for (genvar other = 0; other < WAYS; other++) begin : gen_other
      assign south_match[other] = pair_match[way][other];
      assign north_match[other] = pair_match[other][way];
    end

    assign partner_match[way]      = |south_match;
    assign partner_match[WAYS+way] = |north_match;
  end

endmodule
