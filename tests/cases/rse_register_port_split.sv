// ============================================================================
// rse_register_port_split.sv: register port before the reset mend
// ============================================================================

// Bad input of tests/regport/run.sh --self-test, synthesized in place of
// rtl/rse_register_port.sv. It is the port before the reset mend, unchanged
// apart from this banner. An asynchronously falling reset signal reaches
// several state elements at one reg_clk edge, which can take different values
// of it:
// * ack_take = request_q & ack_sync & core_active feeds request_q, ack_q and
//   the enable of u_rdata_gate. When rst_n falls just before the edge that
//   takes an acknowledge, a read can be acknowledged with the previous read's
//   word, or performed again after the reset and its acknowledge given to the
//   next request, which is then never performed.
// * reg_reset_n decides both request_q's reset and hold_load. When reg_rst_n
//   falls just before the edge that captures a request, request_q can be set
//   while the holding registers keep the previous request, which the clk side
//   then performs again.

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
  logic        core_active;
  logic        request_q;
  logic        hold_load;
  logic        hold_clk;
  logic        write_hold;
  logic [7:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        ack_level;
  logic        ack_sync;
  logic        ack_q;
  logic        rdata_load;
  logic        rdata_clk;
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

  // Request and acknowledge
  // request_q is the request seen by the clk side. It falls once the
  // acknowledge is taken, so a core reset after the acknowledge never repeats
  // the access. ack_q holds reg_ack until the master lowers reg_req, and a new
  // request waits until the clk side has cleared its acknowledge.
  logic request_start;
  logic ack_take;

  assign request_start = reg_req & !request_q & !ack_q & !ack_sync;
  assign ack_take      = request_q & ack_sync & core_active;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (ack_take) begin
        request_q <= 1'b0;
      end else if (request_start) begin
        request_q <= 1'b1;
      end
      if (ack_take) begin
        ack_q <= 1'b1;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Holding registers
  // They have no reset and load only on the edge that raises the request,
  // so the clk side never sees the master's bus change under a request.
  assign hold_load = request_start & reg_reset_n;

  rse_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold <= reg_write;
    addr_hold  <= reg_addr;
    wdata_hold <= reg_wdata;
  end

  rse_synchronizer u_ack_synchronizer (
    .clk      (reg_clk),
    .reset_n  (reg_reset_n),
    .data_in  (ack_level),
    .data_out (ack_sync)
  );

  // Read data
  // read_data has been stable for two reg_clk edges when the synchronized
  // acknowledge rises, which qualifies this crossing.
  assign rdata_load = ack_take & !write_hold;

  rse_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_data;
  end

  assign reg_ack = ack_q & reg_reset_n;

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
