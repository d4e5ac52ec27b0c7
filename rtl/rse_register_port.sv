// ============================================================================
// rse_register_port.sv: four-phase register port across clock domains
// ============================================================================

module rse_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        partition_ready,
  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // reg_clk side
  // --------------------------------------------------------------------------

  logic        reg_reset_n;
  logic        reg_reset_q;
  logic        core_active;
  logic        request_q;
  logic        hold_clk;
  logic        write_hold;
  logic [7:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        ack_level;
  logic        ack_sync;
  logic        ack_q;
  logic        rdata_clk;
  logic        commit_clk;
  logic [31:0] rdata_next;
  logic [31:0] rdata_last;
  logic [31:0] read_data;

  rse_reset_synchronizer u_reset_synchronizer (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reg_reset_n)
  );

  // Core reset seen in reg_clk
  // An acknowledge already inside the reg_clk stages when rst_n falls must not
  // be taken, so the core reset also blocks the acknowledge flop.
  rse_reset_synchronizer u_core_reset_synchronizer (
    .clk         (reg_clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_active)
  );

  // One register decides for each asynchronous reset
  // Both synchronizer outputs fall at any point of the cycle. Each is read at an
  // edge by one flop only: reg_reset_n by reg_reset_q, which resets the rest of
  // this side, and both by ack_q, which takes the acknowledge. Every other flop
  // follows these two, so no edge can split a decision between its loads.
  always_ff @(posedge reg_clk) begin
    reg_reset_q <= reg_reset_n;
  end

  // Request and acknowledge
  // request_q is the request seen by the clk side. It falls on the edge after
  // the acknowledge is taken, so a core reset after the acknowledge never
  // repeats the access. ack_q holds reg_ack until the master lowers reg_req
  // and request_q has fallen, and a new request waits until the clk side has
  // cleared its acknowledge.
  logic request_start;
  logic ack_take;
  logic rdata_load;
  logic rdata_commit;

  assign request_start = reg_req & !request_q & !ack_q & !ack_sync;
  assign ack_take      = request_q & ack_sync & core_active & reg_reset_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_q) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (ack_q) begin
        request_q <= 1'b0;
      end else if (request_start) begin
        request_q <= 1'b1;
      end
      if (ack_take) begin
        ack_q <= 1'b1;
      end else if (!reg_req & !request_q) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Holding registers
  // They have no reset and load only on the edge that raises the request,
  // so the clk side never sees the master's bus change under a request.
  rse_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (request_start & reg_reset_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold <= reg_write;
    addr_hold  <= reg_addr;
    wdata_hold <= reg_wdata;
  end

  // The pin drives this reset in test mode, as in the reset synchronizers,
  // so that scan shift never clears the acknowledge stages
  logic ack_reset_n;

  assign ack_reset_n = test_mode ? reg_reset_n : reg_reset_q;

  rse_synchronizer u_ack_synchronizer (
    .clk      (reg_clk),
    .reset_n  (ack_reset_n),
    .data_in  (ack_level),
    .data_out (ack_sync)
  );

  // Read data
  // rdata_next loads at every edge that may take an acknowledge, and read_data
  // has been stable for two reg_clk edges by then, which qualifies this
  // crossing. reg_rdata shows rdata_next from the edge that raises ack_q after
  // a read, and rdata_last takes the same word on the next edge, one edge
  // before ack_q can fall.
  assign rdata_load   = ack_sync & !ack_q;
  assign rdata_commit = ack_q & !write_hold;

  rse_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_next <= read_data;
  end

  rse_clock_gate u_commit_gate (
    .clk         (reg_clk),
    .enable      (rdata_commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    rdata_last <= rdata_next;
  end

  assign reg_rdata = (ack_q & !write_hold) ? rdata_next : rdata_last;
  assign reg_ack   = ack_q & reg_reset_n;

  // --------------------------------------------------------------------------
  // clk side
  // --------------------------------------------------------------------------

  logic request_sync;
  logic access_busy;
  logic orphan;
  logic read_data_clk;

  rse_synchronizer u_request_synchronizer (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  // One access per request
  assign access_start = request_sync & !access_busy & !ack_level & partition_ready;
  assign access_write = write_hold;
  assign access_addr  = addr_hold;
  assign access_wdata = wdata_hold;

  // An access whose request drops before it completes is finished but not
  // acknowledged, so a new request is never answered with old data.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      access_busy <= 1'b0;
      orphan      <= 1'b0;
      ack_level   <= 1'b0;
    end else begin
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (access_done) begin
        access_busy <= 1'b0;
      end
      if (access_start | access_done) begin
        orphan <= 1'b0;
      end else if (access_busy & !request_sync) begin
        orphan <= 1'b1;
      end
      ack_level <= request_sync & (ack_level | (access_busy & access_done & !orphan));
    end
  end

  rse_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= access_rdata;
  end

endmodule
