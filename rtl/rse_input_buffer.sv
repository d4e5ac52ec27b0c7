// ============================================================================
// rse_input_buffer.sv: two-entry skid buffer at the chunk port
// ============================================================================

module rse_input_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        stop,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,
  input  logic [1:0]  in_mask,
  input  logic        in_last,
  input  logic [23:0] in_id,
  output logic        head_valid,
  output logic [15:0] head_data,
  output logic        head_single,
  output logic        head_last,
  output logic [23:0] head_id,
  input  logic        head_pop
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             ready_q;
  logic             accept;
  logic [1:0]       entry_clk;
  logic [1:0][15:0] entry_data;
  logic [1:0]       entry_single;
  logic [1:0]       entry_last;
  logic [1:0][23:0] entry_id;

  // Handshake
  // The reset term drops in_ready as soon as the synchronized reset falls.
  assign in_ready = ready_q & reset_n;
  assign accept   = in_valid & in_ready;

  always_comb begin
    count_next = count;
    if (accept & !head_pop) begin
      count_next = count + 2'd1;
    end else if (!accept & head_pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ head_pop;
      ready_q       <= (count_next != 2'd2) & !stop;
    end
  end

  // Entries
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    rse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [15:0] data;
    logic        single;
    logic        last;
    logic [23:0] id;

    always_ff @(posedge entry_clk[entry]) begin
      data   <= in_data;
      single <= in_last & (in_mask == 2'b01);
      last   <= in_last;
      id     <= in_id;
    end

    assign entry_data[entry]   = data;
    assign entry_single[entry] = single;
    assign entry_last[entry]   = last;
    assign entry_id[entry]     = id;
  end

  // Head of the buffer
  assign head_valid  = count != 2'd0;
  assign head_data   = entry_data[read_pointer];
  assign head_single = entry_single[read_pointer];
  assign head_last   = entry_last[read_pointer];
  assign head_id     = entry_id[read_pointer];

endmodule
