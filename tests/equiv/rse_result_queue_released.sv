// ============================================================================
// rse_result_queue_released.sv: result queue of release 1.1, reference
// ============================================================================

module rse_result_queue_released
  import rse_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      port_reset_n,
  input  logic                      scan_en,
  input  logic                      result_valid,
  input  logic [2:0]                result_votes,
  input  logic [CHUNK_ID_WIDTH-1:0] result_base_id,
  input  logic [CHUNK_ID_WIDTH-1:0] result_chunk_id,
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [CHUNK_ID_WIDTH-1:0] out_chunk_id,
  output logic [CHUNK_ID_WIDTH-1:0] out_base_id,
  output logic [2:0]                out_votes,
  output logic                      credit_return
);

  localparam int DEPTH = 8;

  logic [3:0]                                count;
  logic [2:0]                                write_pointer;
  logic [2:0]                                read_pointer;
  logic                                      valid_q;
  logic                                      pop;
  logic [3:0]                                count_next;
  logic [DEPTH-1:0]                          entry_clk;
  logic [DEPTH-1:0][2:0]                     entry_votes;
  logic [DEPTH-1:0][CHUNK_ID_WIDTH-1:0]      entry_base_id;
  logic [DEPTH-1:0][CHUNK_ID_WIDTH-1:0]      entry_chunk_id;

  // Handshake
  // The issue stage holds one credit per entry, so a write never finds the
  // queue full. out_valid falls with the synchronizer output, a cycle ahead
  // of the local reset copy that clears the queue.
  assign out_valid  = valid_q & port_reset_n;
  assign pop        = out_valid & out_ready;
  assign count_next = count + {3'd0, result_valid} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count         <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      valid_q       <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer + {2'd0, result_valid};
      read_pointer  <= read_pointer + {2'd0, pop};
      valid_q       <= count_next != 4'd0;
      credit_return <= pop;
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (result_valid & (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [2:0]                votes;
    logic [CHUNK_ID_WIDTH-1:0] base_id;
    logic [CHUNK_ID_WIDTH-1:0] chunk_id;

    always_ff @(posedge entry_clk[entry]) begin
      votes    <= result_votes;
      base_id  <= result_base_id;
      chunk_id <= result_chunk_id;
    end

    assign entry_votes[entry]    = votes;
    assign entry_base_id[entry]  = base_id;
    assign entry_chunk_id[entry] = chunk_id;
  end

  // Head
  assign out_votes    = entry_votes[read_pointer];
  assign out_base_id  = entry_base_id[read_pointer];
  assign out_chunk_id = entry_chunk_id[read_pointer];

endmodule
