// ============================================================================
// register_port_faults.sv: register port faults for the bench self-test
// ============================================================================

`timescale 1ns/1ps

// Bad inputs of tests/bench/selftest.sh. Each +fault=NAME overrides reg_ack or
// reg_rdata once, as seen by the top-level testbench, and the self-test
// expects the bench to report it. The faults wait for the first matching
// situation after the start-up reset.
module register_port_faults;

  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    wait (kohuhu_rse_tb.checks_armed);
    @(posedge kohuhu_rse_tb.rst_n);

    case (fault)

      // reg_ack rises inside rst_n for a pending request
      "rise_in_reset": begin
        do @(negedge kohuhu_rse_tb.rst_n); while (!kohuhu_rse_tb.reg_req || kohuhu_rse_tb.reg_ack);
        repeat (2) @(posedge kohuhu_rse_tb.reg_clk);
        inject_ack(1'b1);
      end

      // reg_ack rises at the second reg_clk edge after rst_n ends
      "rise_early": begin
        do @(posedge kohuhu_rse_tb.rst_n); while (!kohuhu_rse_tb.reg_req || kohuhu_rse_tb.reg_ack);
        repeat (2) @(posedge kohuhu_rse_tb.reg_clk);
        inject_ack(1'b1);
      end

      // reg_ack rises inside reg_rst_n
      "rise_in_register_reset": begin
        @(negedge kohuhu_rse_tb.reg_rst_n);
        @(posedge kohuhu_rse_tb.reg_clk);
        inject_ack(1'b1);
      end

      // reg_ack rises at the second reg_clk edge after reg_rst_n ends
      "rise_early_register": begin
        @(posedge kohuhu_rse_tb.reg_rst_n);
        repeat (2) @(posedge kohuhu_rse_tb.reg_clk);
        inject_ack(1'b1);
      end

      // reg_ack rises again after the request has ended
      "rise_without_request": begin
        @(negedge kohuhu_rse_tb.reg_ack);
        @(posedge kohuhu_rse_tb.reg_clk);
        inject_ack(1'b1);
      end

      // reg_ack rises between reg_clk edges
      "rise_between_edges": begin
        @(posedge kohuhu_rse_tb.reg_req);
        #1.0;
        inject_ack(1'b1);
      end

      // reg_ack falls between reg_clk edges once the request has ended
      "fall_between_edges": begin
        do @(negedge kohuhu_rse_tb.reg_req); while (!kohuhu_rse_tb.reg_ack);
        #1.0;
        inject_ack(1'b0);
      end

      // An acknowledged request held through a core reset loses reg_ack for one
      // cycle near the end of the reset and gets it again
      "fall_in_reset": begin
        do begin
          do @(negedge kohuhu_rse_tb.rst_n); while (!kohuhu_rse_tb.reg_req || !kohuhu_rse_tb.reg_ack);
          repeat (3) @(posedge kohuhu_rse_tb.reg_clk);
        end while (!kohuhu_rse_tb.reg_req);
        inject_ack(1'b0);
      end

      // The read data of a held read changes inside rst_n
      "rdata_in_reset": begin
        do @(negedge kohuhu_rse_tb.rst_n);
        while (!kohuhu_rse_tb.reg_req || !kohuhu_rse_tb.reg_ack || kohuhu_rse_tb.reg_write);
        @(posedge kohuhu_rse_tb.reg_clk);
        inject_rdata(~kohuhu_rse_tb.reg_rdata);
      end

      // The read data changes while no request is acknowledged
      "rdata_between_reads": begin
        @(negedge kohuhu_rse_tb.reg_ack);
        #1.0;
        inject_rdata(~kohuhu_rse_tb.reg_rdata);
      end

      // A read left pending by rst_n returns the upper half of its word and zeros
      "rdata_mixed": begin
        do @(negedge kohuhu_rse_tb.rst_n);
        while (!kohuhu_rse_tb.reg_req || kohuhu_rse_tb.reg_ack || kohuhu_rse_tb.reg_write);
        @(posedge kohuhu_rse_tb.reg_ack);
        inject_rdata({kohuhu_rse_tb.reg_rdata[31:16], 16'h0});
      end

      "": begin
      end

      default: begin
        $display("BENCH FAIL unknown fault %s", fault);
        $finish(0);
      end
    endcase
  end

  task automatic inject_ack(input logic value);
    $display("FAULT %s at %0.3f ns", fault, $realtime);
    force kohuhu_rse_tb.reg_ack = value;
    @(posedge kohuhu_rse_tb.reg_clk);
    release kohuhu_rse_tb.reg_ack;
  endtask

  // Held until the next request rises
  task automatic inject_rdata(input logic [31:0] value);
    $display("FAULT %s at %0.3f ns", fault, $realtime);
    force kohuhu_rse_tb.reg_rdata = value;
    @(posedge kohuhu_rse_tb.reg_req);
    release kohuhu_rse_tb.reg_rdata;
  endtask

endmodule

bind kohuhu_rse_tb register_port_faults faults ();
