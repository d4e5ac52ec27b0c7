// ============================================================================
// rse_config_column.sv: configuration bus of one column
// ============================================================================

module rse_config_column (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            link_more,
  input  logic [8:0]      link_data,
  input  logic            link_clear,
  output logic            cfg_valid,
  output logic            cfg_write,
  output logic            cfg_clear,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [1:0][7:0] cfg_rdata,
  input  logic [1:0]      cfg_busy,
  input  logic [7:0]      west_rdata,
  input  logic            west_busy,
  output logic [7:0]      east_rdata,
  output logic            east_busy
);

  // --------------------------------------------------------------------------
  // Command assembly
  // --------------------------------------------------------------------------

  // A beat is on the link while link_more is high and in the cycle after it
  // falls, which carries the last beat. The command is complete one edge
  // later, when cfg_valid is high for one cycle.
  logic        more_q;
  logic        beat_clk;
  logic [40:0] command;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      more_q    <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      more_q    <= link_more;
      cfg_valid <= more_q & !link_more;
      cfg_clear <= link_clear;
    end
  end

  rse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (link_more | more_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    command <= {command[31:0], link_data};
  end

  assign cfg_write = command[40];
  assign cfg_addr  = command[39:32];
  assign cfg_wdata = command[31:0];

  // --------------------------------------------------------------------------
  // Read data and busy return
  // --------------------------------------------------------------------------

  // Combined column by column on the way east. The register at the end of
  // the chain is in rse_control, so the return adds no cycle.
  assign east_rdata = west_rdata | cfg_rdata[0] | cfg_rdata[1];
  assign east_busy  = west_busy | cfg_busy[0] | cfg_busy[1];

endmodule
