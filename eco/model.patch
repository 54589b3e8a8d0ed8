diff -ruN a/model/moundel_rf_model.sv b/model/moundel_rf_model.sv
--- a/model/moundel_rf_model.sv
+++ b/model/moundel_rf_model.sv
@@ -39,6 +39,14 @@
   // array faults planted by the testbench
   input  logic         fault_armed,
   input  logic [5:0]   fault_row,
+  input  logic [27:0]  fault_mask,
+  input  logic [27:0]  fault_value,
+  input  int           fault_array,
+  input  logic         array_armed [SLICES*THREADS],
+  input  logic [5:0]   array_row   [SLICES*THREADS],
+  input  logic [27:0]  array_mask  [SLICES*THREADS],
+  input  logic [27:0]  array_value [SLICES*THREADS],
+  input  logic         probe_on,
   input  logic         flip_on,
   input  logic [27:0]  flip_word [ROWS],
 
@@ -86,7 +94,11 @@
   localparam int READ_WINDOW     = 66;
   localparam int RECOVERY_WINDOW = 70;
   localparam int BIST_DONE_DELAY = 1285;
+  localparam int BIST_OPERATIONS = 1280;
   localparam int REPORT_HOLD     = 32;
+  localparam int ARRAYS          = SLICES * THREADS;
+  localparam int STATUS_BITS     = RING_BITS - 4;
+  localparam int NEVER           = 32'h7fff_ffff;
 
   localparam logic [3:0] COLUMN [8] = '{4'b0011, 4'b0101, 4'b0110, 4'b0111,
                                         4'b1001, 4'b1010, 4'b1011, 4'b1100};
@@ -189,20 +201,20 @@
   // arises.
 
   // written on clk
-  logic        core_ack;
-  logic        core_running;
-  logic [32:0] snapshot_value;
-  logic [32:0] snapshot_known;
-  int          snapshot_corrected_min;
-  int          snapshot_corrected_max;
-  int          snapshot_uncorrectable_min;
-  int          snapshot_uncorrectable_max;
+  logic                   core_ack;
+  logic                   core_running;
+  logic [STATUS_BITS-1:0] snapshot_value;
+  logic [STATUS_BITS-1:0] snapshot_known;
+  int                     snapshot_corrected_min;
+  int                     snapshot_corrected_max;
+  int                     snapshot_uncorrectable_min;
+  int                     snapshot_uncorrectable_max;
 
   // written on ring_clk
-  logic        ring_req;
-  logic [3:0]  ring_control;
-  int          ring_untracked;
-  int          fresh_count;
+  logic                   ring_req;
+  logic [3:0]             ring_control;
+  int                     ring_untracked;
+  int                     fresh_count;
 
   // ==========================================================================
   // core state
@@ -258,11 +270,13 @@
   int          uncorrectable_min;
   int          uncorrectable_max;
 
-  // BIST
+  // BIST, with each failing read kept as the edge X that registered it
   bist_state_t bist_state;
-  logic        bist_faulty;
   int          bist_first;
+  int          bist_stop;
   int          last_bist_start;
+  int          fail_edge [ARRAYS];
+  int          unknown_fail_edge;
 
   function automatic logic reset_at(input int edge_index);
     if (edge_index < 3) begin
@@ -278,25 +292,53 @@
 
   // status as it stood before edge now, the counts given by the caller
   function automatic void take_snapshot(input int now, input int counts [4]);
-    logic done;
-    logic fail_known;
-    logic corrected_sure;
-    logic uncorrectable_sure;
+    logic        done;
+    logic [15:0] fail;
+    logic        fail_known;
+    logic        corrected_sure;
+    logic        uncorrectable_sure;
+    int          seen_last;
+    int          first_edge;
+    logic        first_valid;
+    logic [3:0]  first_array;
+    logic        first_array_known;
+    logic [10:0] first_operation;
 
     done = (bist_state == BIST_RUNNING || bist_state == BIST_DONE) &&
            now > bist_first + BIST_DONE_DELAY;
 
-    // With a planted fault the failing array is not known to the model, so
-    // the fail bits are open during and after the run, and the testbench
-    // checks them itself. No compare is registered within four edges of the
-    // start.
-    fail_known = !bist_faulty || bist_state == BIST_IDLE ||
-                 (bist_state == BIST_RUNNING && now <= bist_first + 4);
+    // A read registered at edge X sets its fail bit at X + 3 and the capture
+    // at X + 4, and a snapshot at X + 4 shows both.
+    seen_last   = now - 4;
+    fail        = '0;
+    first_edge  = NEVER;
+    first_array = 4'h0;
+    for (int a = 0; a < ARRAYS; a++) begin
+      if (fail_edge[a] <= seen_last) begin
+        fail[a] = 1'b1;
+        if (fail_edge[a] < first_edge) begin
+          first_edge  = fail_edge[a];
+          first_array = 4'(a);
+        end
+      end
+    end
+
+    // A fault whose array the model is not told opens the fail bits, and the
+    // capture's array when it fails at or before the first known one.
+    fail_known        = unknown_fail_edge > seen_last;
+    first_array_known = unknown_fail_edge > seen_last || unknown_fail_edge > first_edge;
+    if (unknown_fail_edge <= seen_last && unknown_fail_edge < first_edge) begin
+      first_edge = unknown_fail_edge;
+    end
+    first_valid     = first_edge != NEVER;
+    first_operation = first_valid ? 11'(first_edge - bist_first - 2) : 11'h0;
 
     corrected_sure     = counts[0] == counts[1];
     uncorrectable_sure = counts[2] == counts[3];
