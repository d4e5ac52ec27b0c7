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
  output logic                                  result_valid,
  output logic [2:0]                            result_votes,
  output logic [CHUNK_ID_WIDTH-1:0]             result_base_id,
  output logic [CHUNK_ID_WIDTH-1:0]             result_chunk_id
);

  localparam int ID_WIDTH    = CHUNK_ID_WIDTH;
  localparam int ENTRIES     = PARTITIONS * WAYS;
  localparam int GROUPS      = 4;
  localparam int GROUP_SIZE  = ENTRIES / GROUPS;
  localparam int GROUP_PAIRS = GROUP_SIZE * (GROUP_SIZE - 1) / 2;
  localparam int CROSS_PAIRS = (ENTRIES * (ENTRIES - 1) - PARTITIONS * WAYS * (WAYS - 1)) / 2;
  localparam int SLICE_WIDTH = 8;
  localparam int LOW_WIDTH   = ID_WIDTH - SLICE_WIDTH;

  // Entry e is way e%4 of partition e/4
  function automatic int cross_pair_index(input int first, input int second);
    int index;
    index = 0;
    for (int low = 0; low < ENTRIES; low++) begin
      for (int high = low + 1; high < ENTRIES; high++) begin
        if (low / WAYS != high / WAYS) begin
          if (low < first || (low == first && high < second)) begin
            index++;
          end
        end
      end
    end
    return index;
  endfunction

  function automatic int group_pair_index(input int first, input int second);
    return first * (2 * GROUP_SIZE - 1 - first) / 2 + second - first - 1;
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
  // Match capture (edge 13)
  // --------------------------------------------------------------------------

  logic                                  match_any;
  logic                                  second_half;
  logic                                  capture_low;
  logic                                  capture_high;
  logic                                  capture_valid;
  logic                                  valid_15;
  logic                                  valid_16;
  logic                                  valid_17;
  logic                                  valid_18;
  logic                                  valid_19;
  logic                                  valid_20;
  logic                                  capture_low_clk;
  logic [PARTITIONS-1:0][1:0]            hit_low;
  logic [PARTITIONS-1:0][2*ID_WIDTH-1:0] id_low;
  logic [ID_WIDTH-1:0]                   capture_chunk_id;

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
    hit_low          <= match_hit;
    id_low           <= match_id;
    capture_chunk_id <= id_queue[id_read_pointer];
  end

  // --------------------------------------------------------------------------
  // Entry slices (load at edge 14, shift at edges 15 and 16)
  // --------------------------------------------------------------------------

  // Ways 0 and 1 come from id_low and ways 2 and 3 from the match inputs.
  // Only the low byte of slice_id reaches the compares. Chunk ends are at
  // least three cycles apart, so the next load comes at edge 17 at the
  // earliest, the edge that takes the last byte.
  logic [ENTRIES-1:0]                  entry_hit;
  logic [ENTRIES-1:0][ID_WIDTH-1:0]    entry_id;
  logic                                slice_shift;
  logic                                slice_load_clk;
  logic                                slice_shift_clk;
  logic [ENTRIES-1:0][SLICE_WIDTH-1:0] slice_id_top_next;
  logic [ENTRIES-1:0][LOW_WIDTH-1:0]   slice_id_next;
  logic [ENTRIES-1:0]                  slice_hit;
  logic [ENTRIES-1:0][SLICE_WIDTH-1:0] slice_id_top;
  logic [ENTRIES-1:0][LOW_WIDTH-1:0]   slice_id;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_entry
    assign entry_hit[WAYS*partition+0] = hit_low[partition][0];
    assign entry_hit[WAYS*partition+1] = hit_low[partition][1];
    assign entry_hit[WAYS*partition+2] = match_hit[partition][0];
    assign entry_hit[WAYS*partition+3] = match_hit[partition][1];
    assign entry_id[WAYS*partition+0]  = id_low[partition][ID_WIDTH-1:0];
    assign entry_id[WAYS*partition+1]  = id_low[partition][2*ID_WIDTH-1:ID_WIDTH];
    assign entry_id[WAYS*partition+2]  = match_id[partition][ID_WIDTH-1:0];
    assign entry_id[WAYS*partition+3]  = match_id[partition][2*ID_WIDTH-1:ID_WIDTH];
  end

  assign slice_shift = capture_valid | valid_15;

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

  // The load is selected by the absence of a shift, so that match_valid
  // reaches only the gate enable and not the select of 384 multiplexers.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_slice
    assign slice_id_top_next[entry] = entry_id[entry][ID_WIDTH-1:LOW_WIDTH];
    assign slice_id_next[entry]     = slice_shift ? {slice_id_top[entry], slice_id[entry][LOW_WIDTH-1:SLICE_WIDTH]}
                                                  : entry_id[entry][LOW_WIDTH-1:0];
  end

  always_ff @(posedge slice_load_clk) begin
    slice_hit    <= entry_hit;
    slice_id_top <= slice_id_top_next;
  end

  always_ff @(posedge slice_shift_clk) begin
    slice_id <= slice_id_next;
  end

  // --------------------------------------------------------------------------
  // Stages 15 to 17: compares and recency, one byte per stage
  // --------------------------------------------------------------------------

  logic                                compare_step;
  logic                                compare_clk;
  logic                                recency_low_clk;
  logic                                recency_middle_clk;
  logic                                recency_high_clk;
  logic [SLICE_WIDTH-1:0]              chunk_slice;
  logic [CROSS_PAIRS-1:0]              pair_match_next;
  logic [ENTRIES-1:0][SLICE_WIDTH-1:0] difference;
  logic [ENTRIES-1:0]                  borrow_next;
  logic [CROSS_PAIRS-1:0]              pair_match;
  logic [ENTRIES-1:0]                  borrow;
  logic [ENTRIES-1:0][SLICE_WIDTH-1:0] recency_low;
  logic [ENTRIES-1:0][SLICE_WIDTH-1:0] recency_middle;
  logic [ENTRIES-1:0][SLICE_WIDTH-1:0] recency_high;
  logic [ENTRIES-1:0][ID_WIDTH-1:0]    recency_17;
  logic [ENTRIES-1:0]                  hit_17;
  logic [ID_WIDTH-1:0]                 chunk_id_15;

  assign compare_step = capture_valid | valid_15 | valid_16;

  // The first byte starts each match afresh
  for (genvar low = 0; low < ENTRIES; low++) begin : gen_compare_low
    for (genvar high = low + 1; high < ENTRIES; high++) begin : gen_compare_high
      if (low / WAYS != high / WAYS) begin : gen_cross
        localparam int INDEX = cross_pair_index(low, high);
        assign pair_match_next[INDEX] = slice_hit[low] & slice_hit[high]
                                      & (slice_id[low][SLICE_WIDTH-1:0] == slice_id[high][SLICE_WIDTH-1:0])
                                      & (capture_valid | pair_match[INDEX]);
      end
    end
  end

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

  // Newest base first: the smallest (chunk ID - base ID) mod 2^24
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_recency
    assign {borrow_next[entry], difference[entry]} = {1'b0, chunk_slice}
                                                   - {1'b0, slice_id[entry][SLICE_WIDTH-1:0]}
                                                   - {{SLICE_WIDTH{1'b0}}, borrow[entry] & !capture_valid};
    assign recency_17[entry] = {recency_high[entry], recency_middle[entry], recency_low[entry]};
  end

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

  always_ff @(posedge compare_clk) begin
    pair_match <= pair_match_next;
    borrow     <= borrow_next;
  end

  always_ff @(posedge recency_low_clk) begin
    recency_low <= difference;
    chunk_id_15 <= capture_chunk_id;
  end

  always_ff @(posedge recency_middle_clk) begin
    recency_middle <= difference;
  end

  always_ff @(posedge recency_high_clk) begin
    recency_high <= difference;
    hit_17       <= slice_hit;
  end

  // --------------------------------------------------------------------------
  // Stage 18: counts and pairwise recency within each group
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0][ENTRIES-1:0]         same_base;
  logic [ENTRIES-1:0][2:0]                 count_next;
  logic [GROUPS-1:0][GROUP_PAIRS-1:0]      newer_next;
  logic                                    stage_18_clk;
  logic [ENTRIES-1:0][2:0]                 count_18;
  logic [GROUPS-1:0][GROUP_PAIRS-1:0]      newer_18;
  logic [ENTRIES-1:0][ID_WIDTH-1:0]        recency_18;
  logic [ID_WIDTH-1:0]                     chunk_id_18;

  for (genvar row = 0; row < ENTRIES; row++) begin : gen_same_row
    for (genvar column = 0; column < ENTRIES; column++) begin : gen_same_column
      if (row / WAYS == column / WAYS) begin : gen_own
        assign same_base[row][column] = 1'b0;
      end else if (row < column) begin : gen_upper
        assign same_base[row][column] = pair_match[cross_pair_index(row, column)];
      end else begin : gen_lower
        assign same_base[row][column] = pair_match[cross_pair_index(column, row)];
      end
    end
  end

  // A partition counts once, however many of its ways hold the base
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_count
    logic [PARTITIONS-1:0] partition_match;

    for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_partition
      assign partition_match[partition] = |same_base[entry][WAYS*partition +: WAYS];
    end

    always_comb begin
      count_next[entry] = {2'd0, hit_17[entry]};
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        count_next[entry] = count_next[entry] + {2'd0, partition_match[partition]};
      end
    end
  end

  // newer bit of pair (a, b), a < b: entry b is strictly newer than entry a
  for (genvar group = 0; group < GROUPS; group++) begin : gen_newer_group
    for (genvar low = 0; low < GROUP_SIZE; low++) begin : gen_newer_low
      for (genvar high = low + 1; high < GROUP_SIZE; high++) begin : gen_newer_high
        assign newer_next[group][group_pair_index(low, high)] =
          recency_17[GROUP_SIZE*group+high] < recency_17[GROUP_SIZE*group+low];
      end
    end
  end

  rse_clock_gate u_stage_18_gate (
    .clk         (clk),
    .enable      (valid_17),
    .test_enable (scan_en),
    .gated_clk   (stage_18_clk)
  );

  // The next chunk rewrites recency_low at edge 18 at the earliest, so the
  // group stage reads this copy.
  always_ff @(posedge stage_18_clk) begin
    count_18    <= count_next;
    newer_18    <= newer_next;
    recency_18  <= recency_17;
    chunk_id_18 <= chunk_id_15;
  end

  // --------------------------------------------------------------------------
  // Stage 19: best entry of each group
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0][2:0]          group_count_next;
  logic [GROUPS-1:0][ID_WIDTH-1:0] group_recency_next;
  logic                            stage_19_clk;
  logic [GROUPS-1:0][2:0]          group_count;
  logic [GROUPS-1:0][ID_WIDTH-1:0] group_recency;
  logic [ID_WIDTH-1:0]             chunk_id_19;

  // Higher count first, then newer. Equal keys mean equal base IDs, and the
  // lower index takes such a tie so that exactly one entry wins.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group_select
    logic [GROUP_SIZE-1:0][2:0]            count;
    logic [GROUP_SIZE-1:0][ID_WIDTH-1:0]   recency;
    logic [GROUP_SIZE-1:0][GROUP_SIZE-1:0] beats;
    logic [GROUP_SIZE-1:0]                 winner;

    assign count   = count_18[GROUP_SIZE*group +: GROUP_SIZE];
    assign recency = recency_18[GROUP_SIZE*group +: GROUP_SIZE];

    // beats[i][j]: entry i is ranked above entry j
    for (genvar entry = 0; entry < GROUP_SIZE; entry++) begin : gen_entry
      for (genvar other = 0; other < GROUP_SIZE; other++) begin : gen_other
        if (other < entry) begin : gen_after
          assign beats[entry][other] = (count[entry] > count[other])
                                     | ((count[entry] == count[other]) & newer_18[group][group_pair_index(other, entry)]);
        end else if (other > entry) begin : gen_before
          assign beats[entry][other] = !((count[other] > count[entry])
                                       | ((count[other] == count[entry]) & newer_18[group][group_pair_index(entry, other)]));
        end else begin : gen_self
          assign beats[entry][other] = 1'b1;
        end
      end

      assign winner[entry] = &beats[entry];
    end

    always_comb begin
      group_count_next[group]   = '0;
      group_recency_next[group] = '0;
      for (int entry = 0; entry < GROUP_SIZE; entry++) begin
        group_count_next[group]   = group_count_next[group] | ({3{winner[entry]}} & count[entry]);
        group_recency_next[group] = group_recency_next[group] | ({ID_WIDTH{winner[entry]}} & recency[entry]);
      end
    end
  end

  rse_clock_gate u_stage_19_gate (
    .clk         (clk),
    .enable      (valid_18),
    .test_enable (scan_en),
    .gated_clk   (stage_19_clk)
  );

  always_ff @(posedge stage_19_clk) begin
    group_count   <= group_count_next;
    group_recency <= group_recency_next;
    chunk_id_19   <= chunk_id_18;
  end

  // --------------------------------------------------------------------------
  // Stage 20: best of the four groups
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0][GROUPS-1:0] final_beats;
  logic [GROUPS-1:0]             final_winner;
  logic [2:0]                    winner_count_next;
  logic [ID_WIDTH-1:0]           winner_recency_next;
  logic                          stage_20_clk;
  logic [2:0]                    winner_count;
  logic [ID_WIDTH-1:0]           winner_recency;
  logic [ID_WIDTH-1:0]           chunk_id_20;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_final
    for (genvar other = 0; other < GROUPS; other++) begin : gen_other
      if (other < group) begin : gen_after
        assign final_beats[group][other] = (group_count[group] > group_count[other])
                                         | ((group_count[group] == group_count[other])
                                            & (group_recency[group] < group_recency[other]));
      end else if (other > group) begin : gen_before
        assign final_beats[group][other] = !((group_count[other] > group_count[group])
                                           | ((group_count[other] == group_count[group])
                                              & (group_recency[other] < group_recency[group])));
      end else begin : gen_self
        assign final_beats[group][other] = 1'b1;
      end
    end

    assign final_winner[group] = &final_beats[group];
  end

  always_comb begin
    winner_count_next   = '0;
    winner_recency_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      winner_count_next   = winner_count_next | ({3{final_winner[group]}} & group_count[group]);
      winner_recency_next = winner_recency_next | ({ID_WIDTH{final_winner[group]}} & group_recency[group]);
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
  assign result_valid    = valid_20;
  assign result_votes    = winner_count;
  assign result_base_id  = (winner_count == 3'd0) ? '0 : chunk_id_20 - winner_recency;
  assign result_chunk_id = chunk_id_20;

endmodule
