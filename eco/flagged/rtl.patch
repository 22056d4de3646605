diff --git a/rtl/knn_flagged.sv b/rtl/knn_flagged.sv
new file mode 100644
index 0000000..d1da61f
--- /dev/null
+++ b/rtl/knn_flagged.sv
@@ -0,0 +1,41 @@
+// Flagged-score status bit, set by each score given with its flag and cleared by the STATUS read that reports it.
+module knn_flagged (
+  input  logic clk,
+  input  logic aclk,
+  input  logic core_in_reset,
+  input  logic score_valid,
+  input  logic score_flag,
+  input  logic status_taken,            // a STATUS read is between its take and its handshake edge
+  input  logic status_selected,         // the access in progress is a STATUS read
+  input  logic read_done,               // s_axi_rvalid and s_axi_rready
+  output logic flagged
+);
+
+  // SCORES SEEN
+
+  // status_taken is an aclk level that spans two clk cycles. taken_before marks the second of them, whose closing
+  // edge is the read's handshake edge, so seen is cleared at that edge alone.
+  logic taken_before;
+  logic seen;
+  logic seen_or_new;
+
+  assign seen_or_new = seen | (score_valid & score_flag);
+
+  always_ff @(posedge clk)
+    taken_before <= status_taken;
+
+  always_ff @(posedge clk)
+    seen <= ~core_in_reset & ~(status_taken & taken_before) & seen_or_new;
+
+  // REPORTED, NOT YET TAKEN
+
+  // What a STATUS read reported is held until the master takes the read data, so that a register-port reset that
+  // drops the response loses no flagged score. The next STATUS read reports it again.
+  logic pending;
+
+  always_ff @(posedge aclk)
+    pending <= ~core_in_reset & ((status_taken & seen_or_new) | (pending & ~(read_done & status_selected)));
+
+  assign flagged = ~core_in_reset & (seen_or_new | pending);
+
+endmodule
diff --git a/rtl/knn_regport.sv b/rtl/knn_regport.sv
index 83cc20a..ec81c18 100644
--- a/rtl/knn_regport.sv
+++ b/rtl/knn_regport.sv
@@ -41,10 +41,14 @@ module knn_regport #(
   input  logic [31:0]       window_read_data,
 
   input  logic [15:0]       score_count,
-  input  logic              busy
+  input  logic              busy,
+  input  logic              flagged,
+  output logic              status_taken,
+  output logic              status_selected,
+  output logic              read_done
 );
 
-  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [7:0]  REVISION = 8'h03;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -172,6 +176,12 @@ module knn_regport #(
       s_axi_bresp <= response_error ? SLVERR : OKAY;
   end
 
+  // FLAGGED SCORES
+
+  assign status_taken = read_taken & read_status;
+  assign status_selected = read_status;
+  assign read_done = s_axi_rvalid & s_axi_rready;
+
   // READ DATA
 
   logic [31:0]       status;
@@ -203,15 +213,25 @@ module knn_regport #(
 
   knn_clock_gate u_gate_read (.clk(aclk), .enable((read_response & response_open) | axi_reset[8]), .test_enable(scan_en), .gated_clk(gclk_read));
 
+  // STATUS.FLAGGED joins bit 17 beside the reset of its nibble and is gated by the reset replica of nibble 0, as
+  // the metal fix of release 1.2 built it from the nets that reach it. The replicas are equal registers, so the
+  // bit still reads 0 during the reset.
+  logic flagged_read;
+
+  assign flagged_read = read_status & flagged & ~axi_reset[8];
+
   // One reset replica for each nibble, because synthesis folds the reset into each term of the read select.
   for (genvar part = 0; part < 8; part++) begin : g_read_data
     logic [3:0] data;
+    logic [3:0] flagged_bit;
+
+    assign flagged_bit = part == 4 ? {2'b00, flagged_read, 1'b0} : 4'b0000;
 
     always_ff @(posedge gclk_read) begin
       if (axi_reset[8 + part])
-        data <= '0;
+        data <= flagged_bit;
       else
-        data <= read_value[4*part +: 4];
+        data <= read_value[4*part +: 4] | flagged_bit;
     end
 
     assign s_axi_rdata[4*part +: 4] = data;
diff --git a/rtl/knn_revision.sv b/rtl/knn_revision.sv
index 076fbee..833b733 100644
--- a/rtl/knn_revision.sv
+++ b/rtl/knn_revision.sv
@@ -1,6 +1,6 @@
 // Revision number held by tie cells, so that a metal and via change can set any value.
 module knn_revision #(
-  parameter logic [7:0] VALUE = 8'h02
+  parameter logic [7:0] VALUE = 8'h03
 ) (
   output logic [7:0] revision
 );
diff --git a/rtl/knn_scorer.sv b/rtl/knn_scorer.sv
index 74f7b9f..b0c0eb1 100644
--- a/rtl/knn_scorer.sv
+++ b/rtl/knn_scorer.sv
@@ -46,7 +46,7 @@ module knn_scorer #(
   // RESETS
 
   logic        core_released;
-  logic [1:0]  core_in_reset;           // 0 register port, 1 input stage and threshold
+  logic [1:0]  core_in_reset;           // 0 register port, 1 input stage, threshold and flagged scores
   logic [10:0] core_reset;              // 0-4 input stage, 5 lanes 0-3, 6 lanes 4-7, 7 sorter, 8-10 threshold
   logic        axi_released;
   logic [4:0]  axi_in_reset;            // 0 port control and input stage, 1-4 segment write data
@@ -95,6 +95,10 @@ module knn_scorer #(
   logic [31:0]      window_read_data;
   logic [15:0]      score_count;
   logic             busy;
+  logic             flagged;
+  logic             status_taken;
+  logic             status_selected;
+  logic             read_done;
 
   knn_input #(.LANES(LANES)) u_input (
     .clk(clk),
@@ -277,7 +281,25 @@ module knn_scorer #(
     .window_done(window_done),
     .window_read_data(window_read_data),
     .score_count(score_count),
-    .busy(busy)
+    .busy(busy),
+    .flagged(flagged),
+    .status_taken(status_taken),
+    .status_selected(status_selected),
+    .read_done(read_done)
+  );
+
+  // FLAGGED SCORES
+
+  knn_flagged u_flagged (
+    .clk(clk),
+    .aclk(aclk),
+    .core_in_reset(core_in_reset[1]),
+    .score_valid(score_valid),
+    .score_flag(score_flag),
+    .status_taken(status_taken),
+    .status_selected(status_selected),
+    .read_done(read_done),
+    .flagged(flagged)
   );
 
 endmodule
