diff -ruN a/rtl/moundel_pkg.sv b/rtl/moundel_pkg.sv
--- a/rtl/moundel_pkg.sv
+++ b/rtl/moundel_pkg.sv
@@ -39,6 +39,6 @@
   localparam int SCAN_CHAINS  = SLICES * SLICE_CHAINS + TOP_CHAINS;
 
   // control ring
-  localparam int RING_BITS = 37;
+  localparam int RING_BITS = 53;
 
 endpackage
diff -ruN a/rtl/moundel_rf.sv b/rtl/moundel_rf.sv
--- a/rtl/moundel_rf.sv
+++ b/rtl/moundel_rf.sv
@@ -102,6 +102,9 @@
   logic [SLICES*THREADS-1:0] bist_fail;
   logic [7:0]                corrected_count;
   logic [7:0]                uncorrectable_count;
+  logic                      bist_first_valid;
+  logic [3:0]                bist_first_array;
+  logic [10:0]               bist_first_operation;
   logic                      core_active;
 
   rf_ring u_ring (
@@ -119,20 +122,23 @@
   );
 
   rf_ring_control u_ring_control (
-    .clk                 (clk),
-    .reset_n             (core_reset_n),
-    .request             (request),
-    .ring_control        (ring_control),
-    .acknowledge         (acknowledge),
-    .snapshot            (snapshot),
-    .bist_done           (bist_done),
-    .bist_fail           (bist_fail),
-    .corrected_count     (corrected_count),
-    .uncorrectable_count (uncorrectable_count),
-    .running             (core_active),
-    .bist_run            (bist_run),
-    .cg_override         (cg_override),
-    .ecc_inject          (ecc_inject)
+    .clk                  (clk),
+    .reset_n              (core_reset_n),
+    .request              (request),
+    .ring_control         (ring_control),
+    .acknowledge          (acknowledge),
+    .snapshot             (snapshot),
+    .bist_done            (bist_done),
+    .bist_fail            (bist_fail),
+    .corrected_count      (corrected_count),
+    .uncorrectable_count  (uncorrectable_count),
+    .bist_first_valid     (bist_first_valid),
+    .bist_first_array     (bist_first_array),
+    .bist_first_operation (bist_first_operation),
+    .running              (core_active),
+    .bist_run             (bist_run),
+    .cg_override          (cg_override),
+    .ecc_inject           (ecc_inject)
   );
 
   // --------------------------------------------------------------------------
@@ -271,6 +277,17 @@
     .bist_done    (bist_done)
   );
 
+  rf_bist_capture u_bist_capture (
+    .clk                  (clk),
+    .reset_n              (core_reset_n),
+    .bist_active          (bist_active),
+    .bist_clear           (bist_clear),
+    .bist_fail            (bist_fail),
+    .bist_first_valid     (bist_first_valid),
+    .bist_first_array     (bist_first_array),
+    .bist_first_operation (bist_first_operation)
+  );
+
   // --------------------------------------------------------------------------
   // Load-return bus
   // --------------------------------------------------------------------------
