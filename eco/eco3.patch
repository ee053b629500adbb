diff --git a/constraints/burwell_vd.func.sdc b/constraints/burwell_vd.func.sdc
index c8c86d6..41545e1 100644
--- a/constraints/burwell_vd.func.sdc
+++ b/constraints/burwell_vd.func.sdc
@@ -85,9 +85,10 @@ set_max_delay 12.5 -ignore_clock_latency -from $resets
 set_false_path -hold -from $resets
 
 # Configuration, ring clock to core clock
-set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]*}]
+set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]*
+    u_ring_node.cfg_erase_enable*}]
 
-# The ring holds window and threshold a ring cycle before it flips
+# The ring holds window, erase_enable and threshold a ring cycle before it flips
 # config_toggle, and the core loads them two core edges after the toggle
 # reaches u_config_sync. One core period (12.5 ns) on each path leaves the
 # held bits settled at least a core period ahead of the load.
diff --git a/constraints/burwell_vd.shift.sdc b/constraints/burwell_vd.shift.sdc
index 57b252f..6ebbb2a 100644
--- a/constraints/burwell_vd.shift.sdc
+++ b/constraints/burwell_vd.shift.sdc
@@ -71,7 +71,8 @@ set_max_delay 50.0 -ignore_clock_latency -from $resets
 set_false_path -hold -from $resets
 
 # Configuration, ring clock to core clock
-set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]*}]
+set configuration [get_cells {u_ring_node.u_config_sync.stage[0]* u_ring_node.cfg_window[*]* u_ring_node.cfg_threshold[*]*
+    u_ring_node.cfg_erase_enable*}]
 
 # Shift never uses these paths, but their data pins are still timed. We keep
 # the functional bound of one core period (12.5 ns).
diff --git a/rtl/burwell_vd.sv b/rtl/burwell_vd.sv
index e790575..21198a7 100644
--- a/rtl/burwell_vd.sv
+++ b/rtl/burwell_vd.sv
@@ -95,12 +95,16 @@ module burwell_vd (
     .sm_choice (sm_choice)
   );
 
+  // Erasure switch, from the register ring
+  logic         cfg_erase_enable;
+
   bvd_branch_metric u_branch_metric (
     .clk       (clk),
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
     .sm_valid  (sm_valid),
     .sm_erase  (sm_erase),
+    .erase_enable (cfg_erase_enable),
     .sm_slot   (sm_slot),
     .sm_metric (sm_metric),
     .sm_choice (sm_choice),
@@ -215,7 +219,8 @@ module burwell_vd (
     .status_toggle  (status_toggle),
     .cfg_window     (cfg_window),
     .cfg_threshold  (cfg_threshold),
-    .cfg_load       (cfg_load)
+    .cfg_load       (cfg_load),
+    .cfg_erase_enable (cfg_erase_enable)
   );
 
   // Scan chains are stitched after placement.
diff --git a/rtl/bvd_branch_metric.sv b/rtl/bvd_branch_metric.sv
index 495cbc7..bfc15d0 100644
--- a/rtl/bvd_branch_metric.sv
+++ b/rtl/bvd_branch_metric.sv
@@ -7,7 +7,8 @@
 // minimum over a. Stage 4 subtracts the smallest subset metric (the sum of the
 // per-symbol minima, carried alongside), shifts and clips, and stage 5 turns
 // the winning combination and its coset choice bits into the uncoded bits.
-// Stage 5 loads zero metrics for an erased step and keeps its choices.
+// Stage 5 loads zero metrics for an erased step while erase_enable is set,
+// and keeps its choices.
 
 module bvd_branch_metric #(
   parameter int SHIFT = 6,
@@ -18,6 +19,7 @@ module bvd_branch_metric #(
   input  logic         scan_en,
   input  logic         sm_valid,
   input  logic         sm_erase,
+  input  logic         erase_enable,
   input  logic [7:0]   sm_slot,
   input  logic [207:0] sm_metric,
   input  logic [15:0]  sm_choice,
@@ -282,7 +284,7 @@ module bvd_branch_metric #(
   logic [15:0][METRIC_BITS-1:0] stage5_metric;
 
   always_ff @(posedge stage_clk[5]) begin
-    stage5_metric <= stage_erase[4] ? '0 : stage4_metric;
+    stage5_metric <= (stage_erase[4] & erase_enable) ? '0 : stage4_metric;
     bm_choice     <= uncoded;
   end
 
diff --git a/rtl/bvd_ring_node.sv b/rtl/bvd_ring_node.sv
index a35027d..7b1cf94 100644
--- a/rtl/bvd_ring_node.sv
+++ b/rtl/bvd_ring_node.sv
@@ -21,7 +21,8 @@ module bvd_ring_node (
   input  logic        status_toggle,
   output logic [3:0]  cfg_window,
   output logic [23:0] cfg_threshold,
-  output logic        cfg_load
+  output logic        cfg_load,
+  output logic        cfg_erase_enable
 );
 
   localparam logic [5:0]  NODE_ADDRESS      = 6'h15;
@@ -95,16 +96,22 @@ module bvd_ring_node (
   assign config_written = write_access & (register_address >= ADDR_WINDOW) & (register_address <= ADDR_THRESHOLD2);
 
   // Ring copy of the configuration
+  // WINDOW bit 4 enables the erasure forcing, and is off after a ring reset.
   logic [3:0]  window;
+  logic        erase_enable;
   logic [23:0] threshold;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      window    <= WINDOW_DEFAULT;
-      threshold <= THRESHOLD_DEFAULT;
+      window       <= WINDOW_DEFAULT;
+      erase_enable <= 1'b0;
+      threshold    <= THRESHOLD_DEFAULT;
     end else if (write_access) begin
       case (register_address)
-        ADDR_WINDOW:     window          <= ring_in_data[3:0];
+        ADDR_WINDOW: begin
+          window       <= ring_in_data[3:0];
+          erase_enable <= ring_in_data[4];
+        end
         ADDR_THRESHOLD0: threshold[7:0]   <= ring_in_data;
         ADDR_THRESHOLD1: threshold[15:8]  <= ring_in_data;
         ADDR_THRESHOLD2: threshold[23:16] <= ring_in_data;
@@ -251,7 +258,7 @@ module bvd_ring_node (
   always_comb begin
     case (register_address)
       ADDR_ID:         read_data = BLOCK_ID;
-      ADDR_WINDOW:     read_data = {4'h0, window};
+      ADDR_WINDOW:     read_data = {3'b000, erase_enable, window};
       ADDR_THRESHOLD0: read_data = threshold[7:0];
       ADDR_THRESHOLD1: read_data = threshold[15:8];
       ADDR_THRESHOLD2: read_data = threshold[23:16];
@@ -334,11 +341,13 @@ module bvd_ring_node (
 
   always_ff @(posedge config_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      cfg_window    <= WINDOW_DEFAULT;
-      cfg_threshold <= THRESHOLD_DEFAULT;
+      cfg_window       <= WINDOW_DEFAULT;
+      cfg_threshold    <= THRESHOLD_DEFAULT;
+      cfg_erase_enable <= 1'b0;
     end else begin
-      cfg_window    <= window;
-      cfg_threshold <= threshold;
+      cfg_window       <= window;
+      cfg_threshold    <= threshold;
+      cfg_erase_enable <= erase_enable;
     end
   end
 
