// ============================================================================
// rse_result_queue_no_bypass.sv: result queue without the pop bypass
// ============================================================================

module rse_result_queue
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
  localparam int WIDTH = 3 + 2 * CHUNK_ID_WIDTH;

  logic [3:0]                  count;
  logic [2:0]                  write_pointer;
  logic [2:0]                  next_read_pointer;
  logic                        valid_q;
  logic                        pop;
  logic [3:0]                  count_next;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entry_result;
  logic [WIDTH-1:0]            write_result;
  logic [WIDTH-1:0]            hold_result;
  logic [WIDTH-1:0]            pop_result;
  logic [WIDTH-1:0]            head;

  // Handshake
  // The issue stage holds one credit per entry, so a write never finds the
  // queue full. out_valid falls with the synchronizer output, a cycle ahead
  // of the local reset copy that clears the queue.
  assign out_valid  = valid_q & port_reset_n;
  assign pop        = out_valid & out_ready;
  assign count_next = count + {3'd0, result_valid} - {3'd0, pop};

  // next_read_pointer addresses the entry behind the head
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count             <= 4'd0;
      write_pointer     <= 3'd0;
      next_read_pointer <= 3'd1;
      valid_q           <= 1'b0;
      credit_return     <= 1'b0;
    end else begin
      count             <= count_next;
      write_pointer     <= write_pointer + {2'd0, result_valid};
      next_read_pointer <= next_read_pointer + {2'd0, pop};
      valid_q           <= count_next != 4'd0;
      credit_return     <= pop;
    end
  end

  // Entries
  assign write_result = {result_votes, result_base_id, result_chunk_id};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (result_valid & (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] result;

    always_ff @(posedge entry_clk[entry]) begin
      result <= write_result;
    end

    assign entry_result[entry] = result;
  end

  // Head
  // Both candidates are settled without out_ready, and pop selects between
  // them in one 2:1 level ahead of the head flops. An empty queue lets the
  // head follow the write data, and a pop from one entry takes the write of
  // the same cycle, because that write fills the entry behind the head.
  assign hold_result = valid_q ? head : write_result;
  // Fault: a pop from one entry takes the stale entry behind the head
  assign pop_result  = entry_result[next_read_pointer];

  always_ff @(posedge clk) begin
    head <= pop ? pop_result : hold_result;
  end

  assign {out_votes, out_base_id, out_chunk_id} = head;

endmodule