diff -ruN a/rtl/rf_bist_capture.sv b/rtl/rf_bist_capture.sv
--- a/rtl/rf_bist_capture.sv
+++ b/rtl/rf_bist_capture.sv
@@ -0,0 +1,116 @@
+// ============================================================================
+// rf_bist_capture.sv    first failing compare of a BIST run
+// ============================================================================
+
+module rf_bist_capture
+  import moundel_pkg::*;
+(
+  input  logic                      clk,
+  input  logic                      reset_n,
+
+  // controller and slices
+  input  logic                      bist_active,
+  input  logic                      bist_clear,
+  input  logic [SLICES*THREADS-1:0] bist_fail,
+
+  // capture as it is registered at this edge
+  output logic                      bist_first_valid,
+  output logic [3:0]                bist_first_array,
+  output logic [10:0]               bist_first_operation
+);
+
+  logic [SLICES*THREADS-1:0] fail_previous;
+  logic [SLICES*THREADS-1:0] fail_rise;
+  logic [SLICES*THREADS-1:0] fail_lowest;
+  logic [3:0]                rise_array;
+  logic [2:0]                operation_delay;
+  logic [10:0]               operation_count;
+  logic                      held_valid;
+  logic [3:0]                held_array;
+  logic [10:0]               held_operation;
+
+  // --------------------------------------------------------------------------
+  // Fail bits that rose at the last edge
+  // --------------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      fail_previous <= '0;
+    end else begin
+      fail_previous <= bist_fail;
+    end
+  end
+
+  assign fail_rise = bist_fail & ~fail_previous;
+
+  // lowest array among them, as the number of its one-hot bit
+  assign fail_lowest = fail_rise & (~fail_rise + 1'b1);
+
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      rise_array[b] = 1'b0;
+      for (int a = 0; a < SLICES * THREADS; a++) begin
+        if (a[b]) begin
+          rise_array[b] = rise_array[b] | fail_lowest[a];
+        end
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Operation count
+  // --------------------------------------------------------------------------
+
+  // A slice sets a fail bit three edges after the controller registers the
+  // operation, so the count follows bist_active three edges late. At a rise
+  // it then holds the index of the operation whose compare set the bit.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      operation_delay <= '0;
+    end else begin
+      operation_delay <= {operation_delay[1:0], bist_active};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      operation_count <= '0;
+    end else if (bist_clear) begin
+      operation_count <= '0;
+    end else if (operation_delay[2]) begin
+      operation_count <= operation_count + 11'd1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Capture
+  // --------------------------------------------------------------------------
+
+  always_comb begin
+    bist_first_valid     = held_valid;
+    bist_first_array     = held_array;
+    bist_first_operation = held_operation;
+    if (!held_valid && fail_rise != '0) begin
+      bist_first_valid     = 1'b1;
+      bist_first_array     = rise_array;
+      bist_first_operation = operation_count;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      held_valid     <= 1'b0;
+      held_array     <= '0;
+      held_operation <= '0;
+    end else if (bist_clear) begin
+      held_valid     <= 1'b0;
+      held_array     <= '0;
+      held_operation <= '0;
+    end else begin
+      held_valid     <= bist_first_valid;
+      held_array     <= bist_first_array;
+      held_operation <= bist_first_operation;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rf_ring_control.sv b/rtl/rf_ring_control.sv
--- a/rtl/rf_ring_control.sv
+++ b/rtl/rf_ring_control.sv
@@ -20,6 +20,9 @@
   input  logic [SLICES*THREADS-1:0] bist_fail,
   input  logic [7:0]                corrected_count,
   input  logic [7:0]                uncorrectable_count,
+  input  logic                      bist_first_valid,
+  input  logic [3:0]                bist_first_array,
+  input  logic [10:0]               bist_first_operation,
 
   // core controls
   output logic                      bist_run,
@@ -94,8 +97,8 @@
   // --------------------------------------------------------------------------
 
   // The snapshot changes only with the acknowledge, and the ring reads it only
-  // after the acknowledge has crossed. A load that raises bist_run reports done
-  // and fail as zero, since the controller and the slices clear them later.
+  // after the acknowledge has crossed. A load that raises bist_run reports done,
+  // fail and the first-fail capture as zero, since they are cleared later.
   assign raise = ring_control[0] & !bist_run;
 
   always_ff @(posedge clk) begin
@@ -104,6 +107,9 @@
       snapshot[16:1]  <= bist_fail & {(SLICES * THREADS){!raise}};
       snapshot[24:17] <= corrected_count;
       snapshot[32:25] <= uncorrectable_count;
+      snapshot[33]    <= bist_first_valid & !raise;
+      snapshot[37:34] <= bist_first_array & {4{!raise}};
+      snapshot[48:38] <= bist_first_operation & {11{!raise}};
     end
   end
 
