diff -ruN a/tb/fakeram7_64x28.sv b/tb/fakeram7_64x28.sv
--- a/tb/fakeram7_64x28.sv
+++ b/tb/fakeram7_64x28.sv
@@ -18,17 +18,28 @@
     number = tb_fault_pkg::enrol();
   end
 
-  // planted faults: stuck bits in one row of one array, flipped bits in all
-  always @(posedge clk) begin
+  // planted faults: stuck bits in one row of one array, stuck bits by ring
+  // array number, the probe, and flipped bits in all
+  always @(posedge clk) begin : array_edge
+    logic [27:0] word;
+    int          ring_number;
     if (ce_in) begin
       if (we_in) begin
         memory[addr_in] <= wd_in;
-      end else if (tb_fault_pkg::armed && tb_fault_pkg::faulty == number &&
-                   tb_fault_pkg::row == addr_in) begin
-        rd_out <= ((memory[addr_in] & ~tb_fault_pkg::stuck_mask) | tb_fault_pkg::stuck_value) ^
-                  (tb_fault_pkg::flip_on ? tb_fault_pkg::flip[addr_in] : 28'h0);
       end else begin
-        rd_out <= memory[addr_in] ^ (tb_fault_pkg::flip_on ? tb_fault_pkg::flip[addr_in] : 28'h0);
+        word        = memory[addr_in];
+        ring_number = tb_fault_pkg::ring_array[number];
+        if (tb_fault_pkg::armed && tb_fault_pkg::faulty == number && tb_fault_pkg::row == addr_in) begin
+          word = (word & ~tb_fault_pkg::stuck_mask) | tb_fault_pkg::stuck_value;
+        end
+        if (ring_number >= 0 && tb_fault_pkg::array_armed[ring_number] &&
+            tb_fault_pkg::array_row[ring_number] == addr_in) begin
+          word = (word & ~tb_fault_pkg::array_mask[ring_number]) | tb_fault_pkg::array_value[ring_number];
+        end
+        if (tb_fault_pkg::probe_on && 6'(number) == addr_in) begin
+          word = word ^ 28'h0000003;
+        end
+        rd_out <= word ^ (tb_fault_pkg::flip_on ? tb_fault_pkg::flip[addr_in] : 28'h0);
       end
     end
   end
diff -ruN a/tb/moundel_rf_tb.sv b/tb/moundel_rf_tb.sv
--- a/tb/moundel_rf_tb.sv
+++ b/tb/moundel_rf_tb.sv
@@ -68,6 +68,7 @@
   // model outputs
   logic         fault_armed;
   logic [5:0]   fault_row;
+  int           fault_array;
   logic         expect_checking;
   logic [7:0]   expect_pr_valid;
   logic [7:0]   expect_pr_ready;
@@ -170,6 +171,14 @@
     .ring_in                            (ring_in),
     .fault_armed                        (fault_armed),
     .fault_row                          (fault_row),
+    .fault_mask                         (tb_fault_pkg::stuck_mask),
+    .fault_value                        (tb_fault_pkg::stuck_value),
+    .fault_array                        (fault_array),
+    .array_armed                        (tb_fault_pkg::array_armed),
+    .array_row                          (tb_fault_pkg::array_row),
+    .array_mask                         (tb_fault_pkg::array_mask),
+    .array_value                        (tb_fault_pkg::array_value),
+    .probe_on                           (tb_fault_pkg::probe_on),
     .flip_on                            (tb_fault_pkg::flip_on),
     .flip_word                          (tb_fault_pkg::flip),
     .checking                           (expect_checking),
@@ -200,6 +209,7 @@
 
   assign fault_armed = tb_fault_pkg::armed;
   assign fault_row   = tb_fault_pkg::row;
+  assign fault_array = tb_fault_pkg::ring_array[tb_fault_pkg::faulty];
 
   // ==========================================================================
   // cycle counters and watchdog
@@ -209,18 +219,20 @@
   int ring_cycle_now;
   int mismatches;
   int check_failures;
+  int watchdog_cycles;
 
   initial begin
-    cycle_now      = 0;
-    ring_cycle_now = 0;
-    mismatches     = 0;
-    check_failures = 0;
+    cycle_now       = 0;
+    ring_cycle_now  = 0;
+    mismatches      = 0;
+    check_failures  = 0;
+    watchdog_cycles = WATCHDOG_CYCLES;
   end
 
   always @(posedge clk) begin
     cycle_now <= cycle_now + 1;
-    if (cycle_now > WATCHDOG_CYCLES) begin
-      $display("BENCH watchdog: run %s passed %0d cycles", test_name, WATCHDOG_CYCLES);
+    if (cycle_now > watchdog_cycles) begin
+      $display("BENCH watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
       $display("BENCH FAIL");
       $finish;
     end
@@ -567,10 +579,10 @@
   // control ring
   // ==========================================================================
 
-  logic [3:0]  ring_controls;
-  logic        ring_busy;
-  logic [3:0]  job_controls;
-  logic [36:0] job_word;
+  logic [3:0]           ring_controls;
+  logic                 ring_busy;
+  logic [3:0]           job_controls;
+  logic [RING_BITS-1:0] job_word;
 
   task automatic ring_wait(input int count);
     repeat (count) begin
@@ -582,8 +594,8 @@
   endtask
 
   // bit 0 is seen before the first shift, and value[0] ends in bit 0
-  task automatic ring_shift_word(input logic [36:0] value, output logic [36:0] seen);
-    for (int i = 0; i < 37; i++) begin
+  task automatic ring_shift_word(input logic [RING_BITS-1:0] value, output logic [RING_BITS-1:0] seen);
+    for (int i = 0; i < RING_BITS; i++) begin
       @(negedge ring_clk);
       seen[i]     = ring_out;
       ring_shift  = 1'b1;
@@ -612,7 +624,7 @@
     ring_wait(5);
   endtask
 
-  task automatic check_counts(input logic [36:0] word);
+  task automatic check_counts(input logic [RING_BITS-1:0] word);
     int   corrected;
     int   uncorrectable;
     logic good;
@@ -626,25 +638,26 @@
   endtask
 
   task automatic ring_write(input logic [3:0] controls);
-    logic [36:0] seen;
-    ring_shift_word({33'h0, controls}, seen);
+    logic [RING_BITS-1:0] seen;
+    ring_shift_word(RING_BITS'(controls), seen);
     ring_controls = controls;
     ring_update_pulse();
   endtask
 
   logic verbose;
 
-  task automatic ring_read(output logic [36:0] word);
-    ring_shift_word({33'h0, ring_controls}, word);
+  task automatic ring_read(output logic [RING_BITS-1:0] word);
+    ring_shift_word(RING_BITS'(ring_controls), word);
     check_counts(word);
     if (verbose) begin
-      $display("BENCH status cycle %0d: done %b fail %h corrected %0d (%0d..%0d) uncorrectable %0d (%0d..%0d)",
+      $display("BENCH status cycle %0d: done %b fail %h corrected %0d (%0d..%0d) uncorrectable %0d (%0d..%0d) first %b array %0d operation %0d",
                cycle_now, word[4], word[20:5], word[28:21], capture_corrected_min, capture_corrected_max,
-               word[36:29], capture_uncorrectable_min, capture_uncorrectable_max);
+               word[36:29], capture_uncorrectable_min, capture_uncorrectable_max,
+               word[37], word[41:38], word[52:42]);
     end
   endtask
 
-  task automatic ring_poll(output logic [36:0] word);
+  task automatic ring_poll(output logic [RING_BITS-1:0] word);
     ring_update_pulse();
     ring_read(word);
   endtask
@@ -727,13 +740,13 @@
     traffic_while_ring(busy_traffic);
   endtask
 
-  task automatic poll_status(output logic [36:0] word, input logic busy_traffic);
+  task automatic poll_status(output logic [RING_BITS-1:0] word, input logic busy_traffic);
     start_poll();
     traffic_while_ring(busy_traffic);
     word = job_word;
   endtask
 
-  task automatic read_status(output logic [36:0] word, input logic busy_traffic);
+  task automatic read_status(output logic [RING_BITS-1:0] word, input logic busy_traffic);
     start_read();
     traffic_while_ring(busy_traffic);
     word = job_word;
@@ -862,8 +875,8 @@
   // ==========================================================================
 
   task automatic test_random();
-    logic [36:0] word;
-    int          stop;
+    logic [RING_BITS-1:0] word;
+    int                   stop;
     start_run();
     fill_file();
     fill_rows(2'b11, 0, 63);
@@ -1247,9 +1260,9 @@
 
   // BIST raised through the ring a chosen number of cycles after a recovery
   task automatic recovery_meets_bist(input logic thread, input int delay);
-    logic [36:0] word;
-    logic [36:0] seen;
-    ring_shift_word({33'h0, 4'b0001}, seen);
+    logic [RING_BITS-1:0] word;
+    logic [RING_BITS-1:0] seen;
+    ring_shift_word(RING_BITS'(4'b0001), seen);
     ring_controls = 4'b0001;
     idle_next();
     put_recovery(thread);
@@ -1265,7 +1278,7 @@
       end
     end
     read_status(word, 1'b0);
-    check(word[20:4] == 17'h0, "status right after a BIST start shows a result");
+    check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "status right after a BIST start shows a result");
     write_controls(4'h0, 1'b0);
     poll_status(word, 1'b0);
     check(word[4] == 1'b0, "aborted BIST shows done");
@@ -1313,7 +1326,7 @@
   endfunction
 
   task automatic test_recovery();
-    logic [36:0] word;
+    logic [RING_BITS-1:0] word;
     start_run();
     fill_file();
     fill_rows(2'b11, 0, 63);
@@ -1380,12 +1393,12 @@
   // BIST
   // ==========================================================================
 
-  task automatic bist_run_and_wait(output logic [36:0] word);
+  task automatic bist_run_and_wait(output logic [RING_BITS-1:0] word);
     int started;
     started = cycle_now;
     write_controls(4'b0001, 1'b1);
     read_status(word, 1'b1);
-    check(word[20:4] == 17'h0, "status right after a BIST start shows a result");
+    check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "status right after a BIST start shows a result");
     poll_status(word, 1'b1);
     check(word[4] == 1'b0, "BIST done too early");
     while (bist_done_edge <= started || cycle_now < bist_done_edge + 4) begin
@@ -1396,14 +1409,14 @@
   endtask
 
   task automatic test_bist();
-    logic [36:0]  word;
-    logic [127:0] pair;
-    logic [6:0]   entry;
-    logic [1:0]   error   [2];
-    logic [127:0] seen    [2];
-    int           slice;
-    int           thread;
-    int           found;
+    logic [RING_BITS-1:0] word;
+    logic [127:0]         pair;
+    logic [6:0]           entry;
+    logic [1:0]           error   [2];
+    logic [127:0]         seen    [2];
+    int                   slice;
+    int                   thread;
+    int                   found;
     error = '{2'b11, 2'b11};
     seen  = '{128'h0, 128'h0};
     start_run();
@@ -1416,6 +1429,7 @@
     // first run passes
     bist_run_and_wait(word);
     check(word[20:5] == 16'h0, "fail bits after a clean run");
+    check(word[52:37] == 16'h0, "first-fail capture after a clean run");
     write_controls(4'b0000, 1'b1);
     poll_status(word, 1'b1);
 
@@ -1464,18 +1478,28 @@
     end
     check(found == 1 && slice >= 0, "planted array fault not seen in exactly one array");
     $display("BENCH planted fault in array %0d: slice %0d, thread %0d", tb_fault_pkg::faulty, slice, thread);
+    if (found == 1 && slice >= 0) begin
+      tb_fault_pkg::ring_array[tb_fault_pkg::faulty] = 2 * slice + thread;
+    end
 
     // second run must start from a cleared status and fail in that array alone
     set_traffic(40, 40, 20, 50, 80, 20, 40);
     bist_run_and_wait(word);
     check(slice >= 0 && word[20:5] == 16'(1 << (2 * slice + thread)),
           $sformatf("fail bits %h for a fault in slice %0d thread %0d", word[20:5], slice, thread));
+
+    // bits 1:0 of row 37 stuck at 1 first fail at the solid background's r0 of row 37
+    check(slice >= 0 && word[37] == 1'b1 && word[41:38] == 4'(2 * slice + thread) &&
+          word[52:42] == 11'(64 + 2 * 37),
+          $sformatf("capture %b array %0d operation %0d for a fault in row 37 of slice %0d thread %0d",
+                    word[37], word[41:38], word[52:42], slice, thread));
     tb_fault_pkg::armed = 1'b0;
     write_controls(4'b0000, 1'b1);
 
     // third run is clean again
     bist_run_and_wait(word);
     check(word[20:5] == 16'h0, "fail bits stay after a clean run");
+    check(word[52:37] == 16'h0, "first-fail capture stays after a clean run");
     write_controls(4'b0000, 1'b1);
 
     // checkpoint works after BIST
@@ -1527,7 +1551,7 @@
   // when it stood at 1, so each case names the phase it needs, and a poll adds
   // a handshake when the request stands at the other.
   task automatic set_request_phase(input logic phase, input logic busy_traffic);
-    logic [36:0] word;
+    logic [RING_BITS-1:0] word;
     if (ring_request !== phase) begin
       poll_status(word, busy_traffic);
     end
@@ -1569,8 +1593,8 @@
   // start e, so the first poll is timed for the last snapshot before done
   // (e + 1280) or the first after it (e + 1288).
   task automatic reset_during_bist(input int low_cycles, input logic phase, input logic before_done);
-    logic [36:0] word;
-    int          done_edge;
+    logic [RING_BITS-1:0] word;
+    int                   done_edge;
     set_traffic(60, 60, 30, 60, 60, 8, 60);
     write_controls(4'b0001, 1'b1);
     set_request_phase(phase, 1'b1);
@@ -1591,14 +1615,14 @@
       check(update_load_edge > done_edge && update_load_edge <= done_edge + 8,
             $sformatf("poll snapshot at edge %0d, not just after done at %0d", update_load_edge, done_edge));
     end
-    check(word[4] == !before_done && word[20:5] == 16'h0,
-          $sformatf("BIST after a %0d-cycle core reset shows done %b fail %h at edge %0d, done due at %0d",
-                    low_cycles, word[4], word[20:5], update_load_edge, done_edge));
+    check(word[4] == !before_done && word[20:5] == 16'h0 && word[52:37] == 16'h0,
+          $sformatf("BIST after a %0d-cycle core reset shows done %b fail %h capture %h at edge %0d, done due at %0d",
+                    low_cycles, word[4], word[20:5], word[52:37], update_load_edge, done_edge));
     while (cycle_now < done_edge + 4) begin
       random_cycles(1);
     end
     poll_status(word, 1'b1);
-    check(word[4] == 1'b1 && word[20:5] == 16'h0,
+    check(word[4] == 1'b1 && word[20:5] == 16'h0 && word[52:37] == 16'h0,
           $sformatf("BIST after a %0d-cycle core reset did not finish clean", low_cycles));
     write_controls(4'b0000, 1'b1);
   endtask
@@ -1637,10 +1661,10 @@
   // load of the older controls in between would restart BIST, which ignores
   // the completions and overwrites the rows.
   task automatic reset_with_update(input int low_cycles, input logic phase, input int offset);
-    logic [36:0]  seen;
-    logic [6:0]   entry;
-    logic [127:0] pair;
-    int           cycle;
+    logic [RING_BITS-1:0] seen;
+    logic [6:0]           entry;
+    logic [127:0]         pair;
+    int                   cycle;
     set_traffic(60, 60, 30, 0, 0, 0, 60);
     entry = 7'($urandom % ENTRIES);
     pair  = random_pair();
@@ -1649,7 +1673,7 @@
     idle_cycles(4);
     write_controls(4'b1101, 1'b1);
     set_request_phase(phase, 1'b1);
-    ring_shift_word({33'h0, 4'b0100}, seen);
+    ring_shift_word(RING_BITS'(4'b0100), seen);
     ring_controls = 4'b0100;
     random_cycles(100);
     ring_busy = 1'b1;
@@ -1751,10 +1775,10 @@
   // record the core's injection, which must step from none to the update's
   // and back to the defaults, with no row showing a mix of the two.
   task automatic ring_reset_in_handshake(input int delay);
-    logic [36:0] seen;
-    logic        update_seen;
+    logic [RING_BITS-1:0] seen;
+    logic                 update_seen;
     write_controls(4'b0000, 1'b1);
-    ring_shift_word({33'h0, 4'b1100}, seen);
+    ring_shift_word(RING_BITS'(4'b1100), seen);
     set_traffic(50, 50, 25, 60, 0, 0, 60);
     ring_busy = 1'b1;
     fork
@@ -1793,7 +1817,7 @@
   endtask
 
   task automatic test_reset_ring();
-    logic [36:0] word;
+    logic [RING_BITS-1:0] word;
     start_run();
     fill_file();
     fill_rows(2'b11, 0, 63);
@@ -1855,18 +1879,18 @@
   endtask
 
   task automatic test_ring();
-    logic [36:0] word;
-    logic [36:0] pattern;
-    logic [36:0] seen;
+    logic [RING_BITS-1:0] word;
+    logic [RING_BITS-1:0] pattern;
+    logic [RING_BITS-1:0] seen;
     start_run();
     fill_file();
     fill_rows(2'b11, 0, 63);
 
     // shift read-back
-    pattern = {5'($urandom), $urandom};
+    pattern = RING_BITS'({$urandom, $urandom});
     pattern[3:0] = 4'h0;
     ring_shift_word(pattern, seen);
-    ring_shift_word({33'h0, 4'h0}, seen);
+    ring_shift_word(RING_BITS'(4'h0), seen);
     check(seen == pattern, "ring shift read-back");
 
     // update read-back keeps the controls in bits 3:0
@@ -1904,13 +1928,13 @@
     // polls right after a BIST start, then an abort
     write_controls(4'b0001, 1'b0);
     read_status(word, 1'b0);
-    check(word[20:4] == 17'h0, "status right after a BIST start shows a result");
+    check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "status right after a BIST start shows a result");
     poll_status(word, 1'b0);
     check(word[4] == 1'b0, "BIST done too early");
     write_controls(4'b0000, 1'b0);
 
     // three updates back to back, then an update held behind a handshake
-    ring_shift_word({33'h0, 4'b0100}, seen);
+    ring_shift_word(RING_BITS'(4'b0100), seen);
     ring_controls = 4'b0100;
     @(negedge ring_clk);
     ring_update = 1'b1;
@@ -1920,7 +1944,7 @@
     // injections are corrected alike and cg_override shows at no port, so
     // the first word injects nothing and the held one flips code bit 1.
     // A completion in every cycle records the edge of each load in the rows.
-    ring_shift_word({32'h0, 5'b10000}, seen);
+    ring_shift_word(RING_BITS'(5'b10000), seen);
     ring_busy = 1'b1;
     fork
       begin
@@ -1948,6 +1972,414 @@
   endtask
 
   // ==========================================================================
+  // BIST first-fail capture
+  // ==========================================================================
+
+  localparam int FIRST_WATCHDOG_CYCLES = 200000;
+
+  int ring_step;
+  int ring_edge_cycle;
+  int first_start;
+  int arm_operation [16];
+  int arm_edge      [16];
+
+  initial begin
+    ring_step       = 8;
+    ring_edge_cycle = 0;
+    first_start     = 0;
+    for (int a = 0; a < 16; a++) begin
+      arm_operation[a] = -1;
+      arm_edge[a]      = -1;
+    end
+  end
+
+  always @(posedge ring_clk) begin
+    ring_edge_cycle <= cycle_now;
+  end
+
+  // a fault armed at the falling edge before clk edge A acts from A on
+  always @(negedge clk) begin
+    for (int a = 0; a < 16; a++) begin
+      if (arm_edge[a] == cycle_now + 1) begin
+        tb_fault_pkg::array_armed[a] = 1'b1;
+      end
+    end
+  end
+
+  function automatic logic [15:0] array_set(input int first, input int second = -1, input int third = -1);
+    logic [15:0] arrays;
+    arrays = 16'h1 << first;
+    if (second >= 0) begin
+      arrays = arrays | (16'h1 << second);
+    end
+    if (third >= 0) begin
+      arrays = arrays | (16'h1 << third);
+    end
+    return arrays;
+  endfunction
+
+  function automatic void check_capture(input logic [RING_BITS-1:0] word, input logic valid,
+                                        input int array, input int operation,
+                                        input logic [15:0] fails, input string what);
+    logic [15:0] capture;
+    capture = valid ? {11'(operation), 4'(array), 1'b1} : 16'h0;
+    check(word[52:37] == capture && word[20:5] == fails,
+          $sformatf("%s: valid %b array %0d operation %0d fail %h, expected valid %b array %0d operation %0d fail %h",
+                    what, word[37], word[41:38], word[52:42], word[20:5], valid, array, operation, fails));
+  endfunction
+
+  // The probe flips bits 1:0 of row n in the array numbered n, a double
+  // error in the even half's byte, so a recovery of each thread shows the
+  // slice and thread of every numbered array.
+  task automatic find_ring_arrays();
+    logic [6:0]   entry;
+    logic [127:0] pair;
+    logic [15:0]  used;
+    int           slice;
+    entry = 7'($urandom % ENTRIES);
+    pair  = random_pair();
+    idle_next();
+    put_result(0, entry, 2'b11, pair);
+    idle_cycles(4);
+    for (int r = 0; r < 16; r++) begin
+      idle_next();
+      put_completion(0, entry, 6'(r));
+      put_completion(1, entry, 6'(r));
+    end
+    idle_cycles(4);
+
+    tb_fault_pkg::probe_on = 1'b1;
+    for (int h = 0; h < THREADS; h++) begin
+      recover_rows(1'(h));
+      for (int r = 0; r < 16; r++) begin
+        if (recovered_error[r] === 2'b10) begin
+          slice = -1;
+          for (int k = 0; k < SLICES; k++) begin
+            if (recovered_pair[r] === (pair ^ (128'h3 << (8 * k)))) begin
+              slice = k;
+            end
+          end
+          check(slice >= 0 && tb_fault_pkg::ring_array[r] < 0,
+                $sformatf("probe of array %0d read back %h in thread %0d", r, recovered_pair[r], h));
+          if (slice >= 0) begin
+            tb_fault_pkg::ring_array[r] = 2 * slice + h;
+          end
+        end else begin
+          check(recovered_error[r] === 2'b00 && recovered_pair[r] === pair,
+                $sformatf("row %0d of thread %0d read back %h error %b under the probe",
+                          r, h, recovered_pair[r], recovered_error[r]));
+        end
+      end
+    end
+    tb_fault_pkg::probe_on = 1'b0;
+
+    used = '0;
+    for (int n = 0; n < 16; n++) begin
+      if (tb_fault_pkg::ring_array[n] >= 0) begin
+        check(!used[tb_fault_pkg::ring_array[n]], $sformatf("two arrays found at %0d", tb_fault_pkg::ring_array[n]));
+        used[tb_fault_pkg::ring_array[n]] = 1'b1;
+      end
+    end
+    check(used == 16'hffff, $sformatf("probe found arrays %h", used));
+  endtask
+
+  // stuck bit of one row, armed from the array edge of an operation (0 for the start)
+  function automatic void plant(input int array, input int row, input int bit_index, input logic value,
+                                input int operation);
+    tb_fault_pkg::array_row[array]   = 6'(row);
+    tb_fault_pkg::array_mask[array]  = 28'h1 << bit_index;
+    tb_fault_pkg::array_value[array] = 28'(value) << bit_index;
+    arm_operation[array]             = operation;
+  endfunction
+
+  function automatic void clear_faults();
+    for (int a = 0; a < 16; a++) begin
+      tb_fault_pkg::array_armed[a] = 1'b0;
+      arm_operation[a]             = -1;
+      arm_edge[a]                  = -1;
+    end
+  endfunction
+
+  // Operation i is registered at edge e + 2 + i and acts on the arrays at
+  // e + 4 + i, so a fault planned from operation i is armed for that edge.
+  task automatic first_run_start(input logic read_back);
+    logic [RING_BITS-1:0] word;
+    for (int a = 0; a < 16; a++) begin
+      if (arm_operation[a] == 0) begin
+        tb_fault_pkg::array_armed[a] = 1'b1;
+      end
+    end
+    write_controls(4'b0001, 1'b1);
+    first_start = update_load_edge;
+    check(bist_done_edge == first_start + BIST_DONE_DELAY,
+          $sformatf("model starts BIST at edge %0d, the update loads at %0d", bist_done_edge - BIST_DONE_DELAY,
+                    first_start));
+    for (int a = 0; a < 16; a++) begin
+      if (arm_operation[a] > 0) begin
+        arm_edge[a] = first_start + 4 + arm_operation[a];
+        check(arm_edge[a] > cycle_now + 1, $sformatf("fault of array %0d armed too late", a));
+      end
+    end
+    if (read_back) begin
+      read_status(word, 1'b1);
+      check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "status right after a BIST start shows a result");
+    end
+  endtask
+
+  task automatic traffic_until(input int edge_number);
+    while (cycle_now < edge_number) begin
+      random_cycles(1);
+    end
+  endtask
+
+  // first load edge at or after edge_number that an update can reach
+  function automatic int on_grid(input int edge_number);
+    return first_start + ring_step * ((edge_number - first_start + ring_step - 1) / ring_step);
+  endfunction
+
+  // The update is sampled at the next ring edge, one ring period after the
+  // last, and the core loads it three clk edges later.
+  task automatic update_at(input int load_edge);
+    @(negedge ring_clk);
+    while (ring_edge_cycle + ring_step + 3 < load_edge) begin
+      @(negedge ring_clk);
+    end
+    ring_update = 1'b1;
+    ring_shift  = 1'b0;
+    ring_wait(5);
+    check(update_load_edge == load_edge,
+          $sformatf("update loaded at edge %0d, not at %0d", update_load_edge, load_edge));
+  endtask
+
+  int job_edge;
+
+  task automatic poll_at(input int load_edge, output logic [RING_BITS-1:0] word);
+    job_edge  = load_edge;
+    ring_busy = 1'b1;
+    fork
+      begin
+        update_at(job_edge);
+        ring_read(job_word);
+        ring_busy = 1'b0;
+      end
+    join_none
+    traffic_while_ring(1'b1);
+    word = job_word;
+  endtask
+
+  task automatic write_at(input logic [3:0] controls, input int load_edge);
+    job_controls = controls;
+    job_edge     = load_edge;
+    ring_busy    = 1'b1;
+    fork
+      begin
+        ring_shift_word(RING_BITS'(job_controls), job_word);
+        ring_controls = job_controls;
+        update_at(job_edge);
+        ring_busy = 1'b0;
+      end
+    join_none
+    traffic_while_ring(1'b1);
+  endtask
+
+  // a run with its faults planned, polled once done and after bist_run falls
+  task automatic first_fail_run(input string what, input int array, input int operation,
+                                input logic [15:0] fails);
+    logic [RING_BITS-1:0] word;
+    first_run_start(1'b1);
+    traffic_until(first_start + BIST_DONE_DELAY + 4);
+    poll_status(word, 1'b1);
+    check(word[4] == 1'b1, $sformatf("%s: BIST not done", what));
+    check_capture(word, 1'b1, array, operation, fails, what);
+    write_controls(4'b0000, 1'b1);
+    poll_status(word, 1'b1);
+    check_capture(word, 1'b1, array, operation, fails, {what, ", after bist_run falls"});
+    clear_faults();
+  endtask
+
+  // status of the fresh load after a core reset, the first after it
+  task automatic read_fresh_status(output logic [RING_BITS-1:0] word);
+    while (fresh_edge <= reset_release || cycle_now < fresh_edge + 6 * ring_step) begin
+      random_cycles(1);
+    end
+    read_status(word, 1'b1);
+  endtask
+
+  task automatic test_bist_first();
+    logic [RING_BITS-1:0] word;
+    int                   capture_edge;
+    int                   stop_edge;
+    watchdog_cycles = FIRST_WATCHDOG_CYCLES;
+    ring_step       = int'(2.0 * RING_HALF_NS / period_ns);
+    start_run();
+    fill_file();
+    fill_rows(2'b11, 0, 63);
+    find_ring_arrays();
+    set_traffic(40, 40, 20, 50, 80, 20, 40);
+
+    // no fault
+    bist_run_and_wait(word);
+    check_capture(word, 1'b0, 0, 0, 16'h0, "clean run");
+    write_controls(4'b0000, 1'b1);
+    poll_status(word, 1'b1);
+    check_capture(word, 1'b0, 0, 0, 16'h0, "clean run after bist_run falls");
+
+    // Solid background. A bit stuck at 1 fails first at the r0 of row r,
+    // operation 64 + 2r, and one stuck at 0 at the r1, 192 + 2r. Later fails
+    // of lower and of higher arrays change only the fail bits.
+    plant(9, 21, 3, 1'b1, 0);
+    plant(2, 5, 20, 1'b0, 0);
+    first_fail_run("stuck at 1 in row 21", 9, 64 + 2 * 21, array_set(9, 2));
+    plant(6, 50, 27, 1'b0, 0);
+    plant(11, 60, 13, 1'b1, 320);
+    first_fail_run("stuck at 0 in row 50", 6, 192 + 2 * 50, array_set(6, 11));
+
+    // descending elements and the last r0, armed after the earlier reads of the row
+    plant(3, 0, 14, 1'b1, 320);
+    plant(4, 0, 14, 1'b1, 320);
+    first_fail_run("down r0 of row 0 in two arrays", 3, 320 + 2 * 63, array_set(3, 4));
+    plant(5, 40, 9, 1'b0, 320);
+    plant(10, 40, 9, 1'b0, 320);
+    plant(0, 45, 2, 1'b1, 576);
+    first_fail_run("down r1 of row 40 in two arrays", 5, 448 + 2 * (63 - 40), array_set(5, 10, 0));
+    plant(8, 45, 0, 1'b1, 576);
+    plant(9, 45, 0, 1'b1, 576);
+    first_fail_run("last r0 of row 45 in two arrays", 8, 576 + 45, array_set(8, 9));
+
+    // Checkerboard background, where bit b of row r reads v xor b[0] xor
+    // r[0]. Operation 640 acts at edge e + 644, and the fault of row 63 is
+    // armed for exactly that edge, since the solid r0 of row 63 acts at e + 643.
+    plant(15, 63, 1, 1'b1, 640);
+    first_fail_run("checkerboard r0 of row 63", 15, 640 + 64 + 2 * 63, array_set(15));
+    plant(10, 10, 5, 1'b1, 640);
+    plant(14, 10, 5, 1'b1, 640);
+    first_fail_run("checkerboard r1 of row 10 in two arrays", 10, 640 + 192 + 2 * 10, array_set(10, 14));
+    plant(1, 31, 0, 1'b0, 960);
+    first_fail_run("checkerboard down r0 of row 31", 1, 640 + 320 + 2 * (63 - 31), array_set(1));
+    plant(7, 2, 6, 1'b0, 1088);
+    plant(8, 2, 6, 1'b0, 1088);
+    plant(12, 2, 6, 1'b0, 1088);
+    first_fail_run("checkerboard down r1 of row 2 in three arrays", 7, 640 + 448 + 2 * (63 - 2),
+                   array_set(7, 8, 12));
+    plant(0, 63, 3, 1'b1, 1216);
+    plant(15, 63, 3, 1'b1, 1216);
+    first_fail_run("last operation in two arrays", 0, 640 + 576 + 63, array_set(0, 15));
+
+    // A snapshot at X + 4 shows the capture with its fail bit. With nominal
+    // clocks a load lands a multiple of ring_step edges after e.
+    plant(13, 1, 11, 1'b1, 0);
+    plant(0, 33, 11, 1'b1, 0);
+    first_run_start(1'b0);
+    capture_edge = first_start + 2 + (64 + 2 * 1) + 4;
+    check(on_grid(capture_edge) == capture_edge, "capture edge of row 1 off the update grid");
+    poll_at(capture_edge, word);
+    check_capture(word, 1'b1, 13, 64 + 2 * 1, array_set(13), "poll at the capture edge");
+    traffic_until(first_start + BIST_DONE_DELAY + 4);
+    poll_status(word, 1'b1);
+    check_capture(word, 1'b1, 13, 64 + 2 * 1, array_set(13, 0), "run with a poll at the capture edge");
+    write_controls(4'b0000, 1'b1);
+    clear_faults();
+
+    // the next run starts clear, and a snapshot at X + 3 shows nothing yet
+    plant(2, 3, 7, 1'b1, 576);
+    first_run_start(1'b1);
+    capture_edge = first_start + 2 + (576 + 3) + 4;
+    check(on_grid(capture_edge - 1) == capture_edge - 1, "edge before the capture of row 3 off the update grid");
+    poll_at(capture_edge - 1, word);
+    check(word[4] == 1'b0, "BIST done too early");
+    check_capture(word, 1'b0, 0, 0, 16'h0, "poll one edge before the capture edge");
+    traffic_until(first_start + BIST_DONE_DELAY + 4);
+    poll_status(word, 1'b1);
+    check_capture(word, 1'b1, 2, 576 + 3, array_set(2), "run after a failing run");
+    write_controls(4'b0000, 1'b1);
+    clear_faults();
+
+    // bist_run falls at edge f one edge before the failing read is registered
+    plant(8, 31, 16, 1'b1, 576);
+    first_run_start(1'b0);
+    stop_edge = first_start + 2 + (576 + 31) - 1;
+    write_at(4'b0000, stop_edge);
+    traffic_until(stop_edge + 8);
+    poll_status(word, 1'b1);
+    check(word[4] == 1'b0, "aborted BIST shows done");
+    check_capture(word, 1'b0, 0, 0, 16'h0, "abort one edge before the failing read");
+    clear_faults();
+
+    // at the edge that registers it, which is still compared, and the
+    // lower array's read due one edge later is not
+    plant(4, 22, 22, 1'b1, 576);
+    plant(1, 23, 1, 1'b1, 576);
+    first_run_start(1'b0);
+    stop_edge = first_start + 2 + (576 + 22);
+    write_at(4'b0000, stop_edge);
+    traffic_until(stop_edge + 8);
+    poll_status(word, 1'b1);
+    check(word[4] == 1'b0, "aborted BIST shows done");
+    check_capture(word, 1'b1, 4, 576 + 22, array_set(4), "abort at the failing read's edge");
+    clear_faults();
+
+    // after the failing compare, then a core reset with bist_run low
+    plant(14, 30, 25, 1'b0, 320);
+    plant(0, 45, 4, 1'b1, 576);
+    first_run_start(1'b0);
+    stop_edge = on_grid(first_start + 2 + (448 + 2 * (63 - 30)) + 4);
+    write_at(4'b0000, stop_edge);
+    traffic_until(stop_edge + 8);
+    poll_status(word, 1'b1);
+    check(word[4] == 1'b0, "aborted BIST shows done");
+    check_capture(word, 1'b1, 14, 448 + 2 * (63 - 30), array_set(14), "abort after the failing compare");
+    core_reset_pulse(3);
+    clear_faults();
+    read_fresh_status(word);
+    check(word[4] == 1'b0, "done after a core reset");
+    check_capture(word, 1'b0, 0, 0, 16'h0, "first status after a core reset");
+    poll_status(word, 1'b1);
+    check_capture(word, 1'b0, 0, 0, 16'h0, "poll after a core reset");
+
+    // core reset in mid-run, whose fresh load restarts BIST and reports zero
+    plant(11, 12, 18, 1'b1, 0);
+    first_run_start(1'b1);
+    poll_status(word, 1'b1);
+    check_capture(word, 1'b1, 11, 64 + 2 * 12, array_set(11), "before a core reset in mid-run");
+    core_reset_pulse(3);
+    clear_faults();
+    plant(5, 7, 12, 1'b0, 0);
+    tb_fault_pkg::array_armed[5] = 1'b1;
+    read_fresh_status(word);
+    check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "first status after a core reset in mid-run");
+    check(bist_done_edge == fresh_edge + BIST_DONE_DELAY,
+          $sformatf("model restarts BIST at edge %0d, the fresh load is at %0d", bist_done_edge - BIST_DONE_DELAY,
+                    fresh_edge));
+    traffic_until(fresh_edge + BIST_DONE_DELAY + 4);
+    poll_status(word, 1'b1);
+    check(word[4] == 1'b1, "restarted BIST not done");
+    check_capture(word, 1'b1, 5, 192 + 2 * 7, array_set(5), "run restarted by a core reset");
+    write_controls(4'b0000, 1'b1);
+    clear_faults();
+
+    // ring reset in mid-run, whose abort keeps the capture and compares no later read
+    plant(12, 2, 10, 1'b1, 0);
+    plant(3, 60, 24, 1'b1, 1216);
+    first_run_start(1'b1);
+    poll_status(word, 1'b1);
+    check_capture(word, 1'b1, 12, 64 + 2 * 2, array_set(12), "before a ring reset in mid-run");
+    ring_reset_with_traffic(4);
+    poll_status(word, 1'b1);
+    check(word[4] == 1'b0, "BIST aborted by a ring reset shows done");
+    check_capture(word, 1'b1, 12, 64 + 2 * 2, array_set(12), "first status after a ring reset");
+    traffic_until(first_start + BIST_DONE_DELAY + 4);
+    poll_status(word, 1'b1);
+    check_capture(word, 1'b1, 12, 64 + 2 * 2, array_set(12), "run aborted by a ring reset");
+    clear_faults();
+
+    // checkpoint works after BIST
+    fill_rows(2'b11, 0, 63);
+    recover(1'b0);
+    recover(1'b1);
+    finish_run();
+  endtask
+
+  // ==========================================================================
   // run selection
   // ==========================================================================
 
@@ -2035,8 +2467,13 @@
 
   initial begin
     wait (tests_go);
+    if (test_name == "bist_first") test_bist_first();
+  end
+
+  initial begin
+    wait (tests_go);
     if (!(test_name inside {"random", "dependent", "partial", "workload", "recovery", "bist",
-                            "reset_core", "reset_ring", "ring"})) begin
+                            "reset_core", "reset_ring", "ring", "bist_first"})) begin
       $display("BENCH unknown run %s", test_name);
       $display("BENCH FAIL");
       $finish;
diff -ruN a/tb/tb_fault_pkg.sv b/tb/tb_fault_pkg.sv
--- a/tb/tb_fault_pkg.sv
+++ b/tb/tb_fault_pkg.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// tb_fault_pkg.sv    array fault planted by the testbench
+// tb_fault_pkg.sv    array faults planted by the testbench
 // ============================================================================
 
 package tb_fault_pkg;
@@ -17,6 +17,18 @@
   logic        flip_on     = 1'b0;
   logic [27:0] flip [64]   = '{default: 28'h0};
 
+  // Ring array number (2k + h) of each numbered array, -1 until the
+  // testbench has found it. Reads of row n flip bits 1:0 of array n's word
+  // while the probe is on, so that a recovery shows where each array sits.
+  int          ring_array [16] = '{default: -1};
+  logic        probe_on        = 1'b0;
+
+  // stuck bits in one row of any number of arrays, by ring array number
+  logic        array_armed [16] = '{default: 1'b0};
+  logic [5:0]  array_row   [16] = '{default: 6'd0};
+  logic [27:0] array_mask  [16] = '{default: 28'h0};
+  logic [27:0] array_value [16] = '{default: 28'h0};
+
   function automatic int enrol();
     arrays = arrays + 1;
     return arrays - 1;