-    snapshot_value = {8'(counts[2]), 8'(counts[0]), 16'h0000, done};
-    snapshot_known = {{8{uncorrectable_sure}}, {8{corrected_sure}}, {16{fail_known}}, 1'b1};
+    snapshot_value = {first_operation, first_array, first_valid,
+                      8'(counts[2]), 8'(counts[0]), fail, done};
+    snapshot_known = {11'h7ff, {4{first_array_known}}, 1'b1,
+                      {8{uncorrectable_sure}}, {8{corrected_sure}}, {16{fail_known}}, 1'b1};
     snapshot_corrected_min     = counts[0];
     snapshot_corrected_max     = counts[1];
     snapshot_uncorrectable_min = counts[2];
@@ -310,9 +352,17 @@
     uncorrectable_max = 0;
   endfunction
 
+  function automatic void clear_fails();
+    for (int a = 0; a < ARRAYS; a++) begin
+      fail_edge[a] = NEVER;
+    end
+    unknown_fail_edge = NEVER;
+  endfunction
+
   function automatic void clear_status();
     bist_state     = BIST_IDLE;
-    bist_faulty    = 1'b0;
+    bist_stop      = NEVER;
+    clear_fails();
     recovery_valid = 1'b0;
     rows_active    = 1'b0;
     clear_counts();
@@ -321,7 +371,8 @@
   function automatic void start_bist(input int now);
     bist_state      = BIST_RUNNING;
     bist_first      = now;
-    bist_faulty     = fault_armed || flip_on;
+    bist_stop       = NEVER;
+    clear_fails();
     last_bist_start = now;
     bist_done_edge  = now + BIST_DONE_DELAY;
     for (int h = 0; h < THREADS; h++) begin
@@ -334,10 +385,97 @@
     end
   endfunction
 
-  // a fall at e + 1285 or later finds done already set
-  function automatic void stop_bist();
+  // A fall at e + 1285 or later finds done already set. The operations
+  // registered up to the fall's own edge are still compared.
+  function automatic void stop_bist(input int now);
     if (bist_state == BIST_RUNNING) begin
       bist_state = BIST_ABORTED;
+      bist_stop  = now;
+    end
+  endfunction
+
+  // reads, value read and row of a run's operation
+  function automatic logic [7:0] march_operation(input int operation);
+    int   step;
+    int   row;
+    logic reads;
+    logic value;
+    step  = operation % 640;
+    reads = 1'b1;
+    value = 1'b0;
+    if (step < 64) begin
+      row   = step;
+      reads = 1'b0;
+    end else if (step < 192) begin
+      row   = (step - 64) / 2;
+      reads = step % 2 == 0;
+    end else if (step < 320) begin
+      row   = (step - 192) / 2;
+      reads = step % 2 == 0;
+      value = 1'b1;
+    end else if (step < 448) begin
+      row   = 63 - (step - 320) / 2;
+      reads = step % 2 == 0;
+    end else if (step < 576) begin
+      row   = 63 - (step - 448) / 2;
+      reads = step % 2 == 0;
+      value = 1'b1;
+    end else begin
+      row = step - 576;
+    end
+    return {reads, value, 6'(row)};
+  endfunction
+
+  // word a read expects, solid or checkerboard
+  function automatic logic [27:0] march_word(input int operation, input logic value, input logic [5:0] row);
+    logic [27:0] word;
+    for (int b = 0; b < 28; b++) begin
+      word[b] = value ^ ((operation >= 640) ? (1'(b) ^ row[0]) : 1'b0);
+    end
+    return word;
+  endfunction
+
+  // The arrays act on the operation registered at edge X at edge X + 2, and
+  // the faults are sampled at that edge as the arrays sample them.
+  function automatic void compare_bist(input int now);
+    int          registered;
+    int          operation;
+    logic [7:0]  decoded;
+    logic [5:0]  row;
+    logic [27:0] expected;
+    logic [27:0] word;
+    registered = now - 2;
+    operation  = registered - bist_first - 2;
+    if (bist_state == BIST_IDLE || operation < 0 || operation >= BIST_OPERATIONS ||
+        registered > bist_stop) begin
+      return;
+    end
+    decoded = march_operation(operation);
+    if (!decoded[7]) begin
+      return;
+    end
+    row      = decoded[5:0];
+    expected = march_word(operation, decoded[6], row);
+    for (int a = 0; a < ARRAYS; a++) begin
+      word = expected;
+      if (fault_armed && fault_row == row && fault_array == a) begin
+        word = (word & ~fault_mask) | fault_value;
+      end
+      if (array_armed[a] && array_row[a] == row) begin
+        word = (word & ~array_mask[a]) | array_value[a];
+      end
+      if (flip_on) begin
+        word = word ^ flip_word[row];
+      end
+      if (word != expected && fail_edge[a] == NEVER) begin
+        fail_edge[a] = registered;
+      end
+    end
+    if (unknown_fail_edge == NEVER &&
+        ((fault_armed && fault_row == row && fault_array < 0 &&
+          (expected & fault_mask) != (fault_value & fault_mask)) ||
+         (probe_on && row < 16))) begin
+      unknown_fail_edge = registered;
     end
   endfunction
 
@@ -452,14 +590,10 @@
       end
     end
 
-    // BIST end
-    if (bist_state == BIST_RUNNING) begin
-      if (fault_armed || flip_on) begin
-        bist_faulty = 1'b1;
-      end
-      if (now >= bist_done_edge) begin
-        bist_state = BIST_DONE;
-      end
+    // BIST compares and end
+    compare_bist(now);
+    if (bist_state == BIST_RUNNING && now >= bist_done_edge) begin
+      bist_state = BIST_DONE;
     end
 
     // ------------------------------------------------------------------------
@@ -511,7 +645,13 @@
     if (rows_active && now >= recovery_cycle + RECOVERY_LATENCY && now <= rows_last_due) begin
       row      = now - recovery_cycle - RECOVERY_LATENCY;
       decoded  = decode_row(read_row(recovery_thread, row));
-      row_sure = row_known[recovery_thread][row] && !(fault_armed && fault_row == 6'(row));
+      row_sure = row_known[recovery_thread][row] && !(fault_armed && fault_row == 6'(row)) &&
+                 !(probe_on && row < 16);
+      for (int k = 0; k < SLICES; k++) begin
+        if (array_armed[2*k + recovery_thread] && array_row[2*k + recovery_thread] == 6'(row)) begin
+          row_sure = 1'b0;
+        end
+      end
       next_ckpt_valid       = 1'b1;
       next_ckpt_row         = 6'(row);
       next_ckpt_error       = decoded[129:128];
@@ -699,7 +839,7 @@
       if (!old_control[0] && control[0]) begin
         start_bist(now);
       end else if (old_control[0] && !control[0]) begin
-        stop_bist();
+        stop_bist(now);
       end
       take_snapshot(now, counts);
     end
@@ -733,18 +873,18 @@
   // ring clock
   // ==========================================================================
 
-  int          ring_edge_number;
-  logic        ring_reset_low [HISTORY];
-  logic [36:0] shift_value;
-  logic [36:0] shift_known;
-  logic        ack_sync1;
-  logic        ack_seen;
-  logic        running_sync1;
-  logic        running_seen;
-  logic        waiting;
-  logic        queued;
-  logic [3:0]  queued_control;
-  logic        core_reset_seen;
+  int                   ring_edge_number;
+  logic                 ring_reset_low [HISTORY];
+  logic [RING_BITS-1:0] shift_value;
+  logic [RING_BITS-1:0] shift_known;
+  logic                 ack_sync1;
+  logic                 ack_seen;
+  logic                 running_sync1;
+  logic                 running_seen;
+  logic                 waiting;
+  logic                 queued;
+  logic [3:0]           queued_control;
+  logic                 core_reset_seen;
 
   function automatic logic ring_reset_at(input int edge_index);
     if (edge_index < 3) begin
@@ -828,16 +968,16 @@
 
       // shift, status capture and the done clear of a raising update
       if (ring_shift && !ring_update) begin
-        shift_value = {ring_in, shift_value[36:1]};
-        shift_known = {1'b1, shift_known[36:1]};
+        shift_value = {ring_in, shift_value[RING_BITS-1:1]};
+        shift_known = {1'b1, shift_known[RING_BITS-1:1]};
       end
       if (capture) begin
-        shift_value[36:4]         = snapshot_value;
-        shift_known[36:4]         = snapshot_known;
-        capture_corrected_min     = snapshot_corrected_min;
-        capture_corrected_max     = snapshot_corrected_max;
-        capture_uncorrectable_min = snapshot_uncorrectable_min;
-        capture_uncorrectable_max = snapshot_uncorrectable_max;
+        shift_value[RING_BITS-1:4] = snapshot_value;
+        shift_known[RING_BITS-1:4] = snapshot_known;
+        capture_corrected_min      = snapshot_corrected_min;
+        capture_corrected_max      = snapshot_corrected_max;
+        capture_uncorrectable_min  = snapshot_uncorrectable_min;
+        capture_uncorrectable_max  = snapshot_uncorrectable_max;
       end
       if (ring_update && shift_value[0] && !latest[0]) begin
         shift_value[4] = 1'b0;
