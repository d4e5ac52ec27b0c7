// ============================================================================
// rse_table.sv: super-feature fold and 4-way lookup table
// ============================================================================

module rse_table
  import rse_pkg::*;
#(
  parameter int TRANSFORMS = TRANSFORMS_DEFAULT
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_copy_n,
  input  logic                          scan_en,
  input  logic                          lookup,
  input  logic [TRANSFORMS-1:0][31:0]   maximum,
  input  logic [23:0]                   chunk_id,
  input  logic                          clear,
  output logic                          busy,
  output logic                          match_valid,
  output logic [1:0]                    match_hit,
  output logic [47:0]                   match_id
);

  // Entry fields
  localparam int ID_LSB     = 0;
  localparam int TAG_LSB    = 24;
  localparam int AGE_LSB    = 48;
  localparam int VALID_BIT  = 50;
  localparam int ENTRY_BITS = 51;

  localparam logic [ENTRY_BITS-1:0] INVALID_ENTRY = {1'b0, 2'd3, 48'd0};

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> ((32 - amount) % 32));
  endfunction

  // ==========================================================================
  // Clear sweep
  // ==========================================================================

  // Bit 8 of the count marks the cycle of the last sweep write. A reset and
  // a clear restart the sweep alike, so rst_n enters through one gate.
  logic [8:0] sweep_count;
  logic       sweep_load;
  logic       sweep_restart;

  assign sweep_load    = busy & ~sweep_count[8];
  assign sweep_restart = clear | ~rst_n;

  always_ff @(posedge clk) begin
    if (sweep_restart) begin
      busy        <= 1'b1;
      sweep_count <= 9'd0;
    end else if (sweep_count[8]) begin
      busy        <= 1'b0;
      sweep_count <= 9'd0;
    end else if (busy) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // ==========================================================================
  // Edge 10: fold and address
  // ==========================================================================

  logic [31:0] super_feature;

  always_comb begin
    super_feature = '0;
    for (int t = 0; t < TRANSFORMS; t++) begin
      super_feature = super_feature ^ rotate_left(maximum[t], (11 * t) % 32);
    end
  end

  logic        lookup_clk;
  logic [23:0] lookup_tag;
  logic [23:0] lookup_id;

  rse_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_tag <= super_feature[31:8];
    lookup_id  <= chunk_id;
  end

  // Memory address, shared by the four ways
  logic       address_clk;
  logic [7:0] memory_address;

  rse_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (lookup | sweep_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    memory_address <= sweep_load ? sweep_count[7:0] : super_feature[7:0];
  end

  // Lookup stages after edges 10, 11 and 12, qualified by the copy
  logic stage_read_flop;
  logic stage_compare_flop;
  logic stage_write_flop;
  logic stage_read;
  logic stage_compare;
  logic stage_write;

  always_ff @(posedge clk) begin
    stage_read_flop    <= lookup;
    stage_compare_flop <= stage_read;
    stage_write_flop   <= stage_compare;
  end

  assign stage_read    = stage_read_flop & rst_copy_n;
  assign stage_compare = stage_compare_flop & rst_copy_n;
  assign stage_write   = stage_write_flop & rst_copy_n;

  // Chip and write enables. A sweep write has priority over a lookup read,
  // and a lookup read over the write-back of a compare.
  logic memory_access;
  logic memory_enable;
  logic memory_write;

  assign memory_access = rst_n & (sweep_load | lookup | stage_compare);

  always_ff @(posedge clk) begin
    memory_enable <= memory_access;
    memory_write  <= memory_access & (sweep_load | ~lookup);
  end

  // ==========================================================================
  // Ways
  // ==========================================================================

  logic [3:0][63:0]            read_word;
  logic [3:0][ENTRY_BITS-1:0]  write_entry;

  rse_sram_256x64 u_way_0 (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({13'd0, write_entry[0]}),
    .read_data    (read_word[0])
  );

  rse_sram_256x64 u_way_1 (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({13'd0, write_entry[1]}),
    .read_data    (read_word[1])
  );

  rse_sram_256x64 u_way_2 (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({13'd0, write_entry[2]}),
    .read_data    (read_word[2])
  );

  rse_sram_256x64 u_way_3 (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   ({13'd0, write_entry[3]}),
    .read_data    (read_word[3])
  );

  // ==========================================================================
  // Edge 12: compare, victim and ages
  // ==========================================================================

  logic [3:0]       entry_valid;
  logic [3:0][1:0]  entry_age;
  logic [3:0][23:0] entry_id;
  logic [3:0]       oldest;
  logic [3:0]       hit;
  logic [3:0][23:0] hit_id;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign entry_valid[w] = read_word[w][VALID_BIT];
    assign entry_age[w]   = read_word[w][AGE_LSB +: 2];
    assign entry_id[w]    = read_word[w][ID_LSB +: 24];
    assign oldest[w]      = (entry_age[w] == 2'd3);
    assign hit[w]         = entry_valid[w] && (read_word[w][TAG_LSB +: 24] == lookup_tag);
    assign hit_id[w]      = entry_id[w] & {24{hit[w]}};
  end

  // Victim: lowest invalid way, else the way of age 3
  logic [3:0] candidate;
  logic [3:0] victim;
  logic [1:0] victim_age;

  assign candidate = (entry_valid != 4'hF) ? ~entry_valid : oldest;
  assign victim    = candidate & (~candidate + 4'd1);

  always_comb begin
    victim_age = 2'd0;
    for (int w = 0; w < 4; w++) begin
      victim_age = victim_age | (entry_age[w] & {2{victim[w]}});
    end
  end

  logic [3:0][ENTRY_BITS-1:0] updated_entry;

  for (genvar w = 0; w < 4; w++) begin : g_update
    logic       older;
    logic [1:0] new_age;

    assign older   = entry_valid[w] && (entry_age[w] < victim_age);
    assign new_age = older ? entry_age[w] + 2'd1 : entry_age[w];

    assign updated_entry[w] = victim[w] ? {1'b1, 2'd0, lookup_tag, lookup_id} : {entry_valid[w], new_age, read_word[w][TAG_LSB +: 24], entry_id[w]};
  end

  // Write data is registered, so the macro pins see flops only
  logic write_clk;

  rse_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (stage_compare | sweep_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int w = 0; w < 4; w++) begin
      write_entry[w] <= sweep_load ? INVALID_ENTRY : updated_entry[w];
    end
  end

  // Ways 2 and 3 wait one cycle for the second half of the return
  logic        upper_clk;
  logic [1:0]  upper_hit;
  logic [47:0] upper_id;

  rse_clock_gate u_gate_upper (
    .clk         (clk),
    .enable      (stage_compare),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_hit <= hit[3:2];
    upper_id  <= {hit_id[3], hit_id[2]};
  end

  // ==========================================================================
  // Match return: ways 0 and 1 at edge 12, ways 2 and 3 at edge 13
  // ==========================================================================

  // rst_n clears the return through one select, at the edge that samples it
  logic match_clk;
  logic match_load;

  assign match_load = rst_n & (stage_compare | stage_write);

  rse_clock_gate u_gate_match (
    .clk         (clk),
    .enable      (stage_compare | stage_write | match_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (!match_load) begin
      match_valid <= 1'b0;
      match_hit   <= 2'd0;
      match_id    <= 48'd0;
    end else if (stage_compare) begin
      match_valid <= 1'b1;
      match_hit   <= hit[1:0];
      match_id    <= {hit_id[1], hit_id[0]};
    end else begin
      match_valid <= 1'b1;
      match_hit   <= upper_hit;
      match_id    <= upper_id;
    end
  end

endmodule
