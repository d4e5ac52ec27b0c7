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

  localparam int ID_WIDTH       = CHUNK_ID_WIDTH;
  localparam int ROWS           = 2;
  localparam int COLUMNS        = PARTITIONS / ROWS;
  localparam int CENTRE         = COLUMNS / 2;
  localparam int COLUMN_ENTRIES = ROWS * WAYS;
  localparam int SLICE_WIDTH    = 8;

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

  // Column c holds partition c in the south row and partition c + 3 in the
  // north row. Entry 4r + w of a column is way w of its row r partition.
  // Only these groups leave a column: the hit and low slice byte of its
  // entries, which go to its two compare pairs, the partial counts coming back
  // from those pairs and the two partition winners. pair_count[c][0] comes
  // from the pair with the lower of the other two columns.
  logic [COLUMNS-1:0][COLUMN_ENTRIES-1:0]                  column_hit;
  logic [COLUMNS-1:0][COLUMN_ENTRIES-1:0][SLICE_WIDTH-1:0] column_byte;
  logic [COLUMNS-1:0][1:0][COLUMN_ENTRIES-1:0][1:0]        pair_count;
  logic [COLUMNS-1:0][ROWS-1:0][2:0]                       column_count;
  logic [COLUMNS-1:0][ROWS-1:0][ID_WIDTH-1:0]              column_recency;
  logic [PARTITIONS-1:0][2:0]                              partition_count;
  logic [PARTITIONS-1:0][ID_WIDTH-1:0]                     partition_recency;

  rse_voter_column u_column_0 (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .match_valid       ({match_valid[COLUMNS], match_valid[0]}),
    .match_hit         ({match_hit[COLUMNS], match_hit[0]}),
    .match_id          ({match_id[COLUMNS], match_id[0]}),
    .chunk_slice       (chunk_slice),
    .pair_count        (pair_count[0]),
    .entry_hit         (column_hit[0]),
    .entry_byte        (column_byte[0]),
    .partition_count   (column_count[0]),
    .partition_recency (column_recency[0])
  );

  rse_voter_column u_column_1 (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .match_valid       ({match_valid[COLUMNS+1], match_valid[1]}),
    .match_hit         ({match_hit[COLUMNS+1], match_hit[1]}),
    .match_id          ({match_id[COLUMNS+1], match_id[1]}),
    .chunk_slice       (chunk_slice),
    .pair_count        (pair_count[1]),
    .entry_hit         (column_hit[1]),
    .entry_byte        (column_byte[1]),
    .partition_count   (column_count[1]),
    .partition_recency (column_recency[1])
  );

  rse_voter_column u_column_2 (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .match_valid       ({match_valid[COLUMNS+2], match_valid[2]}),
    .match_hit         ({match_hit[COLUMNS+2], match_hit[2]}),
    .match_id          ({match_id[COLUMNS+2], match_id[2]}),
    .chunk_slice       (chunk_slice),
    .pair_count        (pair_count[2]),
    .entry_hit         (column_hit[2]),
    .entry_byte        (column_byte[2]),
    .partition_count   (column_count[2]),
    .partition_recency (column_recency[2])
  );

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_winner
    for (genvar row = 0; row < ROWS; row++) begin : gen_row
      assign partition_count[column+COLUMNS*row]   = column_count[column][row];
      assign partition_recency[column+COLUMNS*row] = column_recency[column][row];
    end
  end

  // --------------------------------------------------------------------------
  // Compares across columns (edges 15 to 17)
  // --------------------------------------------------------------------------

  // Each pair of columns has its own compares, placed between the two. Every
  // pair steps with the match_valid copies of the centre column's partitions,
  // which lie nearest to all three pairs.
  rse_voter_pair u_pair_01 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .match_valid  ({match_valid[CENTRE+COLUMNS], match_valid[CENTRE]}),
    .first_hit    (column_hit[0]),
    .first_byte   (column_byte[0]),
    .second_hit   (column_hit[1]),
    .second_byte  (column_byte[1]),
    .first_count  (pair_count[0][0]),
    .second_count (pair_count[1][0])
  );

  rse_voter_pair u_pair_12 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .match_valid  ({match_valid[CENTRE+COLUMNS], match_valid[CENTRE]}),
    .first_hit    (column_hit[1]),
    .first_byte   (column_byte[1]),
    .second_hit   (column_hit[2]),
    .second_byte  (column_byte[2]),
    .first_count  (pair_count[1][1]),
    .second_count (pair_count[2][1])
  );

  rse_voter_pair u_pair_02 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .match_valid  ({match_valid[CENTRE+COLUMNS], match_valid[CENTRE]}),
    .first_hit    (column_hit[0]),
    .first_byte   (column_byte[0]),
    .second_hit   (column_hit[2]),
    .second_byte  (column_byte[2]),
    .first_count  (pair_count[0][1]),
    .second_count (pair_count[2][0])
  );

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_15 <= 1'b0;
      valid_16 <= 1'b0;
      valid_17 <= 1'b0;
      valid_18 <= 1'b0;
      valid_19 <= 1'b0;
    end else begin
      valid_15 <= capture_valid;
      valid_16 <= valid_15;
      valid_17 <= valid_16;
      valid_18 <= valid_17;
      valid_19 <= valid_18;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 20 and result
  // --------------------------------------------------------------------------

  rse_voter_final u_final (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .valid_19          (valid_19),
    .chunk_id_19       (chunk_id_19),
    .partition_count   (partition_count),
    .partition_recency (partition_recency),
    .result_valid      (result_valid),
    .result_votes      (result_votes),
    .result_base_id    (result_base_id),
    .result_chunk_id   (result_chunk_id)
  );

endmodule
