// ============================================================================
// regport_tb.sv: register port under resets that race its decisions
// ============================================================================

// Bench of tests/regport/run.sh. It drives the port's generic gate netlist,
// whose flops and latches take their inputs through the delays of one
// pattern (cells.v), and runs three scenarios, each first without a race
// reset (dry run, which finds the edge to aim at) and then with the reset
// falling at several offsets before that edge:
//
//   a  read A, read B, write C, read C. rst_n falls before the reg_clk edge
//      that takes the acknowledge of B, for 16 clk cycles or more.
//   b  write A, write B, read B, write C. reg_rst_n falls before the reg_clk
//      edge that captures B, or at the edge before or after it, for 4 reg_clk
//      cycles or more. The master drops B when it sees the reset.
//   c  read A, read B, read C, write D. reg_rst_n falls before the reg_clk
//      edge that takes the acknowledge of B. The master drops B.
//
// Every run starts with both resets. The checks (Kohuhu-RSE Interface,
// sections 6.1, 8.1 and 9) are
// listed at check_run. One line is printed for each failure:
//   FAIL pattern=P scenario=S offset=O kind=K: text
// and one line at the end:  PATTERN P phase N runs R failures F
//
// Plusargs: +delays=FILE (one hex delay in ps per cell ID, required),
// +pattern=NAME, +phase=N (reg_clk cycles by which every run starts later in
// the common period of the clocks), +scenarios=abc, +vcd=FILE, +trace.

`timescale 1ps/1fs

`ifndef REGPORT_CELLS
`define REGPORT_CELLS 1
`endif

