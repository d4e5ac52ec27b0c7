// ============================================================================
// match_valid_fault.sv: partition match skew for the bench self-test
// ============================================================================

`timescale 1ns/1ps

// Bad input of tests/bench/selftest.sh. With +partition_fault=match_valid_skew,
// partition 4 drops match_valid in the last cycle of the fifth lookup, while
// the other five partitions return it. The self-test expects the bench to
// report the disagreement. The plusarg is separate from +fault, so that this
// module can be bound next to the register port faults.
module match_valid_fault;

  string fault;

  initial begin
    if (!$value$plusargs("partition_fault=%s", fault)) begin
      fault = "";
    end
    wait (kohuhu_rse_tb.checks_armed);
    @(posedge kohuhu_rse_tb.rst_n);

    case (fault)

      // Every lookup returns match_valid for two cycles, and lookups are at
      // least three cycles apart, so the tenth such cycle ends the fifth one
      "match_valid_skew": begin
        repeat (10) begin
          do @(negedge kohuhu_rse_tb.clk); while (kohuhu_rse_tb.dut.match_valid != '1);
        end
        inject_skew();
      end

      "": begin
      end

      default: begin
        $display("BENCH FAIL unknown partition fault %s", fault);
        $finish(0);
      end
    endcase
  end

  // Held from one falling clk edge to the next, on partition 4's port. Verilator
  // keeps a released output at its forced value until the partition next
  // writes it, so the port is forced low in the last cycle of a lookup, after
  // which every partition is low in any case.
  task automatic inject_skew();
    $display("FAULT %s at %0.3f ns, partition 4 match_valid low", fault, $realtime);
    force kohuhu_rse_tb.dut.u_partition_4.match_valid = 1'b0;
    @(negedge kohuhu_rse_tb.clk);
    release kohuhu_rse_tb.dut.u_partition_4.match_valid;
  endtask

endmodule

bind kohuhu_rse_tb match_valid_fault partition_faults ();
