// ============================================================================
// rse_control.sv: top registers, configuration bus and table clear
// ============================================================================

module rse_control
  import rse_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       access_start,
  input  logic                       access_write,
  input  logic [7:0]                 access_addr,
  input  logic [31:0]                access_wdata,
  output logic                       access_done,
  output logic [31:0]                access_rdata,
  output logic                       cfg_valid,
  output logic                       cfg_write,
  output logic                       cfg_clear,
  output logic [7:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [PARTITIONS-1:0][7:0] cfg_rdata,
  input  logic [PARTITIONS-1:0]      cfg_busy,
  output logic                       issue_stop,
  output logic [2:0]                 min_votes
);

  localparam logic [7:0]  CONTROL_ADDR   = 8'h02;
  localparam logic [7:0]  MIN_VOTES_ADDR = 8'h05;
  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(PARTITIONS), 4'(TRANSFORMS_DEFAULT)};

  // Partition read data returns through the spine. With the pulse on the
  // command register at step 0, byte k is in read_byte at step 5 + k.
  localparam logic [3:0] FIRST_BYTE_STEP = 4'd5;
  localparam logic [3:0] LAST_BYTE_STEP  = 4'd8;

  // Drain of 15 cycles covers the issue of a chunk end up to one cycle after
  // the command and its table write twelve cycles later.
  localparam logic [3:0] DRAIN_CYCLES  = 4'd15;
  localparam logic [3:0] SETTLE_CYCLES = 4'd7;

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic        command_clk;
  logic [3:0]  step;
  logic        top_address;
  logic        clear_request;

  // The holding registers of the register port are stable under access_start,
  // so this is the capture of the crossing.
  rse_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= access_write;
    command_addr  <= access_addr;
    command_wdata <= access_wdata;
  end

  assign top_address = command_addr[7:4] == 4'h0;
  assign access_done = ((step == 4'd1) & (command_write | top_address)) | (step == LAST_BYTE_STEP);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      step          <= 4'd0;
    end else begin
      command_valid <= access_start;
      if (access_start) begin
        step <= 4'd1;
      end else if (access_done) begin
        step <= 4'd0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration bus spine stage
  // --------------------------------------------------------------------------

  logic bus_clk;

  rse_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_valid <= command_valid;
      cfg_clear <= clear_request;
    end
  end

  always_ff @(posedge bus_clk) begin
    cfg_write <= command_write;
    cfg_addr  <= command_addr;
    cfg_wdata <= command_wdata;
  end

  // --------------------------------------------------------------------------
  // Read data collection
  // --------------------------------------------------------------------------

  logic [7:0]  read_byte;
  logic        busy_q;
  logic [23:0] collect;
  logic        collect_clk;
  logic        status_busy;
  logic [31:0] top_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_byte <= 8'd0;
      busy_q    <= 1'b1;
    end else begin
      read_byte <= cfg_rdata[0] | cfg_rdata[1] | cfg_rdata[2] | cfg_rdata[3] | cfg_rdata[4] | cfg_rdata[5];
      busy_q    <= |cfg_busy;
    end
  end

  rse_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      ((step >= FIRST_BYTE_STEP) & (step < LAST_BYTE_STEP)),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect <= {read_byte, collect[23:8]};
  end

  always_comb begin
    case (command_addr[3:0])
      4'h0:    top_value = IDENT_VALUE;
      4'h1:    top_value = CONFIG_VALUE;
      4'h3:    top_value = {31'd0, status_busy};
      4'h5:    top_value = {29'd0, min_votes};
      default: top_value = 32'd0;
    endcase
  end

  assign access_rdata = top_address ? top_value : {read_byte, collect};

  // --------------------------------------------------------------------------
  // Minimum vote count
  // --------------------------------------------------------------------------

  // MIN_VOTES takes a write on the edge that completes the access, the edge
  // at which the register port's acknowledge level rises. Only the core
  // reset clears it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      min_votes <= 3'd0;
    end else if ((step == 4'd1) & command_write & (command_addr == MIN_VOTES_ADDR)) begin
      min_votes <= command_wdata[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Table clear
  // --------------------------------------------------------------------------

  logic       clear_active;
  logic       settling;
  logic [3:0] clear_count;
  logic       clear_command;

  // A command while a clear or the post-reset sweep runs is dropped, because
  // no chunk issues before that sweep ends and the table is left empty.
  assign clear_command = (step == 4'd1) & command_write & (command_addr == CONTROL_ADDR) & command_wdata[0];
  assign status_busy   = clear_active | busy_q;
  assign clear_request = clear_active & !settling & (clear_count == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active <= 1'b0;
      settling     <= 1'b0;
      clear_count  <= 4'd0;
      issue_stop   <= 1'b1;
    end else begin
      if (!clear_active) begin
        if (clear_command & !busy_q) begin
          clear_active <= 1'b1;
          settling     <= 1'b0;
          clear_count  <= DRAIN_CYCLES;
        end
      end else if (clear_count != 4'd0) begin
        clear_count <= clear_count - 4'd1;
      end else if (!settling) begin
        settling    <= 1'b1;
        clear_count <= SETTLE_CYCLES;
      end else begin
        clear_active <= 1'b0;
        settling     <= 1'b0;
      end
      issue_stop <= status_busy;
    end
  end

endmodule
