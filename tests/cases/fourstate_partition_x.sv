// ============================================================================
// fourstate_partition_x.sv: unknown cfg_busy for the partition X check
// ============================================================================

`timescale 1ns/1ps

// Bad input of tests/fourstate/run.sh --self-test, which must report exactly
// this X. cfg_busy is forced unknown for one cycle after edge 3 of the
// post-reset sweep, where a clean partition drives 1.
module fourstate_partition_x;

  initial begin
    wait (rse_partition_fourstate_tb.release_edge == 3);
    #0.1;
    $display("FOURSTATE X forced on cfg_busy after edge 3");
    force rse_partition_fourstate_tb.dut.cfg_busy = 1'bx;
    @(posedge rse_partition_fourstate_tb.clk);
    #0.1;
    release rse_partition_fourstate_tb.dut.cfg_busy;
  end

endmodule
