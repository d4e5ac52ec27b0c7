// ============================================================================
// rse_voter_final.sv: best of the six partition winners
// ============================================================================

module rse_voter_final
  import rse_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      scan_en,
  input  logic                                      valid_19,
  input  logic [CHUNK_ID_WIDTH-1:0]                 chunk_id_19,
  input  logic [PARTITIONS-1:0][2:0]                partition_count,
  input  logic [PARTITIONS-1:0][CHUNK_ID_WIDTH-1:0] partition_recency,
  output logic                                      result_valid,
  output logic [2:0]                                result_votes,
  output logic [CHUNK_ID_WIDTH-1:0]                 result_base_id,
  output logic [CHUNK_ID_WIDTH-1:0]                 result_chunk_id
);

  localparam int ID_WIDTH = CHUNK_ID_WIDTH;

  // --------------------------------------------------------------------------
  // Stage 20: best of the six partitions
  // --------------------------------------------------------------------------

  logic [PARTITIONS-1:0][PARTITIONS-1:0] final_beats;
  logic [PARTITIONS-1:0]                 final_winner;
  logic [2:0]                            winner_count_next;
  logic [ID_WIDTH-1:0]                   winner_recency_next;
  logic                                  stage_20_clk;
  logic                                  valid_20;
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_20 <= 1'b0;
    end else begin
      valid_20 <= valid_19;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // The base ID is recovered from the winner's recency to avoid carrying 24
  // IDs through stages 18 to 20.
  assign result_valid    = valid_20;
  assign result_votes    = winner_count;
  assign result_base_id  = (winner_count == 3'd0) ? '0 : chunk_id_20 - winner_recency;
  assign result_chunk_id = chunk_id_20;

endmodule
