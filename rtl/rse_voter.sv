// ============================================================================
// rse_voter.sv: match capture and base selection by vote
// ============================================================================

module rse_voter
  import rse_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic                                  fp_last,
  input  logic [CHUNK_ID_WIDTH-1:0]             fp_chunk_id,
  input  logic [PARTITIONS-1:0]                 match_valid,
  input  logic [PARTITIONS-1:0][1:0]            match_hit,
  input  logic [PARTITIONS-1:0][47:0]           match_id,
  input  logic [2:0]                            min_votes,
  output logic                                  result_valid,
  output logic [2:0]                            result_votes,
  output logic [CHUNK_ID_WIDTH-1:0]             result_base_id,
  output logic [CHUNK_ID_WIDTH-1:0]             result_chunk_id
);

  localparam int ID_WIDTH       = CHUNK_ID_WIDTH;
  localparam int ROWS           = 2;
  localparam int COLUMNS        = PARTITIONS / ROWS;
  localparam int CENTRE         = COLUMNS / 2;
  localparam int COLUMN_PAIRS   = COLUMNS * (COLUMNS - 1) / 2;
  localparam int COLUMN_ENTRIES = ROWS * WAYS;
  localparam int WAY_PAIRS      = WAYS * (WAYS - 1) / 2;
  localparam int SLICE_WIDTH    = 8;
  localparam int LOW_WIDTH      = ID_WIDTH - SLICE_WIDTH;

  // Column c holds partition c in the south row and partition c + 3 in the
  // north row. Entry 4r + w of a column is way w of its row r partition.
  function automatic int way_pair_index(input int first, input int second);
    return first * (2 * WAYS - 1 - first) / 2 + second - first - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Chunk ID queue
  // --------------------------------------------------------------------------

  // Chunk ends are three cycles apart, so at most three IDs wait between the
  // broadcast and the match capture, and four entries never overflow.
  logic [3:0][ID_WIDTH-1:0] id_queue;
  logic [3:0]               id_queue_clk;
  logic [1:0]               id_write_pointer;
  logic [1:0]               id_read_pointer;

  for (genvar entry = 0; entry < 4; entry++) begin : gen_id_queue
    rse_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (fp_last & (id_write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (id_queue_clk[entry])
    );

    logic [ID_WIDTH-1:0] chunk_id;

    always_ff @(posedge id_queue_clk[entry]) begin
      chunk_id <= fp_chunk_id;
    end

    assign id_queue[entry] = chunk_id;
  end

  // --------------------------------------------------------------------------
  // Capture control (edge 13)
  // --------------------------------------------------------------------------

  logic                match_any;
  logic                second_half;
  logic                capture_low;
  logic                capture_high;
  logic                capture_valid;
  logic                valid_15;
  logic                valid_16;
  logic                valid_17;
  logic                valid_18;
  logic                valid_19;
  logic                valid_20;
  logic                capture_low_clk;
  logic [ID_WIDTH-1:0] capture_chunk_id;

  assign match_any    = |match_valid;
  assign capture_low  = match_any & !second_half;
  assign capture_high = match_any & second_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_half      <= 1'b0;
      capture_valid    <= 1'b0;
      id_write_pointer <= 2'd0;
      id_read_pointer  <= 2'd0;
    end else begin
      second_half      <= capture_low;
      capture_valid    <= capture_high;
      id_write_pointer <= id_write_pointer + {1'b0, fp_last};
      id_read_pointer  <= id_read_pointer + {1'b0, capture_low};
    end
  end

  rse_clock_gate u_capture_low_gate (
    .clk         (clk),
    .enable      (capture_low),
    .test_enable (scan_en),
    .gated_clk   (capture_low_clk)
  );

  always_ff @(posedge capture_low_clk) begin
    capture_chunk_id <= id_queue[id_read_pointer];
  end

  // --------------------------------------------------------------------------
  // Chunk ID and recency byte (edges 14 to 19)
  // --------------------------------------------------------------------------

  logic                   recency_low_clk;
  logic                   stage_18_clk;
  logic                   stage_19_clk;
  logic [SLICE_WIDTH-1:0] chunk_slice;
  logic [ID_WIDTH-1:0]    chunk_id_15;
  logic [ID_WIDTH-1:0]    chunk_id_18;
  logic [ID_WIDTH-1:0]    chunk_id_19;

  rse_clock_gate u_recency_low_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (recency_low_clk)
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

  // Chunk ID byte of the current step
  always_comb begin
    if (valid_16) begin
      chunk_slice = chunk_id_15[3*SLICE_WIDTH-1:2*SLICE_WIDTH];
    end else if (valid_15) begin
      chunk_slice = chunk_id_15[2*SLICE_WIDTH-1:SLICE_WIDTH];
    end else begin
      chunk_slice = capture_chunk_id[SLICE_WIDTH-1:0];
    end
  end

  always_ff @(posedge recency_low_clk) begin
    chunk_id_15 <= capture_chunk_id;
  end

  always_ff @(posedge stage_18_clk) begin
    chunk_id_18 <= chunk_id_15;
  end

  always_ff @(posedge stage_19_clk) begin
    chunk_id_19 <= chunk_id_18;
  end

  // --------------------------------------------------------------------------
  // Partition columns (edges 13 to 19)
  // --------------------------------------------------------------------------

  // Only these groups leave a column: the hit and low slice byte of its
  // entries, the cross-column partial counts coming back from the centre and
  // the two partition winners.
  logic [COLUMNS-1:0][COLUMN_ENTRIES-1:0]                  column_hit;
  logic [COLUMNS-1:0][COLUMN_ENTRIES-1:0][SLICE_WIDTH-1:0] column_byte;
  logic [COLUMNS-1:0][COLUMN_ENTRIES-1:0][2:0]             cross_count;
  logic [PARTITIONS-1:0][2:0]                              partition_count;
  logic [PARTITIONS-1:0][ID_WIDTH-1:0]                     partition_recency;

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic [COLUMN_ENTRIES-1:0] partner_match;

    // ------------------------------------------------------------------------
    // Column control
    // ------------------------------------------------------------------------

    // Every partition raises match_valid in the same cycles, so each column
    // takes its own two partitions' copies and keeps its own stage valids and
    // clock gates. No gate enable then crosses the spine; from one place,
    // the enables missed setup by up to 227 ps after the tree. Synthesis
    // would merge the equal registers, so they are marked.
    logic                  local_match;
    logic                  local_capture_low;
    logic                  local_capture_high;
    logic                  local_slice_shift;
    logic                  local_compare_step;
    (* keep *) logic       local_second_half;
    (* keep *) logic       local_capture_valid;
    (* keep *) logic       local_valid_15;
    (* keep *) logic       local_valid_16;
    (* keep *) logic       local_valid_17;
    (* keep *) logic       local_valid_18;
    logic                  local_capture_low_clk;
    logic                  local_slice_load_clk;
    logic                  local_slice_shift_clk;
    logic                  local_compare_clk;
    logic                  local_recency_low_clk;
    logic                  local_recency_middle_clk;
    logic                  local_recency_high_clk;
    logic                  local_stage_18_clk;
    logic                  local_stage_19_clk;

    assign local_match        = match_valid[column] | match_valid[column+COLUMNS];
    assign local_capture_low  = local_match & !local_second_half;
    assign local_capture_high = local_match & local_second_half;
    assign local_slice_shift  = local_capture_valid | local_valid_15;
    assign local_compare_step = local_capture_valid | local_valid_15 | local_valid_16;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        local_second_half   <= 1'b0;
        local_capture_valid <= 1'b0;
        local_valid_15      <= 1'b0;
        local_valid_16      <= 1'b0;
        local_valid_17      <= 1'b0;
        local_valid_18      <= 1'b0;
      end else begin
        local_second_half   <= local_capture_low;
        local_capture_valid <= local_capture_high;
        local_valid_15      <= local_capture_valid;
        local_valid_16      <= local_valid_15;
        local_valid_17      <= local_valid_16;
        local_valid_18      <= local_valid_17;
      end
    end

    rse_clock_gate u_capture_low_gate (
      .clk         (clk),
      .enable      (local_capture_low),
      .test_enable (scan_en),
      .gated_clk   (local_capture_low_clk)
    );

    rse_clock_gate u_slice_load_gate (
      .clk         (clk),
      .enable      (local_capture_high),
      .test_enable (scan_en),
      .gated_clk   (local_slice_load_clk)
    );

    rse_clock_gate u_slice_shift_gate (
      .clk         (clk),
      .enable      (local_capture_high | local_slice_shift),
      .test_enable (scan_en),
      .gated_clk   (local_slice_shift_clk)
    );

    rse_clock_gate u_compare_gate (
      .clk         (clk),
      .enable      (local_compare_step),
      .test_enable (scan_en),
      .gated_clk   (local_compare_clk)
    );

    rse_clock_gate u_recency_low_gate (
      .clk         (clk),
      .enable      (local_capture_valid),
      .test_enable (scan_en),
      .gated_clk   (local_recency_low_clk)
    );

    rse_clock_gate u_recency_middle_gate (
      .clk         (clk),
      .enable      (local_valid_15),
      .test_enable (scan_en),
      .gated_clk   (local_recency_middle_clk)
    );

    rse_clock_gate u_recency_high_gate (
      .clk         (clk),
      .enable      (local_valid_16),
      .test_enable (scan_en),
      .gated_clk   (local_recency_high_clk)
    );

    rse_clock_gate u_stage_18_gate (
      .clk         (clk),
      .enable      (local_valid_17),
      .test_enable (scan_en),
      .gated_clk   (local_stage_18_clk)
    );

    rse_clock_gate u_stage_19_gate (
      .clk         (clk),
      .enable      (local_valid_18),
      .test_enable (scan_en),
      .gated_clk   (local_stage_19_clk)
    );

    for (genvar row = 0; row < ROWS; row++) begin : gen_partition
      localparam int PARTITION = column + COLUMNS * row;

      // ----------------------------------------------------------------------
      // Match capture (edge 13)
      // ----------------------------------------------------------------------

      logic [1:0]            hit_low;
      logic [2*ID_WIDTH-1:0] id_low;

      always_ff @(posedge local_capture_low_clk) begin
        hit_low <= match_hit[PARTITION];
        id_low  <= match_id[PARTITION];
      end

      // ----------------------------------------------------------------------
      // Entry slices (load at edge 14, shift at edges 15 and 16)
      // ----------------------------------------------------------------------

      // Ways 0 and 1 come from id_low and ways 2 and 3 from the match inputs.
      // Only the low byte of slice_id reaches the compares. Chunk ends are at
      // least three cycles apart, so the next load comes at edge 17 at the
      // earliest, the edge that takes the last byte.
      logic [WAYS-1:0]                  entry_hit;
      logic [WAYS-1:0][ID_WIDTH-1:0]    entry_id;
      logic [WAYS-1:0][LOW_WIDTH-1:0]   slice_id_next;
      logic [WAYS-1:0][SLICE_WIDTH-1:0] slice_id_top_next;
      logic [WAYS-1:0]                  slice_hit;
      logic [WAYS-1:0][SLICE_WIDTH-1:0] slice_id_top;
      logic [WAYS-1:0][LOW_WIDTH-1:0]   slice_id;

      assign entry_hit = {match_hit[PARTITION], hit_low};
      assign entry_id  = {match_id[PARTITION], id_low};

      // The load is selected by the absence of a shift, so that match_valid
      // reaches only the gate enable and not the select of 384 multiplexers.
      for (genvar way = 0; way < WAYS; way++) begin : gen_slice
        assign slice_id_next[way] = local_slice_shift ? {slice_id_top[way], slice_id[way][LOW_WIDTH-1:SLICE_WIDTH]}
                                                : entry_id[way][LOW_WIDTH-1:0];

        assign slice_id_top_next[way]            = entry_id[way][ID_WIDTH-1:LOW_WIDTH];
        assign column_byte[column][WAYS*row+way] = slice_id[way][SLICE_WIDTH-1:0];
      end

      assign column_hit[column][WAYS*row +: WAYS] = slice_hit;

      always_ff @(posedge local_slice_load_clk) begin
        slice_hit    <= entry_hit;
        slice_id_top <= slice_id_top_next;
      end

      always_ff @(posedge local_slice_shift_clk) begin
        slice_id <= slice_id_next;
      end

      // ----------------------------------------------------------------------
      // Stages 15 to 17: recency, one byte per stage
      // ----------------------------------------------------------------------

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
                                                   - {{SLICE_WIDTH{1'b0}}, borrow[way] & !local_capture_valid};
        assign recency_17[way] = {recency_high[way], recency_middle[way], recency_low[way]};
      end

      always_ff @(posedge local_compare_clk) begin
        borrow <= borrow_next;
      end

      always_ff @(posedge local_recency_low_clk) begin
        recency_low <= difference;
      end

      always_ff @(posedge local_recency_middle_clk) begin
        recency_middle <= difference;
      end

      always_ff @(posedge local_recency_high_clk) begin
        recency_high <= difference;
        hit_17       <= slice_hit;
      end

      // ----------------------------------------------------------------------
      // Stage 18: counts and pairwise recency within the partition
      // ----------------------------------------------------------------------

      logic [WAYS-1:0][2:0]          count_next;
      logic [WAY_PAIRS-1:0]          newer_next;
      logic [WAYS-1:0][2:0]          count_18;
      logic [WAY_PAIRS-1:0]          newer_18;
      logic [WAYS-1:0][ID_WIDTH-1:0] recency_18;

      // Own hit, the other partition of the column and the four partitions of
      // the other columns
      for (genvar way = 0; way < WAYS; way++) begin : gen_count
        assign count_next[way] = {2'd0, hit_17[way]} + {2'd0, partner_match[WAYS*row+way]}
                               + cross_count[column][WAYS*row+way];
      end

      // newer bit of pair (a, b), a < b: way b is strictly newer than way a
      for (genvar low = 0; low < WAYS; low++) begin : gen_newer_low
        for (genvar high = low + 1; high < WAYS; high++) begin : gen_newer_high
          assign newer_next[way_pair_index(low, high)] = recency_17[high] < recency_17[low];
        end
      end

      // The next chunk rewrites recency_low at edge 18 at the earliest, so the
      // selection stage reads this copy.
      always_ff @(posedge local_stage_18_clk) begin
        count_18   <= count_next;
        newer_18   <= newer_next;
        recency_18 <= recency_17;
      end

      // ----------------------------------------------------------------------
      // Stage 19: best way of the partition
      // ----------------------------------------------------------------------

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

      always_ff @(posedge local_stage_19_clk) begin
        best_count   <= best_count_next;
        best_recency <= best_recency_next;
      end

      assign partition_count[PARTITION]   = best_count;
      assign partition_recency[PARTITION] = best_recency;
    end

    // ------------------------------------------------------------------------
    // Stages 15 to 17: compares within the column, one byte per stage
    // ------------------------------------------------------------------------

    logic [WAYS-1:0][WAYS-1:0] pair_match_next;
    logic [WAYS-1:0][WAYS-1:0] pair_match;

    // The first byte starts each match afresh
    for (genvar south = 0; south < WAYS; south++) begin : gen_compare_south
      for (genvar north = 0; north < WAYS; north++) begin : gen_compare_north
        assign pair_match_next[south][north] = column_hit[column][south] & column_hit[column][WAYS+north]
                                             & (column_byte[column][south] == column_byte[column][WAYS+north])
                                             & (local_capture_valid | pair_match[south][north]);
      end
    end

    always_ff @(posedge local_compare_clk) begin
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

    // ------------------------------------------------------------------------
    // Stages 15 to 18: compares across columns, in the centre column
    // ------------------------------------------------------------------------

    // Column pair (first, second) is held at index first + second - 1, so
    // (0, 1), (0, 2) and (1, 2) take 0, 1 and 2. The partial count of an entry
    // is the number of the four partitions in the other columns that hold its
    // base, which takes 3 wires back to its column instead of 4.
    if (column == CENTRE) begin : gen_cross
      logic [COLUMN_PAIRS-1:0][COLUMN_ENTRIES-1:0][COLUMN_ENTRIES-1:0] cross_match_next;
      logic [COLUMN_PAIRS-1:0][COLUMN_ENTRIES-1:0][COLUMN_ENTRIES-1:0] cross_match;
      logic [COLUMNS-1:0][COLUMN_ENTRIES-1:0][COLUMNS-1:0][ROWS-1:0]   partition_match;
      logic [COLUMNS-1:0][COLUMN_ENTRIES-1:0][2:0]                     partial_count;

      for (genvar first = 0; first < COLUMNS; first++) begin : gen_compare_first
        for (genvar second = first + 1; second < COLUMNS; second++) begin : gen_compare_second
          for (genvar low = 0; low < COLUMN_ENTRIES; low++) begin : gen_compare_low
            for (genvar high = 0; high < COLUMN_ENTRIES; high++) begin : gen_compare_high
              assign cross_match_next[first+second-1][low][high] =
                column_hit[first][low] & column_hit[second][high]
                & (column_byte[first][low] == column_byte[second][high])
                & (local_capture_valid | cross_match[first+second-1][low][high]);
            end
          end
        end
      end

      always_ff @(posedge local_compare_clk) begin
        cross_match <= cross_match_next;
      end

      // partition_match[c][e][d][r]: the partition in column d and row r holds
      // the base of entry e of column c
      for (genvar target = 0; target < COLUMNS; target++) begin : gen_target
        for (genvar entry = 0; entry < COLUMN_ENTRIES; entry++) begin : gen_entry
          logic [COLUMNS*ROWS-1:0] votes;

          for (genvar source = 0; source < COLUMNS; source++) begin : gen_source
            for (genvar row = 0; row < ROWS; row++) begin : gen_row
              logic [WAYS-1:0] way_match;

              for (genvar way = 0; way < WAYS; way++) begin : gen_way
                if (target < source) begin : gen_later
                  assign way_match[way] = cross_match[target+source-1][entry][WAYS*row+way];
                end else if (target > source) begin : gen_earlier
                  assign way_match[way] = cross_match[target+source-1][WAYS*row+way][entry];
                end else begin : gen_own
                  assign way_match[way] = 1'b0;
                end
              end

              assign partition_match[target][entry][source][row] = |way_match;
            end
          end

          assign votes = partition_match[target][entry];

          always_comb begin
            partial_count[target][entry] = '0;
            for (int index = 0; index < COLUMNS * ROWS; index++) begin
              partial_count[target][entry] = partial_count[target][entry] + {2'd0, votes[index]};
            end
          end
        end
      end

      assign cross_count = partial_count;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 20: best of the six partitions
  // --------------------------------------------------------------------------

  logic [PARTITIONS-1:0][PARTITIONS-1:0] final_beats;
  logic [PARTITIONS-1:0]                 final_winner;
  logic [2:0]                            winner_count_next;
  logic [ID_WIDTH-1:0]                   winner_recency_next;
  logic                                  stage_20_clk;
  logic [2:0]                            winner_count;
  logic [ID_WIDTH-1:0]                   winner_recency;
  logic [ID_WIDTH-1:0]                   chunk_id_20;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_final
    for (genvar other = 0; other < PARTITIONS; other++) begin : gen_other
      if (other < partition) begin : gen_after
        assign final_beats[partition][other] = (partition_count[partition] > partition_count[other])
                                             | ((partition_count[partition] == partition_count[other])
                                                & (partition_recency[partition] < partition_recency[other]));
      end else if (other > partition) begin : gen_before
        assign final_beats[partition][other] = !((partition_count[other] > partition_count[partition])
                                               | ((partition_count[other] == partition_count[partition])
                                                  & (partition_recency[other] < partition_recency[partition])));
      end else begin : gen_self
        assign final_beats[partition][other] = 1'b1;
      end
    end

    assign final_winner[partition] = &final_beats[partition];
  end

  always_comb begin
    winner_count_next   = '0;
    winner_recency_next = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      winner_count_next   = winner_count_next | ({3{final_winner[partition]}} & partition_count[partition]);
      winner_recency_next = winner_recency_next | ({ID_WIDTH{final_winner[partition]}} & partition_recency[partition]);
    end
  end

  rse_clock_gate u_stage_20_gate (
    .clk         (clk),
    .enable      (valid_19),
    .test_enable (scan_en),
    .gated_clk   (stage_20_clk)
  );

  always_ff @(posedge stage_20_clk) begin
    winner_count   <= winner_count_next;
    winner_recency <= winner_recency_next;
    chunk_id_20    <= chunk_id_19;
  end

  // --------------------------------------------------------------------------
  // Stage valids and result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_15 <= 1'b0;
      valid_16 <= 1'b0;
      valid_17 <= 1'b0;
      valid_18 <= 1'b0;
      valid_19 <= 1'b0;
      valid_20 <= 1'b0;
    end else begin
      valid_15 <= capture_valid;
      valid_16 <= valid_15;
      valid_17 <= valid_16;
      valid_18 <= valid_17;
      valid_19 <= valid_18;
      valid_20 <= valid_19;
    end
  end

  // The base ID is recovered from the winner's recency to avoid carrying 24
  // IDs through stages 18 to 20.
  // A count below MIN_VOTES leaves as a result with no hit. The threshold
  // joins the select of a count of 0 after the stage-20 register, off the
  // compare path, so a result sees MIN_VOTES as it stands at the edge that
  // writes the result queue.
  logic below_minimum;

  assign below_minimum   = winner_count < min_votes;
  assign result_valid    = valid_20;
  assign result_votes    = below_minimum ? 3'd0 : winner_count;
  assign result_base_id  = ((winner_count == 3'd0) | below_minimum) ? '0 : chunk_id_20 - winner_recency;
  assign result_chunk_id = chunk_id_20;

endmodule
