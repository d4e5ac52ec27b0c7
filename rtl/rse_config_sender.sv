// ============================================================================
// rse_config_sender.sv: configuration command serializer onto the spine
// ============================================================================

module rse_config_sender (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        send,
  input  logic        send_write,
  input  logic [7:0]  send_addr,
  input  logic [31:0] send_wdata,
  input  logic        clear,
  output logic        link_more,
  output logic [8:0]  link_data,
  output logic        link_clear
);

  localparam int WIDTH      = 9;
  localparam int BEATS      = 5;
  localparam int FRAME_BITS = WIDTH * BEATS;

  // --------------------------------------------------------------------------
  // Beat count
  // --------------------------------------------------------------------------

  // link_more is high with every beat but the last, so that a receiver finds
  // the end of a frame without a counter of its own. A send restarts the
  // frame. The register port's handshake puts at least seven edges between
  // two accesses, so a frame is never cut short.
  logic [2:0] remaining;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remaining  <= 3'd0;
      link_more  <= 1'b0;
      link_clear <= 1'b0;
    end else begin
      if (send) begin
        remaining <= 3'(BEATS - 1);
      end else if (remaining != 3'd0) begin
        remaining <= remaining - 3'd1;
      end
      link_more  <= send | (remaining > 3'd1);
      link_clear <= clear;
    end
  end

  // --------------------------------------------------------------------------
  // Frame shift register
  // --------------------------------------------------------------------------

  // Most significant beat first. The four spare bits lead the first beat, so
  // a receiver keeps only the last 41 bits it has seen.
  logic                  frame_clk;
  logic [FRAME_BITS-1:0] frame;

  rse_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (send | (remaining != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (send) begin
      frame <= FRAME_BITS'({send_write, send_addr, send_wdata});
    end else begin
      frame <= frame << WIDTH;
    end
  end

  assign link_data = frame[FRAME_BITS-1 -: WIDTH];

endmodule
