// ============================================================================
// result_queue_miter.sv: released against current result queue
// ============================================================================

module result_queue_miter
  import rse_pkg::*;
(
  input logic                clk,
  input logic                reset_n,
  input logic                port_reset_n,
  input logic                result_valid,
  input logic [2:0]          result_votes,
  input logic [CHUNK_ID_WIDTH-1:0] result_base_id,
  input logic [CHUNK_ID_WIDTH-1:0] result_chunk_id,
  input logic                out_ready
);

  // Start in reset
  // Every queue flop starts at an arbitrary value, and the first edge
  // samples reset_n low.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!reset_n);
  end

  // Queues
  logic                released_out_valid;
  logic [CHUNK_ID_WIDTH-1:0] released_out_chunk_id;
  logic [CHUNK_ID_WIDTH-1:0] released_out_base_id;
  logic [2:0]          released_out_votes;
  logic                released_credit_return;
  logic                current_out_valid;
  logic [CHUNK_ID_WIDTH-1:0] current_out_chunk_id;
  logic [CHUNK_ID_WIDTH-1:0] current_out_base_id;
  logic [2:0]          current_out_votes;
  logic                current_credit_return;

  rse_result_queue_released u_released (
    .clk             (clk),
    .reset_n         (reset_n),
    .port_reset_n    (port_reset_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result_votes    (result_votes),
    .result_base_id  (result_base_id),
    .result_chunk_id (result_chunk_id),
    .out_valid       (released_out_valid),
    .out_ready       (out_ready),
    .out_chunk_id    (released_out_chunk_id),
    .out_base_id     (released_out_base_id),
    .out_votes       (released_out_votes),
    .credit_return   (released_credit_return)
  );

  rse_result_queue u_current (
    .clk             (clk),
    .reset_n         (reset_n),
    .port_reset_n    (port_reset_n),
    .scan_en         (1'b0),
    .result_valid    (result_valid),
    .result_votes    (result_votes),
    .result_base_id  (result_base_id),
    .result_chunk_id (result_chunk_id),
    .out_valid       (current_out_valid),
    .out_ready       (out_ready),
    .out_chunk_id    (current_out_chunk_id),
    .out_base_id     (current_out_base_id),
    .out_votes       (current_out_votes),
    .credit_return   (current_credit_return)
  );

  // Credit protocol
  // The issue stage never writes while eight results wait. The occupancy is
  // counted from the ports, so that neither queue's own count is trusted.
  logic [3:0] occupancy;

  always_ff @(posedge clk) begin
    if (!reset_n) occupancy <= 4'd0;
    else          occupancy <= occupancy + {3'd0, result_valid}
                               - {3'd0, released_out_valid & out_ready};
  end

  always_comb begin
    if (started && reset_n && occupancy == 4'd8) assume (!result_valid);
  end

  // Queue state
  // These relations make the comparison inductive, so that the solver need
  // not find them. They name internal signals of both queues.
  logic [2:0]                         released_read_pointer;
  logic [3:0]                         released_count;
  logic [2:0]                         released_distance [8];
  logic [2+2*CHUNK_ID_WIDTH:0]        released_entry [8];

  assign released_read_pointer = u_released.read_pointer;
  assign released_count        = u_released.count;

  for (genvar entry = 0; entry < 8; entry++) begin : gen_entry
    assign released_distance[entry] = 3'(entry) - released_read_pointer;
    assign released_entry[entry]    = {u_released.entry_votes[entry], u_released.entry_base_id[entry],
                                       u_released.entry_chunk_id[entry]};

    always_comb begin
      if (started && {1'b0, released_distance[entry]} < released_count) begin
        assert (u_current.entry_result[entry] == released_entry[entry]);
      end
    end
  end

  always_comb begin
    if (started) begin
      assert (released_count <= 4'd8);
      assert (occupancy == released_count);
      assert (u_released.valid_q == (released_count != 4'd0));
      assert (u_released.write_pointer == released_read_pointer + released_count[2:0]);
      assert (u_current.count == released_count);
      assert (u_current.valid_q == u_released.valid_q);
      assert (u_current.write_pointer == u_released.write_pointer);
      assert (u_current.next_read_pointer == released_read_pointer + 3'd1);
      if (released_count != 4'd0) begin
        assert (u_current.head == released_entry[released_read_pointer]);
      end
    end
  end

  // Comparison
  // The data outputs are compared only while out_valid is 1, because the
  // result port defines them only then.
  always_comb begin
    if (started) begin
      assert (current_out_valid == released_out_valid);
      assert (current_credit_return == released_credit_return);
      if (released_out_valid) begin
        assert ({current_out_votes, current_out_base_id, current_out_chunk_id}
                == {released_out_votes, released_out_base_id, released_out_chunk_id});
      end
    end
  end

endmodule