module regport_tb;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  localparam real CLK_HALF    = 476.0;       // clk 0.952 ns
  localparam real REG_PERIOD  = 5000.0;      // reg_clk 5 ns
  localparam real REG_PHASE   = 414.214;     // first reg_clk edge, (sqrt(2) - 1) ns to the fs
  localparam real COMMON      = 595000.0;    // 625 clk and 119 reg_clk cycles
  localparam real SLOT        = 2.0 * COMMON; // one run, so that every run sees one clock phase
  localparam real TCO         = 150.0;       // master output delay after reg_clk
  localparam real WIRE_MAX    = 60.0;        // longest modelled wire
  localparam real RDATA_AFTER = 100.0;       // reg_rdata settles within this after the edge
  localparam real RST_MIN     = 16.0 * 952.0;            // rst_n: 16 clk cycles
  localparam real REG_RST_MIN = 20000.0;                 // reg_rst_n: 4 reg_clk, 16 clk cycles
  localparam real START_RESET = 31500.0;     // both resets at the start of a run
  localparam real MASTER_END  = 800000.0;    // master gives up this long after the run starts
  localparam real RUN_END     = 1000000.0;   // checks this long after the run starts
  localparam real EPS         = 0.0005;      // half a time step, for equal times

  // --------------------------------------------------------------------------
  // Delay pattern
  // --------------------------------------------------------------------------

  reg [7:0] delay_ps [0:`REGPORT_CELLS-1];
  reg       trace = 1'b0;   // +trace prints the events of each run

  // --------------------------------------------------------------------------
  // Port and its surroundings
  // --------------------------------------------------------------------------

  reg         clk = 1'b0;
  reg         reg_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         reg_rst_n = 1'b0;
  reg         reg_req = 1'b0;
  reg         reg_write = 1'b0;
  reg  [7:0]  reg_addr = 8'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        core_reset_n;
  reg         stage_reset_n = 1'b0;
  reg         partition_ready = 1'b0;
  reg         control_reset_n = 1'b0;
  wire        access_start;
  wire        access_write;
  wire [7:0]  access_addr;
  wire [31:0] access_wdata;
  wire        access_done;
  wire [31:0] access_rdata;

  always #(CLK_HALF) clk = ~clk;   // rises at 476 ps + n x 952 ps

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  rse_register_port dut (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .partition_ready (partition_ready),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // Core reset synchronizer of the clk side, the partitions' reset two flops
  // behind it and the command logic's reset copy one flop behind it, as in
  // rse_reset_pipeline
  rse_reset_synchronizer u_core_reset_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_reset_n)
  );

  always @(posedge clk) begin
    stage_reset_n   <= core_reset_n;
    partition_ready <= stage_reset_n;
    control_reset_n <= core_reset_n;
  end

  // --------------------------------------------------------------------------
  // Stand-in for the command logic
  // --------------------------------------------------------------------------

  // As rse_control: the command registers take the access at access_start, a
  // write completes one clk cycle later and a read eight. The register image
  // ignores the core reset. Every completed access is logged, with the core
  // reset epoch of the command logic (the count of its reset entries).

  reg  [31:0] image [0:255];
  reg         command_write;
  reg  [7:0]  command_addr;
  reg  [31:0] command_wdata;
  reg  [3:0]  step = 4'd0;
  reg         control_in_reset = 1'b0;
  integer     epoch = 0;

  assign access_done  = ((step == 4'd1) && command_write) || (step == 4'd8);
  assign access_rdata = (step == 4'd8) ? image[command_addr] : {16'hBAD0, 4'h0, step, command_addr};

  integer     n_perf;
  real        perf_time  [0:63];
  reg         perf_write [0:63];
  reg  [7:0]  perf_addr  [0:63];
  reg  [31:0] perf_data  [0:63];
  integer     perf_epoch [0:63];
  integer     perf_req   [0:63];

  always @(posedge clk) begin
    if (!control_reset_n) begin
      step <= 4'd0;
      if (!control_in_reset) epoch = epoch + 1;
      control_in_reset = 1'b1;
    end else begin
      control_in_reset = 1'b0;
      if (access_start) begin
        command_write <= access_write;
        command_addr  <= access_addr;
        command_wdata <= access_wdata;
        step          <= 4'd1;
      end else if (access_done) begin
        step <= 4'd0;
        if (n_perf < 64) begin
          perf_time[n_perf]  = $realtime;
          perf_write[n_perf] = command_write;
          perf_addr[n_perf]  = command_addr;
          perf_data[n_perf]  = command_write ? command_wdata : image[command_addr];
          perf_epoch[n_perf] = epoch;
          if (trace) $display("%0s %t performed %s 0x%02x data 0x%08x epoch %0d", tag(), $realtime,
                              command_write ? "write" : "read", command_addr, perf_data[n_perf], epoch);
        end
        n_perf = n_perf + 1;
        if (command_write) image[command_addr] = command_wdata;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string  pattern = "unnamed";
  string  scenarios = "abc";
  integer phase = 0;
  integer failures = 0;
  integer runs = 0;
  integer slot = 0;

  reg     active = 1'b0;       // a run is being recorded
  integer scenario;            // 0 a, 1 b, 2 c
  string  offset_label;
  real    run_start;

  // Requests of the run
  integer     n_req;
  reg         rq_write   [0:7];
  reg  [7:0]  rq_addr    [0:7];
  reg  [31:0] rq_wdata   [0:7];
  integer     rq_gap     [0:7];
  reg  [7:0]  rq_name    [0:7];
  real        rq_raise   [0:7];
  reg         rq_dropped [0:7];
  reg         rq_taken   [0:7];
  real        rq_take    [0:7];    // edge at which the master took reg_ack
  real        rq_ack     [0:7];    // last reg_ack rise during the request
  integer     rq_acks    [0:7];
  reg  [31:0] rq_rdata   [0:7];
  integer     cur = -1;            // request that reg_ack answers
  reg         master_done;

  // Resets of the run: signal (0 rst_n, 1 reg_rst_n), fall, rise
  integer n_rs;
  integer rs_sig  [0:3];
  real    rs_fall [0:3];
  real    rs_rise [0:3];

  // reg_ack rises and reg_rdata changes
  integer     n_rise;
  real        rise_time [0:63];
  integer     rise_req  [0:63];
  integer     n_change;
  real        change_time [0:63];
  reg  [31:0] change_old  [0:63];
  reg  [31:0] change_new  [0:63];

  // Edge to aim at, found by the dry run of each scenario
  real    target_rel [0:2];
  real    dry_raise_rel [0:2];
  real    capture_time;

  function string tag();
    tag = $sformatf("pattern=%0s scenario=%c offset=%0s", pattern, 8'h61 + scenario, offset_label);
  endfunction

  function string req_text(input integer i);
    if (rq_write[i]) req_text = $sformatf("write %s (0x%02x, 0x%08x)", rq_name[i], rq_addr[i], rq_wdata[i]);
    else             req_text = $sformatf("read %s (0x%02x)", rq_name[i], rq_addr[i]);
  endfunction

  function string perf_text(input integer p);
    perf_text = $sformatf("%s of 0x%02x data 0x%08x at %0.3f ns", perf_write[p] ? "write" : "read",
                          perf_addr[p], perf_data[p], (perf_time[p] - run_start) / 1000.0);
  endfunction

  function real rel_ns(input real t);
    rel_ns = (t - run_start) / 1000.0;
  endfunction

  task fail(input string kind, input string text);
    failures = failures + 1;
    $display("FAIL %0s kind=%0s: %0s", tag(), kind, text);
  endtask

  // First reg_clk edge strictly after t
  function real edge_after(input real t);
    real n;
    n = $floor((t - REG_PHASE) / REG_PERIOD + 1.0e-9) + 1.0;
    edge_after = REG_PHASE + n * REG_PERIOD;
  endfunction

  // The master sees reg_rst_n asserted at an edge at t if it fell before t
  function reg master_in_reset(input real t);
    integer k;
    master_in_reset = 1'b0;
    for (k = 0; k < n_rs; k = k + 1) begin
      if (rs_sig[k] == 1 && rs_fall[k] < t - EPS && t < rs_rise[k] + EPS) master_in_reset = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  reg        ack_prev = 1'b0;
  reg [31:0] rdata_prev = 32'bx;

  always @(reg_ack) begin
    if (active && ack_prev === 1'b0 && reg_ack === 1'b1) begin
      if (n_rise < 64) begin
        rise_time[n_rise] = $realtime;
        rise_req[n_rise]  = cur;
      end
      n_rise = n_rise + 1;
      if (cur >= 0) begin
        rq_acks[cur] = rq_acks[cur] + 1;
        rq_ack[cur]  = $realtime;
      end
      if (trace) $display("%0s %t reg_ack rises, request %0d", tag(), $realtime, cur);
    end
    ack_prev = reg_ack;
  end

  always @(reg_rdata) begin
    if (active && ^rdata_prev !== 1'bx) begin
      if (n_change < 64) begin
        change_time[n_change] = $realtime;
        change_old[n_change]  = rdata_prev;
        change_new[n_change]  = reg_rdata;
      end
      n_change = n_change + 1;
      if (trace) $display("%0s %t reg_rdata 0x%08x -> 0x%08x", tag(), $realtime, rdata_prev, reg_rdata);
    end
    rdata_prev = reg_rdata;
  end

  always @(access_addr) begin
    if (active && cur >= 0 && capture_time < 0.0 && access_addr === rq_addr[cur] && rq_name[cur] == "B")
      capture_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------

  // Four-phase master in reg_clk: it samples reg_ack at each edge and drives
  // its outputs TCO later. It takes reg_ack, lowers reg_req, and raises the
  // next request at once after it sees reg_ack low. When it sees reg_rst_n
  // asserted it drops its request and starts the next one in the first cycle
  // after the reset.
  task master_run(input real deadline);
    integer i;
    reg     waiting;
    i = 0;
    @(posedge reg_clk);
    while (master_in_reset($realtime)) @(posedge reg_clk);
    while (i < n_req && $realtime < deadline) begin
      repeat (rq_gap[i]) @(posedge reg_clk);
      #(TCO);
      reg_req     = 1'b1;
      reg_write   = rq_write[i];
      reg_addr    = rq_addr[i];
      reg_wdata   = rq_write[i] ? rq_wdata[i] : 32'hFFFF_FFFF;
      cur         = i;
      rq_raise[i] = $realtime;
      if (trace) $display("%0s %t master raises %0s", tag(), $realtime, req_text(i));
      waiting = 1'b1;
      while (waiting && $realtime < deadline) begin
        @(posedge reg_clk);
        if (master_in_reset($realtime)) begin
          #(TCO);
          reg_req       = 1'b0;
          rq_dropped[i] = 1'b1;
          cur           = -1;
          if (trace) $display("%0s %t master drops %0s", tag(), $realtime, req_text(i));
          @(posedge reg_clk);
          while (master_in_reset($realtime)) @(posedge reg_clk);
          waiting = 1'b0;
        end else if (reg_ack === 1'b1) begin
          rq_taken[i] = 1'b1;
          rq_take[i]  = $realtime;
          rq_rdata[i] = reg_rdata;
          if (trace) $display("%0s %t master takes reg_ack, reg_rdata 0x%08x", tag(), $realtime, reg_rdata);
          #(TCO);
          reg_req = 1'b0;
          waiting = 1'b1;
          while (waiting && $realtime < deadline) begin
            @(posedge reg_clk);
            if (master_in_reset($realtime)) begin
              while (master_in_reset($realtime)) @(posedge reg_clk);
              waiting = 1'b0;
            end else if (reg_ack === 1'b0) begin
              waiting = 1'b0;
            end
          end
        end
      end
      i = i + 1;
    end
    master_done = (i == n_req) && $realtime < deadline;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // * Every performed access is a request of this run, with its own address
  //   and data, performed after it was raised.
  // * No request is performed twice within one core reset epoch of the
  //   command logic. A request dropped under reg_rst_n is performed at most
  //   once.
  // * A request whose reg_ack the master took was performed before that
  //   reg_ack rose, and not again after it, and no rst_n fell between its
  //   last performance and the rise (beyond the longest wire). A read's
  //   reg_rdata at the take is the data of that last performance.
  // * Every request that the master did not drop is acknowledged, with
  //   exactly one reg_ack rise.
  // * reg_ack rises only while the master holds a request, and not from the
  //   longest wire after either reset falls until the third reg_clk edge after
  //   it rises (interface 8.1).
  // * reg_rdata changes only within 100 ps after a reg_clk edge at which
  //   reg_ack rises for a read.
  task check_run;
    integer i, p, k, last;
    real    ta, first, edge_time;
    reg     seen;
    for (p = 0; p < n_perf && p < 64; p = p + 1) begin
      perf_req[p] = -1;
      for (i = 0; i < n_req; i = i + 1) begin
        if (perf_write[p] === rq_write[i] && perf_addr[p] === rq_addr[i]) perf_req[p] = i;
      end
      i = perf_req[p];
      if (i < 0) begin
        fail("foreign", $sformatf("performed %0s, which no request of this run made", perf_text(p)));
      end else if (rq_write[i] && perf_data[p] !== rq_wdata[i]) begin
        fail("foreign", $sformatf("%0s performed with data 0x%08x at %0.3f ns", req_text(i), perf_data[p],
                                  rel_ns(perf_time[p])));
      end else if (rq_raise[i] < 0.0 || perf_time[p] < rq_raise[i]) begin
        fail("foreign", $sformatf("%0s performed at %0.3f ns before it was raised", req_text(i),
                                  rel_ns(perf_time[p])));
      end
    end
    if (n_perf > 64) fail("overflow", $sformatf("%0d accesses performed", n_perf));
    for (i = 0; i < n_req; i = i + 1) begin
      last = -1;
      for (p = 0; p < n_perf && p < 64; p = p + 1) begin
        if (perf_req[p] != i) continue;
        if (last >= 0 && perf_epoch[p] == perf_epoch[last])
          fail("repeat", $sformatf("%0s performed twice without a core reset between, at %0.3f and %0.3f ns",
                                   req_text(i), rel_ns(perf_time[last]), rel_ns(perf_time[p])));
        else if (last >= 0 && rq_dropped[i])
          fail("repeat", $sformatf("%0s, dropped under reg_rst_n, performed twice, at %0.3f and %0.3f ns",
                                   req_text(i), rel_ns(perf_time[last]), rel_ns(perf_time[p])));
        last = p;
      end
      if (rq_taken[i] && rq_acks[i] == 0) begin
        fail("ack_count", $sformatf("%0s took a reg_ack at %0.3f ns that did not rise during the request", req_text(i),
                                    rel_ns(rq_take[i])));
      end else if (rq_taken[i]) begin
        ta = rq_ack[i];
        last = -1;
        for (p = 0; p < n_perf && p < 64; p = p + 1) begin
          if (perf_req[p] != i) continue;
          if (perf_time[p] < ta) begin
            last = p;
          end else begin
            fail("repeat_after_ack", $sformatf("%0s performed again at %0.3f ns, after its reg_ack rose at %0.3f ns",
                                               req_text(i), rel_ns(perf_time[p]), rel_ns(ta)));
          end
        end
        if (last < 0) begin
          fail("ack_unperformed", $sformatf("%0s acknowledged at %0.3f ns but not performed before", req_text(i),
                                            rel_ns(ta)));
        end else begin
          for (k = 0; k < n_rs; k = k + 1) begin
            if (rs_sig[k] == 0 && rs_fall[k] > perf_time[last] && rs_fall[k] < ta - WIRE_MAX)
              fail("ack_stale", $sformatf("%0s acknowledged at %0.3f ns from its performance at %0.3f ns, before rst_n fell at %0.3f ns",
                                          req_text(i), rel_ns(ta), rel_ns(perf_time[last]), rel_ns(rs_fall[k])));
          end
          if (!rq_write[i] && rq_rdata[i] !== perf_data[last]) begin
            seen = 1'b0;
            for (p = 0; p < n_perf && p < 64; p = p + 1) begin
              if (!perf_write[p] && perf_req[p] != i && perf_data[p] === rq_rdata[i]) seen = 1'b1;
            end
            fail(seen ? "stale_rdata" : "wrong_rdata",
                 $sformatf("%0s returned 0x%08x%0s at its reg_ack, its own word is 0x%08x", req_text(i), rq_rdata[i],
                           seen ? " (the word of an earlier read)" : "", perf_data[last]));
          end
        end
        if (rq_acks[i] != 1)
          fail("ack_count", $sformatf("%0s saw %0d reg_ack rises", req_text(i), rq_acks[i]));
      end else if (!rq_dropped[i]) begin
        fail("never_acked", $sformatf("%0s %0s not acknowledged by %0.3f ns", req_text(i),
                                      rq_raise[i] < 0.0 ? "never raised," : "raised, but", MASTER_END / 1000.0));
      end
    end
    for (k = 0; k < n_rise && k < 64; k = k + 1) begin
      if (rise_req[k] < 0)
        fail("ack_no_request", $sformatf("reg_ack rose at %0.3f ns with no request", rel_ns(rise_time[k])));
      for (i = 0; i < n_rs; i = i + 1) begin
        first = rs_rise[i] > 0.0 ? edge_after(rs_rise[i]) + 2.0 * REG_PERIOD : 1.0e18;
        if (rise_time[k] > rs_fall[i] + WIRE_MAX + EPS && rise_time[k] < first - EPS)
          fail("ack_in_reset", $sformatf("reg_ack rose at %0.3f ns, %0s fell at %0.3f ns and rose at %0.3f ns",
                                         rel_ns(rise_time[k]), rs_sig[i] ? "reg_rst_n" : "rst_n",
                                         rel_ns(rs_fall[i]), rel_ns(rs_rise[i])));
      end
    end
    for (k = 0; k < n_change && k < 64; k = k + 1) begin
      // Changes within one time step count as one, from the value before
      // the step to the value after it (the gates have no delay)
      if (k + 1 < n_change && k + 1 < 64 && change_time[k + 1] < change_time[k] + EPS) begin
        change_old[k + 1] = change_old[k];
        continue;
      end
      if (change_new[k] === change_old[k]) continue;
      seen = 1'b0;
      for (i = 0; i < n_rise && i < 64; i = i + 1) begin
        if (rise_req[i] >= 0 && change_time[k] > rise_time[i] - EPS && change_time[k] < rise_time[i] + RDATA_AFTER + EPS) begin
          if (!rq_write[rise_req[i]]) seen = 1'b1;
        end
      end
      // reg_rst_n falling less than the longest wire before the edge that
      // takes a read's acknowledge can miss the acknowledge flop while it
      // already holds reg_ack low. reg_rdata then shows that read's own word
      // (Kohuhu-RSE Interface, section 8.1).
      edge_time = edge_after(change_time[k] - RDATA_AFTER);
      for (i = 0; i < n_rs && !seen; i = i + 1) begin
        if (rs_sig[i] == 1 && rs_fall[i] < edge_time && edge_time - rs_fall[i] < WIRE_MAX + EPS) begin
          last = -1;
          for (p = 0; p < n_perf && p < 64; p = p + 1) begin
            if (perf_time[p] < edge_time) last = p;
          end
          if (last >= 0 && !perf_write[last] && perf_data[last] === change_new[k]) seen = 1'b1;
        end
      end
      if (!seen)
        fail("rdata_change", $sformatf("reg_rdata changed from 0x%08x to 0x%08x at %0.3f ns with no reg_ack of a read rising",
                                       change_old[k], change_new[k], rel_ns(change_time[k])));
    end
    if (n_change > 64 || n_rise > 64) fail("overflow", "more than 64 reg_ack rises or reg_rdata changes");
    if (!master_done)
      fail("timeout", $sformatf("master not done by %0.3f ns", MASTER_END / 1000.0));
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Offsets: edge (0 the target, -1 the edge before, +1 the edge after) and
  // ps before that edge
  integer n_offsets [0:2];
  integer off_edge  [0:2][0:7];
  integer off_ps    [0:2][0:7];

  task add_request(input reg write, input reg [7:0] name, input integer gap);
    integer k;
    k = name - "A";
    rq_write[n_req] = write;
    rq_name[n_req]  = name;
    rq_addr[n_req]  = (16 + 4 * slot + k) & 8'hFF;
    rq_wdata[n_req] = 32'hD000_0000 | (slot << 16) | (n_req << 8) | rq_addr[n_req];
    rq_gap[n_req]   = gap;
    n_req = n_req + 1;
  endtask

  // One run of a scenario: offset index -1 is the dry run
  task run(input integer scen, input integer off);
    integer k, watched;
    real    target, fall, rise, minimum;
    scenario = scen;
    run_start = REG_PHASE + slot * SLOT + phase * REG_PERIOD + 1000.0;
    if (off < 0) offset_label = "dry";
    else offset_label = $sformatf("%0dps@%0s%0s", off_ps[scen][off], scen == 1 ? "capture" : "take",
                                  off_edge[scen][off] < 0 ? "-1" : off_edge[scen][off] > 0 ? "+1" : "");
    #(run_start - $realtime);

    // Requests: B is the one that the race reset meets
    n_req = 0;
    case (scen)
      0: begin add_request(0, "A", 2); add_request(0, "B", 3); add_request(1, "C", 0); add_request(0, "C", 0); end
      1: begin add_request(1, "A", 2); add_request(1, "B", 3); add_request(0, "B", 0); add_request(1, "C", 0); end
      default: begin add_request(0, "A", 2); add_request(0, "B", 3); add_request(0, "C", 0); add_request(1, "D", 0); end
    endcase
    watched = 1;
    for (k = 0; k < n_req; k = k + 1) begin
      rq_raise[k] = -1.0;
      rq_dropped[k] = 1'b0;
      rq_taken[k] = 1'b0;
      rq_take[k] = -1.0;
      rq_ack[k] = -1.0;
      rq_acks[k] = 0;
      rq_rdata[k] = 32'bx;
    end
    n_perf = 0;
    n_rise = 0;
    n_change = 0;
    cur = -1;
    capture_time = -1.0;
    master_done = 1'b0;

    // Resets: both at the start, then the race reset
    n_rs = 2;
    rs_sig[0] = 0; rs_fall[0] = run_start; rs_rise[0] = run_start + START_RESET;
    rs_sig[1] = 1; rs_fall[1] = run_start; rs_rise[1] = run_start + START_RESET;
    if (off >= 0) begin
      target  = run_start + target_rel[scen] + off_edge[scen][off] * REG_PERIOD;
      fall    = target - off_ps[scen][off];
      minimum = scen == 0 ? RST_MIN : REG_RST_MIN;
      // Released in the middle of a reg_clk cycle
      rise    = edge_after(fall + minimum - REG_PERIOD / 2.0) + REG_PERIOD / 2.0;
      rs_sig[2] = scen == 0 ? 0 : 1;
      rs_fall[2] = fall;
      rs_rise[2] = rise;
      n_rs = 3;
    end
    active = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(START_RESET);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        if (n_rs == 3) begin
          #(rs_fall[2] - $realtime);
          if (rs_sig[2] == 0) rst_n = 1'b0; else reg_rst_n = 1'b0;
          if (trace) $display("%0s %t %0s falls", tag(), $realtime, rs_sig[2] ? "reg_rst_n" : "rst_n");
          #(rs_rise[2] - $realtime);
          if (rs_sig[2] == 0) rst_n = 1'b1; else reg_rst_n = 1'b1;
          if (trace) $display("%0s %t %0s rises", tag(), $realtime, rs_sig[2] ? "reg_rst_n" : "rst_n");
        end
      end
      master_run(run_start + MASTER_END);
    join
    #(run_start + RUN_END - $realtime);
    active = 1'b0;

    if (off < 0) begin
      // The dry run finds the edge to aim at
      if (scen == 1) target_rel[scen] = capture_time - run_start;
      else           target_rel[scen] = rq_taken[watched] ? rq_ack[watched] - run_start : -1.0;
      dry_raise_rel[scen] = rq_raise[watched] - run_start;
      if (target_rel[scen] < 0.0 || rq_raise[watched] < 0.0)
        fail("setup", $sformatf("dry run found no %0s edge of request B", scen == 1 ? "capture" : "acknowledge"));
      else if (trace)
        $display("%0s target edge at %0.3f ns", tag(), target_rel[scen] / 1000.0);
    end else if (rq_raise[watched] < 0.0 || (rq_raise[watched] - run_start - dry_raise_rel[scen] > EPS ||
                                            rq_raise[watched] - run_start - dry_raise_rel[scen] < -EPS)) begin
      fail("setup", $sformatf("request B raised at %0.3f ns, in the dry run at %0.3f ns", rel_ns(rq_raise[watched]),
                              dry_raise_rel[scen] / 1000.0));
    end
    check_run();
    runs = runs + 1;
    slot = slot + 1;
  endtask

  string delays_file;
  string vcd_file;
  integer s, o, k;

  initial begin
    // a: rst_n before the edge that takes B's acknowledge, at it, and before
    // the edges around it
    n_offsets[0] = 6;
    off_edge[0][0] = 0;  off_ps[0][0] = 5;
    off_edge[0][1] = 0;  off_ps[0][1] = 30;
    off_edge[0][2] = 0;  off_ps[0][2] = 55;
    off_edge[0][3] = 0;  off_ps[0][3] = 0;
    off_edge[0][4] = -1; off_ps[0][4] = 5;
    off_edge[0][5] = 1;  off_ps[0][5] = 5;
    // b: reg_rst_n before the edge that captures B, at it, and at the edges
    // before and after it
    n_offsets[1] = 6;
    off_edge[1][0] = 0;  off_ps[1][0] = 5;
    off_edge[1][1] = 0;  off_ps[1][1] = 30;
    off_edge[1][2] = 0;  off_ps[1][2] = 55;
    off_edge[1][3] = 0;  off_ps[1][3] = 0;
    off_edge[1][4] = -1; off_ps[1][4] = 0;
    off_edge[1][5] = 1;  off_ps[1][5] = 0;
    // c: reg_rst_n before the edge that takes B's acknowledge, and at it
    n_offsets[2] = 4;
    off_edge[2][0] = 0;  off_ps[2][0] = 5;
    off_edge[2][1] = 0;  off_ps[2][1] = 30;
    off_edge[2][2] = 0;  off_ps[2][2] = 55;
    off_edge[2][3] = 0;  off_ps[2][3] = 0;

    $timeformat(-12, 3, " ps", 14);
    if (!$value$plusargs("delays=%s", delays_file)) begin
      $display("FAIL pattern=%0s scenario=- offset=- kind=setup: no +delays file", pattern);
      $finish;
    end
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("scenarios=%s", scenarios));
    trace = $test$plusargs("trace");
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, regport_tb);
    end
    for (k = 0; k < `REGPORT_CELLS; k = k + 1) delay_ps[k] = 8'bx;
    $readmemh(delays_file, delay_ps);
    for (k = 0; k < `REGPORT_CELLS; k = k + 1) begin
      if (delay_ps[k] !== 8'd10 && delay_ps[k] !== 8'd60) begin
        $display("FAIL pattern=%0s scenario=- offset=- kind=setup: cell %0d has delay %0d in %0s", pattern, k,
                 delay_ps[k], delays_file);
        failures = failures + 1;
      end
    end
    for (k = 0; k < 256; k = k + 1) image[k] = 32'hA500_5A00 | (k << 16) | (~k & 8'hFF);

    for (s = 0; s < 3; s = s + 1) begin
      if (!has_scenario(s)) continue;
      run(s, -1);
      if (target_rel[s] < 0.0) continue;
      for (o = 0; o < n_offsets[s]; o = o + 1) run(s, o);
    end
    $display("PATTERN %0s phase %0d runs %0d failures %0d", pattern, phase, runs, failures);
    $finish;
  end

  function reg has_scenario(input integer s);
    integer k;
    has_scenario = 1'b0;
    for (k = 0; k < scenarios.len(); k = k + 1) begin
      if (scenarios[k] == 8'h61 + s) has_scenario = 1'b1;
    end
  endfunction

endmodule
