// ============================================================================
// rse_issue.sv: beat issue with chunk-end spacing and result credits
// ============================================================================

module rse_issue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        stop,
  input  logic        credit_return,
  input  logic        head_valid,
  input  logic [15:0] head_data,
  input  logic        head_single,
  input  logic        head_last,
  input  logic [23:0] head_id,
  output logic        head_pop,
  output logic        issue_valid,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_single,
  output logic [15:0] issue_data,
  output logic [23:0] issue_id
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [3:0] credits;
  logic [1:0] recent_last;
  logic       first_pending;
  logic       chunk_end_allowed;
  logic       fire;
  logic       take_credit;
  logic       issue_clk;

  // Issue decision
  // A chunk end waits until the two previous issue edges carried no chunk end
  // and a result queue entry is reserved for it.
  assign chunk_end_allowed = (recent_last == 2'b00) & (credits != 4'd0);
  assign fire              = head_valid & !stop & (!head_last | chunk_end_allowed);
  assign take_credit       = fire & head_last;
  assign head_pop          = fire;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits       <= CREDITS;
      recent_last   <= 2'b00;
      first_pending <= 1'b1;
      issue_valid   <= 1'b0;
    end else begin
      credits       <= credits - {3'd0, take_credit} + {3'd0, credit_return};
      recent_last   <= {recent_last[0], take_credit};
      issue_valid   <= fire;
      if (fire) begin
        first_pending <= head_last;
      end
    end
  end

  // Issue register
  rse_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_first  <= first_pending;
    issue_last   <= head_last;
    issue_single <= head_single;
    issue_data   <= head_data;
    issue_id     <= head_id;
  end

endmodule
