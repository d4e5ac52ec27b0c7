// ============================================================================
// partition_reset_models.sv: clock gate and table macro for the proof
// ============================================================================

// Clock gate as an enable. The proof rewrites every flop on a gated clock
// into a flop on clk that loads while this output is 1, which is the value
// that the latch holds at the rising edge.
module rse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_clk;
  assign unused_clk = clk;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gated_clk = enable | test_enable;

endmodule

// Table memory wrapper, cut out of both partitions. Its read data becomes an
// input shared by both, and its pins become compared outputs.
(* blackbox *)
module rse_sram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule
