--- a/rtl/kohuhu_rse.sv
+++ b/rtl/kohuhu_rse.sv
@@ -159,6 +159,7 @@
   logic [31:0]                cfg_wdata;
   logic [PARTITIONS-1:0][7:0] cfg_rdata;
   logic [PARTITIONS-1:0]      cfg_busy;
+  logic [2:0]                 min_votes;
 
   rse_register_port u_register_port (
     .reg_clk         (reg_clk),
@@ -200,7 +201,8 @@
     .cfg_wdata    (cfg_wdata),
     .cfg_rdata    (cfg_rdata),
     .cfg_busy     (cfg_busy),
-    .issue_stop   (issue_stop)
+    .issue_stop   (issue_stop),
+    .min_votes    (min_votes)
   );
 
   // --------------------------------------------------------------------------
@@ -393,6 +395,7 @@
     .match_valid     (match_valid),
     .match_hit       (match_hit),
     .match_id        (match_id),
+    .min_votes       (min_votes),
     .result_valid    (result_valid),
     .result_votes    (result_votes),
     .result_base_id  (result_base_id),
--- a/rtl/rse_control.sv
+++ b/rtl/rse_control.sv
@@ -21,10 +21,12 @@
   output logic [31:0]                cfg_wdata,
   input  logic [PARTITIONS-1:0][7:0] cfg_rdata,
   input  logic [PARTITIONS-1:0]      cfg_busy,
-  output logic                       issue_stop
+  output logic                       issue_stop,
+  output logic [2:0]                 min_votes
 );
 
-  localparam logic [7:0]  CONTROL_ADDR = 8'h02;
+  localparam logic [7:0]  CONTROL_ADDR   = 8'h02;
+  localparam logic [7:0]  MIN_VOTES_ADDR = 8'h05;
   localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(PARTITIONS), 4'(TRANSFORMS_DEFAULT)};
 
   // Partition read data returns through the spine. With the pulse on the
@@ -150,6 +152,7 @@
       4'h0:    top_value = IDENT_VALUE;
       4'h1:    top_value = CONFIG_VALUE;
       4'h3:    top_value = {31'd0, status_busy};
+      4'h5:    top_value = {29'd0, min_votes};
       default: top_value = 32'd0;
     endcase
   end
@@ -157,6 +160,21 @@
   assign access_rdata = top_address ? top_value : {read_byte, collect};
 
   // --------------------------------------------------------------------------
+  // Minimum vote count
+  // --------------------------------------------------------------------------
+
+  // MIN_VOTES takes a write on the edge that completes the access, the edge
+  // at which the register port's acknowledge level rises. Only the core
+  // reset clears it.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      min_votes <= 3'd0;
+    end else if ((step == 4'd1) & command_write & (command_addr == MIN_VOTES_ADDR)) begin
+      min_votes <= command_wdata[2:0];
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Table clear
   // --------------------------------------------------------------------------
 
--- a/rtl/rse_voter.sv
+++ b/rtl/rse_voter.sv
@@ -13,6 +13,7 @@
   input  logic [PARTITIONS-1:0]                 match_valid,
   input  logic [PARTITIONS-1:0][1:0]            match_hit,
   input  logic [PARTITIONS-1:0][47:0]           match_id,
+  input  logic [2:0]                            min_votes,
   output logic                                  result_valid,
   output logic [2:0]                            result_votes,
   output logic [CHUNK_ID_WIDTH-1:0]             result_base_id,
@@ -653,9 +654,16 @@
 
   // The base ID is recovered from the winner's recency to avoid carrying 24
   // IDs through stages 18 to 20.
+  // A count below MIN_VOTES leaves as a result with no hit. The threshold
+  // joins the select of a count of 0 after the stage-20 register, off the
+  // compare path, so a result sees MIN_VOTES as it stands at the edge that
+  // writes the result queue.
+  logic below_minimum;
+
+  assign below_minimum   = winner_count < min_votes;
   assign result_valid    = valid_20;
-  assign result_votes    = winner_count;
-  assign result_base_id  = (winner_count == 3'd0) ? '0 : chunk_id_20 - winner_recency;
+  assign result_votes    = below_minimum ? 3'd0 : winner_count;
+  assign result_base_id  = ((winner_count == 3'd0) | below_minimum) ? '0 : chunk_id_20 - winner_recency;
   assign result_chunk_id = chunk_id_20;
 
 endmodule
