// ============================================================================
// moundel_rf_tb.sv    self-checking testbench of the top level
// ============================================================================

module moundel_rf_tb;
  import moundel_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int REPORT_LIMIT    = 12;
  localparam real RING_HALF_NS   = 5.0;
  localparam real RING_OFFSET_NS = 0.4;
  localparam int BIST_DONE_DELAY = 1285;

  // ==========================================================================
  // signals
  // ==========================================================================

  real   period_ns;
  string test_name;
  int    seed;

  logic         clk;
  logic         rst_n;
  logic [3:0]   rd_valid;
  logic [27:0]  rd_index;
  logic [7:0]   rd_half;
  logic [7:0]   lk_valid;
  logic [55:0]  lk_index;
  logic [15:0]  lk_half;
  logic [3:0]   al_valid;
  logic [27:0]  al_index;
  logic [7:0]   al_half;
  logic [1:0]   cp_valid;
  logic [13:0]  cp_index;
  logic [11:0]  cp_row;
  logic         cp_recover;
  logic         cp_recover_thread;
  logic [2:0]   rs_tag_valid;
  logic [20:0]  rs_tag_index;
  logic [5:0]   rs_tag_half;
  logic [383:0] rs_data;
  logic         pt_in_valid;
  logic [255:0] pt_in_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_in;
  logic         scan_en;
  logic [35:0]  scan_in;

  // design outputs
  logic [7:0]   pr_valid;
  logic [7:0]   pr_ready;
  logic [3:0]   op_valid;
  logic [511:0] op_data;
  logic         op_ckpt_valid;
  logic [5:0]   op_ckpt_row;
  logic [1:0]   op_ckpt_error;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         ring_out;
  logic [35:0]  scan_out;

  // model outputs
  logic         fault_armed;
  logic [5:0]   fault_row;
  int           fault_array;
  logic         expect_checking;
  logic [7:0]   expect_pr_valid;
  logic [7:0]   expect_pr_ready;
  logic [3:0]   expect_op_valid;
  logic [511:0] expect_op_data;
  logic [511:0] expect_op_data_known;
  logic         expect_op_ckpt_valid;
  logic [5:0]   expect_op_ckpt_row;
  logic [1:0]   expect_op_ckpt_error;
  logic [1:0]   expect_op_ckpt_error_known;
  logic         expect_pt_out_valid;
  logic [255:0] expect_pt_out_data;
  logic         expect_ring_checking;
  logic         expect_ring_out;
  logic         expect_ring_out_known;
  int           capture_corrected_min;
  int           capture_corrected_max;
  int           capture_uncorrectable_min;
  int           capture_uncorrectable_max;
  logic [3:0]   core_controls;
  logic         ring_request;
  logic         recovery_busy;
  int           bist_done_edge;
  int           untracked;

  // ==========================================================================
  // design and model
  // ==========================================================================

  moundel_rf dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rd_valid          (rd_valid),
    .rd_index          (rd_index),
    .rd_half           (rd_half),
    .lk_valid          (lk_valid),
    .lk_index          (lk_index),
    .lk_half           (lk_half),
    .al_valid          (al_valid),
    .al_index          (al_index),
    .al_half           (al_half),
    .cp_valid          (cp_valid),
    .cp_index          (cp_index),
    .cp_row            (cp_row),
    .cp_recover        (cp_recover),
    .cp_recover_thread (cp_recover_thread),
    .pr_valid          (pr_valid),
    .pr_ready          (pr_ready),
    .rs_tag_valid      (rs_tag_valid),
    .rs_tag_index      (rs_tag_index),
    .rs_tag_half       (rs_tag_half),
    .rs_data           (rs_data),
    .op_valid          (op_valid),
    .op_data           (op_data),
    .op_ckpt_valid     (op_ckpt_valid),
    .op_ckpt_row       (op_ckpt_row),
    .op_ckpt_error     (op_ckpt_error),
    .pt_in_valid       (pt_in_valid),
    .pt_in_data        (pt_in_data),
    .pt_out_valid      (pt_out_valid),
    .pt_out_data       (pt_out_data),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_shift        (ring_shift),
    .ring_update       (ring_update),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  moundel_rf_model model (
    .clk                                (clk),
    .rst_n                              (rst_n),
    .rd_valid                           (rd_valid),
    .rd_index                           (rd_index),
    .rd_half                            (rd_half),
    .lk_valid                           (lk_valid),
    .lk_index                           (lk_index),
    .lk_half                            (lk_half),
    .al_valid                           (al_valid),
    .al_index                           (al_index),
    .al_half                            (al_half),
    .cp_valid                           (cp_valid),
    .cp_index                           (cp_index),
    .cp_row                             (cp_row),
    .cp_recover                         (cp_recover),
    .cp_recover_thread                  (cp_recover_thread),
    .rs_tag_valid                       (rs_tag_valid),
    .rs_tag_index                       (rs_tag_index),
    .rs_tag_half                        (rs_tag_half),
    .rs_data                            (rs_data),
    .pt_in_valid                        (pt_in_valid),
    .pt_in_data                         (pt_in_data),
    .ring_clk                           (ring_clk),
    .ring_rst_n                         (ring_rst_n),
    .ring_shift                         (ring_shift),
    .ring_update                        (ring_update),
    .ring_in                            (ring_in),
    .fault_armed                        (fault_armed),
    .fault_row                          (fault_row),
    .fault_mask                         (tb_fault_pkg::stuck_mask),
    .fault_value                        (tb_fault_pkg::stuck_value),
    .fault_array                        (fault_array),
    .array_armed                        (tb_fault_pkg::array_armed),
    .array_row                          (tb_fault_pkg::array_row),
    .array_mask                         (tb_fault_pkg::array_mask),
    .array_value                        (tb_fault_pkg::array_value),
    .probe_on                           (tb_fault_pkg::probe_on),
    .flip_on                            (tb_fault_pkg::flip_on),
    .flip_word                          (tb_fault_pkg::flip),
    .checking                           (expect_checking),
    .pr_valid                           (expect_pr_valid),
    .pr_ready                           (expect_pr_ready),
    .op_valid                           (expect_op_valid),
    .op_data                            (expect_op_data),
    .op_data_known                      (expect_op_data_known),
    .op_ckpt_valid                      (expect_op_ckpt_valid),
    .op_ckpt_row                        (expect_op_ckpt_row),
    .op_ckpt_error                      (expect_op_ckpt_error),
    .op_ckpt_error_known                (expect_op_ckpt_error_known),
    .pt_out_valid                       (expect_pt_out_valid),
    .pt_out_data                        (expect_pt_out_data),
    .ring_checking                      (expect_ring_checking),
    .ring_out                           (expect_ring_out),
    .ring_out_known                     (expect_ring_out_known),
    .capture_corrected_min              (capture_corrected_min),
    .capture_corrected_max              (capture_corrected_max),
    .capture_uncorrectable_min          (capture_uncorrectable_min),
    .capture_uncorrectable_max          (capture_uncorrectable_max),
    .core_controls                      (core_controls),
    .ring_request                       (ring_request),
    .recovery_busy                      (recovery_busy),
    .bist_done_edge                     (bist_done_edge),
    .untracked                          (untracked)
  );

  assign fault_armed = tb_fault_pkg::armed;
  assign fault_row   = tb_fault_pkg::row;
  assign fault_array = tb_fault_pkg::ring_array[tb_fault_pkg::faulty];

  // ==========================================================================
  // cycle counters and watchdog
  // ==========================================================================

  int cycle_now;
  int ring_cycle_now;
  int mismatches;
  int check_failures;
  int watchdog_cycles;

  initial begin
    cycle_now       = 0;
    ring_cycle_now  = 0;
    mismatches      = 0;
    check_failures  = 0;
    watchdog_cycles = WATCHDOG_CYCLES;
  end

  always @(posedge clk) begin
    cycle_now <= cycle_now + 1;
    if (cycle_now > watchdog_cycles) begin
      $display("BENCH watchdog: run %s passed %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle_now <= ring_cycle_now + 1;
  end

  // ==========================================================================
  // compare every output with the model
  // ==========================================================================

  function automatic void report_mismatch(input string name, input int part,
                                          input logic [63:0] got, input logic [63:0] want,
                                          input logic [63:0] known);
    mismatches = mismatches + 1;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d %s[%0d]: design %h model %h known %h",
               cycle_now, name, part, got, want, known);
    end
  endfunction

  function automatic void compare(input string name, input logic [511:0] got,
                                  input logic [511:0] want, input logic [511:0] known,
                                  input int width);
    logic [511:0] difference;
    difference = (got ^ want) & known;
    for (int part = 0; part * 64 < width; part++) begin
      if (difference[64*part +: 64] !== 64'h0) begin
        report_mismatch(name, part, got[64*part +: 64], want[64*part +: 64], known[64*part +: 64]);
      end
    end
  endfunction

  int seen_reads;
  int seen_unknown_bits;
  int seen_ready;
  int seen_not_ready;
  int seen_rows;
  int seen_corrected;
  int seen_uncorrectable;
  int seen_passes;
  int seen_ring_bits;

  initial begin
    seen_reads         = 0;
    seen_unknown_bits  = 0;
    seen_ready         = 0;
    seen_not_ready     = 0;
    seen_rows          = 0;
    seen_corrected     = 0;
    seen_uncorrectable = 0;
    seen_passes        = 0;
    seen_ring_bits     = 0;
  end

  // outputs change after the rising edge, so they are judged at the falling edge
  always @(negedge clk) begin
    if (expect_checking) begin
      for (int p = 0; p < 4; p++) begin
        if (expect_op_valid[p]) begin
          seen_reads += 1;
          seen_unknown_bits += $countones(~expect_op_data_known[128*p +: 128]);
        end
      end
      for (int i = 0; i < 8; i++) begin
        seen_ready     += (expect_pr_valid[i] && expect_pr_ready[i]) ? 1 : 0;
        seen_not_ready += (expect_pr_valid[i] && !expect_pr_ready[i]) ? 1 : 0;
      end
      if (expect_op_ckpt_valid) begin
        seen_rows          += 1;
        seen_corrected     += (expect_op_ckpt_error_known[0] && expect_op_ckpt_error[0]) ? 1 : 0;
        seen_uncorrectable += (expect_op_ckpt_error_known[1] && expect_op_ckpt_error[1]) ? 1 : 0;
      end
      seen_passes += expect_pt_out_valid ? 1 : 0;
      compare("pr_valid",      512'(pr_valid),      512'(expect_pr_valid),      '1, 8);
      compare("pr_ready",      512'(pr_ready),      512'(expect_pr_ready),      '1, 8);
      compare("op_valid",      512'(op_valid),      512'(expect_op_valid),      '1, 4);
      compare("op_data",       op_data,             expect_op_data,             expect_op_data_known, 512);
      compare("op_ckpt_valid", 512'(op_ckpt_valid), 512'(expect_op_ckpt_valid), '1, 1);
      compare("op_ckpt_row",   512'(op_ckpt_row),   512'(expect_op_ckpt_row),   '1, 6);
      compare("op_ckpt_error", 512'(op_ckpt_error), 512'(expect_op_ckpt_error),
              512'(expect_op_ckpt_error_known), 2);
      compare("pt_out_valid",  512'(pt_out_valid),  512'(expect_pt_out_valid),  '1, 1);
      compare("pt_out_data",   512'(pt_out_data),   512'(expect_pt_out_data),   '1, 256);
    end
  end

  always @(negedge ring_clk) begin
    if (expect_ring_checking && expect_ring_out_known) begin
      seen_ring_bits += 1;
    end
    if (expect_ring_checking && expect_ring_out_known && ring_out !== expect_ring_out) begin
      mismatches = mismatches + 1;
      if (mismatches <= REPORT_LIMIT) begin
        $display("MISMATCH ring cycle %0d (cycle %0d) ring_out: design %b model %b",
                 ring_cycle_now, cycle_now, ring_out, expect_ring_out);
      end
    end
  end

  function automatic void check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      check_failures = check_failures + 1;
      if (check_failures <= REPORT_LIMIT) begin
        $display("CHECK FAILED cycle %0d: %s", cycle_now, what);
      end
    end
  endfunction

  // ==========================================================================
  // stimulus tasks
  // ==========================================================================

  // traffic densities in percent, recovery requests in per mille
  int read_rate;
  int lookup_rate;
  int allocate_rate;
  int tag_rate;
  int complete_rate;
  int recover_rate;
  int pass_rate;
  int hot_rate;
  int hot_count;
  int single_half_rate;
  logic [6:0] hot [4];

  // data for tags given by a test, by cycle and port
  logic         planned      [16][3];
  logic [127:0] planned_data [16][3];

  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [6:0] pick_entry();
    if (hot_count > 0 && chance(hot_rate)) begin
      return hot[$urandom % hot_count];
    end
    return 7'($urandom % ENTRIES);
  endfunction

  function automatic logic [1:0] pick_half();
    int roll;
    roll = $urandom % 100;
    if (roll < single_half_rate / 2) begin
      return 2'b01;
    end else if (roll < single_half_rate) begin
      return 2'b10;
    end else if (roll < single_half_rate + 5) begin
      return 2'b00;
    end
    return 2'b11;
  endfunction

  function automatic logic [127:0] random_pair();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void set_traffic(input int read, input int lookup, input int allocate,
                                      input int tag, input int complete, input int recover,
                                      input int pass);
    read_rate     = read;
    lookup_rate   = lookup;
    allocate_rate = allocate;
    tag_rate      = tag;
    complete_rate = complete;
    recover_rate  = recover;
    pass_rate     = pass;
  endfunction

  function automatic void choose_hot(input int count);
    hot_count = count;
    for (int i = 0; i < 4; i++) begin
      hot[i] = 7'($urandom % ENTRIES);
    end
  endfunction

  function automatic void apply_plan();
    int slot;
    slot = cycle_now & 15;
    for (int q = 0; q < RESULT_PORTS; q++) begin
      if (planned[slot][q]) begin
        rs_data[128*q +: 128] = planned_data[slot][q];
        planned[slot][q]      = 1'b0;
      end
    end
  endfunction

  // every valid low, with the other fields random since they must be ignored
  function automatic void idle_inputs();
    rd_valid          = '0;
    lk_valid          = '0;
    al_valid          = '0;
    cp_valid          = '0;
    cp_recover        = 1'b0;
    rs_tag_valid      = '0;
    pt_in_valid       = 1'b0;
    for (int p = 0; p < 4; p++) begin
      rd_index[7*p +: 7] = 7'($urandom % ENTRIES);
      rd_half [2*p +: 2] = 2'($urandom);
      al_index[7*p +: 7] = 7'($urandom % ENTRIES);
      al_half [2*p +: 2] = 2'($urandom);
    end
    for (int i = 0; i < 8; i++) begin
      lk_index[7*i +: 7] = 7'($urandom % ENTRIES);
      lk_half [2*i +: 2] = 2'($urandom);
    end
    for (int q = 0; q < 3; q++) begin
      rs_tag_index[7*q +: 7] = 7'($urandom % ENTRIES);
      rs_tag_half [2*q +: 2] = 2'($urandom);
      rs_data[128*q +: 128]  = random_pair();
    end
    for (int h = 0; h < 2; h++) begin
      cp_index[7*h +: 7] = 7'($urandom % ENTRIES);
      cp_row  [6*h +: 6] = 6'($urandom);
    end
    cp_recover_thread = 1'($urandom);
    for (int w = 0; w < 8; w++) begin
      pt_in_data[32*w +: 32] = $urandom;
    end
    apply_plan();
  endfunction

  function automatic void random_inputs();
    idle_inputs();
    for (int p = 0; p < 4; p++) begin
      rd_valid[p]        = chance(read_rate);
      rd_index[7*p +: 7] = pick_entry();
      rd_half [2*p +: 2] = pick_half();
      al_valid[p]        = chance(allocate_rate);
      al_index[7*p +: 7] = pick_entry();
      al_half [2*p +: 2] = pick_half();
    end
    for (int i = 0; i < 8; i++) begin
      lk_valid[i]        = chance(lookup_rate);
      lk_index[7*i +: 7] = pick_entry();
      lk_half [2*i +: 2] = pick_half();
    end
    for (int q = 0; q < 3; q++) begin
      rs_tag_valid[q]        = chance(tag_rate);
      rs_tag_index[7*q +: 7] = pick_entry();
      rs_tag_half [2*q +: 2] = pick_half();
    end
    for (int h = 0; h < 2; h++) begin
      cp_valid[h]        = chance(complete_rate);
      cp_index[7*h +: 7] = pick_entry();
    end
    cp_recover  = ($urandom % 1000) < recover_rate;
    pt_in_valid = chance(pass_rate);
  endfunction

  function automatic void put_read(input int port, input logic [6:0] entry, input logic [1:0] half);
    rd_valid[port]        = 1'b1;
    rd_index[7*port +: 7] = entry;
    rd_half [2*port +: 2] = half;
  endfunction

  function automatic void put_lookup(input int port, input logic [6:0] entry, input logic [1:0] half);
    lk_valid[port]        = 1'b1;
    lk_index[7*port +: 7] = entry;
    lk_half [2*port +: 2] = half;
  endfunction

  function automatic void put_allocation(input int port, input logic [6:0] entry, input logic [1:0] half);
    al_valid[port]        = 1'b1;
    al_index[7*port +: 7] = entry;
    al_half [2*port +: 2] = half;
  endfunction

  function automatic void put_tag(input int port, input logic [6:0] entry, input logic [1:0] half);
    rs_tag_valid[port]        = 1'b1;
    rs_tag_index[7*port +: 7] = entry;
    rs_tag_half [2*port +: 2] = half;
  endfunction

  function automatic void put_result(input int port, input logic [6:0] entry, input logic [1:0] half,
                                     input logic [127:0] pair);
    put_tag(port, entry, half);
    planned     [(cycle_now + 2) & 15][port] = 1'b1;
    planned_data[(cycle_now + 2) & 15][port] = pair;
  endfunction

  function automatic void put_completion(input int thread, input logic [6:0] entry, input logic [5:0] row);
    cp_valid[thread]        = 1'b1;
    cp_index[7*thread +: 7] = entry;
    cp_row  [6*thread +: 6] = row;
  endfunction

  function automatic void put_recovery(input logic thread);
    cp_recover        = 1'b1;
    cp_recover_thread = thread;
  endfunction

  // One process drives the inputs at every falling edge, idle or random,
  // and a test then adds its own requests to that cycle. Keeping the
  // generators in one place keeps the compiled testbench small.
  event cycle_start;
  logic drive_random;

  initial begin
    drive_random = 1'b0;
  end

  always @(negedge clk) begin
    if (drive_random) begin
      random_inputs();
    end else begin
      idle_inputs();
    end
    -> cycle_start;
  end

  task automatic next_cycle();
    @(cycle_start);
  endtask

  task automatic idle_next();
    drive_random = 1'b0;
    @(cycle_start);
  endtask

  task automatic random_next();
    drive_random = 1'b1;
    @(cycle_start);
  endtask

  task automatic idle_cycles(input int count);
    drive_random = 1'b0;
    repeat (count) begin
      @(cycle_start);
    end
  endtask

  task automatic random_cycles(input int count);
    drive_random = 1'b1;
    repeat (count) begin
      @(cycle_start);
    end
  endtask

  // ==========================================================================
  // control ring
  // ==========================================================================

  logic [3:0]           ring_controls;
  logic                 ring_busy;
  logic [3:0]           job_controls;
  logic [RING_BITS-1:0] job_word;

  task automatic ring_wait(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_shift  = 1'b0;
      ring_update = 1'b0;
      ring_in     = 1'b0;
    end
  endtask

  // bit 0 is seen before the first shift, and value[0] ends in bit 0
  task automatic ring_shift_word(input logic [RING_BITS-1:0] value, output logic [RING_BITS-1:0] seen);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      seen[i]     = ring_out;
      ring_shift  = 1'b1;
      ring_update = 1'b0;
      ring_in     = value[i];
    end
    ring_wait(1);
  endtask

  // Edge C1 + 2 at which the core loads an update sampled at ring edge U with
  // no handshake open. A ring edge comes 0.4 ns after a clk edge, so cycle_now
  // at ring edge U is the clk edge just before it.
  int update_load_edge;

  always @(posedge ring_clk) begin
    if (ring_update) begin
      update_load_edge <= cycle_now + 3;
    end
  end

  // the capture lands at edge U + 3, so shifting resumes in ring cycle U + 5
  task automatic ring_update_pulse();
    @(negedge ring_clk);
    ring_update = 1'b1;
    ring_shift  = 1'b0;
    ring_wait(5);
  endtask

  task automatic check_counts(input logic [RING_BITS-1:0] word);
    int   corrected;
    int   uncorrectable;
    logic good;
    corrected     = int'(word[28:21]);
    uncorrectable = int'(word[36:29]);
    good = corrected >= capture_corrected_min && corrected <= capture_corrected_max &&
           uncorrectable >= capture_uncorrectable_min && uncorrectable <= capture_uncorrectable_max;
    check(good, $sformatf("counts %0d/%0d outside %0d..%0d/%0d..%0d", corrected, uncorrectable,
                          capture_corrected_min, capture_corrected_max,
                          capture_uncorrectable_min, capture_uncorrectable_max));
  endtask

  task automatic ring_write(input logic [3:0] controls);
    logic [RING_BITS-1:0] seen;
    ring_shift_word(RING_BITS'(controls), seen);
    ring_controls = controls;
    ring_update_pulse();
  endtask

  logic verbose;

  task automatic ring_read(output logic [RING_BITS-1:0] word);
    ring_shift_word(RING_BITS'(ring_controls), word);
    check_counts(word);
    if (verbose) begin
      $display("BENCH status cycle %0d: done %b fail %h corrected %0d (%0d..%0d) uncorrectable %0d (%0d..%0d) first %b array %0d operation %0d",
               cycle_now, word[4], word[20:5], word[28:21], capture_corrected_min, capture_corrected_max,
               word[36:29], capture_uncorrectable_min, capture_uncorrectable_max,
               word[37], word[41:38], word[52:42]);
    end
  endtask

  task automatic ring_poll(output logic [RING_BITS-1:0] word);
    ring_update_pulse();
    ring_read(word);
  endtask

  task automatic ring_reset_pulse(input int low_cycles);
    @(negedge ring_clk);
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    repeat (low_cycles) begin
      @(negedge ring_clk);
      ring_shift  = 1'b0;
      ring_update = 1'b0;
    end

    // shift and update inside the reset must be ignored
    repeat (3) begin
      @(negedge ring_clk);
      ring_shift  = 1'($urandom);
      ring_update = 1'($urandom);
      ring_in     = 1'($urandom);
    end
    ring_wait(2);
    ring_rst_n = 1'b1;
    ring_controls = 4'h0;
    ring_wait(10);
  endtask

  // ring jobs run beside the core traffic
  task automatic start_write(input logic [3:0] controls);
    job_controls = controls;
    ring_busy    = 1'b1;
    fork
      begin
        ring_write(job_controls);
        ring_busy = 1'b0;
      end
    join_none
  endtask

  task automatic start_poll();
    ring_busy = 1'b1;
    fork
      begin
        ring_poll(job_word);
        ring_busy = 1'b0;
      end
    join_none
  endtask

  task automatic start_read();
    ring_busy = 1'b1;
    fork
      begin
        ring_read(job_word);
        ring_busy = 1'b0;
      end
    join_none
  endtask

  task automatic start_update();
    ring_busy = 1'b1;
    fork
      begin
        ring_update_pulse();
        ring_busy = 1'b0;
      end
    join_none
  endtask

  task automatic traffic_while_ring(input logic busy_traffic);
    drive_random = busy_traffic;
    while (ring_busy) begin
      @(cycle_start);
    end
  endtask

  task automatic write_controls(input logic [3:0] controls, input logic busy_traffic);
    start_write(controls);
    traffic_while_ring(busy_traffic);
  endtask

  task automatic poll_status(output logic [RING_BITS-1:0] word, input logic busy_traffic);
    start_poll();
    traffic_while_ring(busy_traffic);
    word = job_word;
  endtask

  task automatic read_status(output logic [RING_BITS-1:0] word, input logic busy_traffic);
    start_read();
    traffic_while_ring(busy_traffic);
    word = job_word;
  endtask

  // ==========================================================================
  // common sequences
  // ==========================================================================

  task automatic start_run();
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    ring_in     = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    ring_busy   = 1'b0;
    ring_controls = 4'h0;
    hot_count   = 0;
    hot_rate    = 0;
    single_half_rate = 30;
    for (int s = 0; s < 16; s++) begin
      for (int q = 0; q < 3; q++) begin
        planned[s][q] = 1'b0;
      end
    end
    set_traffic(0, 0, 0, 0, 0, 0, 0);

    // both resets long enough for their synchronizers
    fork
      begin
        idle_cycles(30);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    idle_cycles(200);
  endtask

  task automatic fill_file();
    for (int n = 0; n < ENTRIES; n += 3) begin
      idle_next();
      for (int q = 0; q < 3; q++) begin
        if (n + q < ENTRIES) begin
          put_tag(q, 7'(n + q), 2'b11);
        end
      end
    end
    idle_cycles(4);
  endtask

  task automatic fill_rows(input logic [1:0] threads, input int first, input int last);
    for (int r = first; r <= last; r++) begin
      idle_next();
      for (int h = 0; h < 2; h++) begin
        if (threads[h]) begin
          put_completion(h, 7'($urandom % ENTRIES), 6'(r));
        end
      end
    end
    idle_cycles(4);
  endtask

  task automatic recover(input logic thread);
    idle_next();
    put_recovery(thread);
    idle_cycles(RECOVERY_LATENCY + ROWS + 4);
  endtask

  logic [1:0]   recovered_error [ROWS];
  logic [127:0] recovered_pair  [ROWS];

  task automatic recover_rows(input logic thread);
    for (int r = 0; r < ROWS; r++) begin
      recovered_error[r] = 2'bxx;
      recovered_pair[r]  = 'x;
    end
    idle_next();
    put_recovery(thread);
    for (int i = 0; i < RECOVERY_LATENCY + ROWS + 4; i++) begin
      idle_next();
      if (op_ckpt_valid) begin
        recovered_error[op_ckpt_row] = op_ckpt_error;
        recovered_pair[op_ckpt_row]  = op_data[511:384];
      end
    end
  endtask

  // error bits that a completion with this injection leaves in its row
  function automatic logic [1:0] injected_error(input logic [1:0] inject);
    return (inject == 2'b11) ? 2'b10 : (inject == 2'b00) ? 2'b00 : 2'b01;
  endfunction

  task automatic wait_controls(input logic [3:0] controls);
    int limit;
    limit = 400;
    while (core_controls !== controls && limit > 0) begin
      idle_next();
      limit--;
    end
    check(limit > 0, $sformatf("core controls never reached %b", controls));
  endtask

  task automatic finish_run();
    idle_cycles(20);
    check(untracked == 0, "the model met a situation it does not follow");
    $display("BENCH activity: %0d reads (%0d unknown bits), %0d ready and %0d not ready, %0d rows (%0d corrected, %0d uncorrectable), %0d passes, %0d ring bits",
             seen_reads, seen_unknown_bits, seen_ready, seen_not_ready, seen_rows, seen_corrected,
             seen_uncorrectable, seen_passes, seen_ring_bits);
    $display("BENCH run %s seed %0d: %0d cycles, %0d mismatches, %0d failed checks",
             test_name, seed, cycle_now, mismatches, check_failures);
    if (mismatches == 0 && check_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // random traffic
  // ==========================================================================

  task automatic test_random();
    logic [RING_BITS-1:0] word;
    int                   stop;
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);
    set_traffic(50, 50, 25, 60, 40, 12, 60);
    choose_hot(4);
    hot_rate = 30;
    stop = cycle_now + 4500;
    while (cycle_now < stop) begin
      random_cycles($urandom_range(2, 60));
      write_controls({2'($urandom), 1'($urandom), 1'b0}, 1'b1);
      random_cycles($urandom_range(2, 60));
      poll_status(word, 1'b1);
    end
    write_controls(4'h0, 1'b1);
    finish_run();
  endtask

  // ==========================================================================
  // dependent reads
  // ==========================================================================

  task automatic test_dependent();
    logic [6:0] entry;
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);

    // one tag at every cycle from t - 3 to t + 1 around a read in cycle t
    for (int distance = -3; distance <= 1; distance++) begin
      for (int port = 0; port < 4; port++) begin
        for (int result = 0; result < 3; result++) begin
          entry = 7'($urandom % ENTRIES);
          for (int offset = -4; offset <= 5; offset++) begin
            idle_next();
            if (offset == distance) begin
              put_tag(result, entry, 2'b11);
            end
            if (offset == distance - 1) begin
              put_tag((result + 1) % 3, entry, 2'($urandom_range(1, 3)));
            end
            if (offset == 0) begin
              put_read(port, entry, 2'b11);
            end else if (offset >= -4 && offset <= 4) begin
              put_read((port + 1) % 4, entry, 2'($urandom_range(1, 3)));
            end
            if (offset == 2) begin
              put_completion(result % 2, entry, 6'($urandom));
            end
          end
        end
      end
    end

    // back to back on one, two and three entries
    set_traffic(85, 40, 20, 55, 30, 6, 30);
    hot_rate = 100;
    for (int count = 1; count <= 3; count++) begin
      choose_hot(count);
      random_cycles(900);
    end
    recover(1'b0);
    recover(1'b1);
    finish_run();
  endtask

  // ==========================================================================
  // partial pairs
  // ==========================================================================

  task automatic read_every_entry();
    for (int n = 0; n < ENTRIES; n += READ_PORTS) begin
      idle_next();
      for (int p = 0; p < READ_PORTS; p++) begin
        if (n + p < ENTRIES) begin
          put_read(p, 7'(n + p), 2'b11);
        end
      end
    end
    idle_cycles(4);
  endtask

  // Each result port alone writes every entry, so no other port opens the
  // same group gate and hides a decode fault. The even half goes up and the
  // odd half down, so a write that also lands on another entry is not
  // overwritten later by that entry's own write. Results to the indices
  // past the file follow on every port, with the group gates forced open
  // and then gated, and must leave every entry as it was.
  //
  // Extra array enables in idle cycles, a W2 gate opened while its port is
  // idle and a BIST test enable held high change no port, so no run can
  // show them.
  task automatic write_each_entry();
    int entry;
    for (int port = 0; port < RESULT_PORTS; port++) begin
      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < ENTRIES; n++) begin
          entry = (h == 0) ? n : ENTRIES - 1 - n;
          idle_next();
          put_result(port, 7'(entry), 2'(1 << h), random_pair());
        end
        idle_cycles(4);
        read_every_entry();
      end
    end

    // indices ENTRIES to 127
    for (int override = 1; override >= 0; override--) begin
      write_controls({2'b00, 1'(override), 1'b0}, 1'b0);
      for (int port = 0; port < RESULT_PORTS; port++) begin
        for (int n = ENTRIES; n < 128; n++) begin
          idle_next();
          put_result(port, 7'(n), 2'($urandom_range(1, 3)), random_pair());
        end
        idle_cycles(4);
        read_every_entry();
      end
    end
  endtask

  task automatic test_partial();
    logic [6:0] entry;
    int         row;
    int         odd_port;
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);
    write_each_entry();

    // halves from different ports and cycles
    row = 0;
    for (int distance = -3; distance <= 3; distance++) begin
      for (int even_port = 0; even_port < 3; even_port++) begin
        for (int other = 0; other < 3; other++) begin
          entry    = 7'($urandom % ENTRIES);
          odd_port = (distance == 0 && other == even_port) ? (other + 1) % 3 : other;
          for (int offset = -4; offset <= 8; offset++) begin
            idle_next();
            if (offset == -4) begin
              put_allocation($urandom % 4, entry, 2'b11);
            end
            if (offset == 0) begin
              put_result(even_port, entry, 2'b01, random_pair());
            end
            if (offset == distance) begin
              put_result(odd_port, entry, 2'b10, random_pair());
            end
            if (offset >= -3) begin
              put_read((offset + 4) % 4, entry, 2'b11);
              put_read((offset + 5) % 4, entry, 2'($urandom_range(1, 3)));
              put_lookup(0, entry, 2'b11);
              put_lookup(1, entry, 2'b01);
              put_lookup(2, entry, 2'b10);
            end
            if (offset == (distance > 0 ? distance : 0) + 2) begin
              put_completion(0, entry, 6'(row));
              put_completion(1, entry, 6'(row));
            end
          end
          row = (row + 1) % ROWS;
        end
      end
    end
    recover(1'b0);
    recover(1'b1);

    // same-cycle results to one half: ports 0 and 2, then 0, 1 and 2
    row = 0;
    for (int variant = 0; variant < 4; variant++) begin
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        entry = 7'($urandom % ENTRIES);
        for (int offset = -1; offset <= 5; offset++) begin
          idle_next();
          if (offset == 0) begin
            put_result(0, entry, variant[0] ? 2'b10 : 2'b01, random_pair());
            put_result(2, entry, variant[0] ? 2'b10 : 2'b01, random_pair());
            if (variant >= 2) begin
              put_result(1, entry, variant == 3 ? 2'b11 : (variant[0] ? 2'b10 : 2'b01), random_pair());
            end
          end
          if (offset >= 0 && offset <= 3) begin
            for (int p = 0; p < 4; p++) begin
              put_read(p, entry, p == 0 ? 2'b11 : 2'($urandom_range(1, 3)));
            end
            put_lookup(3, entry, 2'b11);
          end
          if (offset == 2) begin
            put_completion(0, entry, 6'(row));
            put_completion(1, entry, 6'(row + 32));
          end
        end
        row++;
      end
    end
    recover(1'b0);
    recover(1'b1);

    // random partial traffic
    set_traffic(70, 60, 30, 70, 30, 6, 20);
    single_half_rate = 80;
    hot_rate         = 70;
    choose_hot(3);
    random_cycles(1500);
    finish_run();
  endtask

  // ==========================================================================
  // sustained peak workload
  // ==========================================================================

  int   measure_first;
  int   measure_last;
  int   reads_seen;
  int   results_presented;
  int   completions_presented;
  int   first_read_cycle;
  int   first_operand_cycle;
  int   first_pass_cycle;
  int   first_pass_out_cycle;
  int   wakeup_tag_cycle;
  int   wakeup_ready_cycle;

  always @(negedge clk) begin
    if (cycle_now >= measure_first && cycle_now <= measure_last) begin
      for (int p = 0; p < 4; p++) begin
        reads_seen += op_valid[p] ? 1 : 0;
      end
    end
    if (first_read_cycle >= 0 && first_operand_cycle < 0 && op_valid[0]) begin
      first_operand_cycle = cycle_now;
    end
    if (first_pass_cycle >= 0 && first_pass_out_cycle < 0 && pt_out_valid) begin
      first_pass_out_cycle = cycle_now;
    end
    if (wakeup_tag_cycle >= 0 && wakeup_ready_cycle < 0 && pr_valid[0] && pr_ready[0]) begin
      wakeup_ready_cycle = cycle_now;
    end
  end

  // requests are counted at the edge that samples them
  always @(posedge clk) begin
    if (cycle_now >= measure_first && cycle_now <= measure_last) begin
      for (int q = 0; q < 3; q++) begin
        results_presented += (rs_tag_valid[q] && rs_tag_half[2*q +: 2] == 2'b11) ? 1 : 0;
      end
      for (int h = 0; h < 2; h++) begin
        completions_presented += (cp_valid[h] && !recovery_busy && !core_controls[0]) ? 1 : 0;
      end
    end
  end

  initial begin
    measure_first         = -1;
    measure_last          = -2;
    reads_seen            = 0;
    results_presented     = 0;
    completions_presented = 0;
    first_read_cycle      = -1;
    first_operand_cycle   = -1;
    first_pass_cycle      = -1;
    first_pass_out_cycle  = -1;
    wakeup_tag_cycle      = -1;
    wakeup_ready_cycle    = -1;
  end

  task automatic peak_inputs(input logic [383:0] results, input logic [255:0] pass);
    rd_valid     = '1;
    lk_valid     = '1;
    al_valid     = '1;
    rs_tag_valid = '1;
    cp_valid     = '1;
    pt_in_valid  = 1'b1;
    rd_half      = '1;
    lk_half      = '1;
    al_half      = '1;
    rs_tag_half  = '1;
    rs_data      = results;
    pt_in_data   = pass;
  endtask

  task automatic test_workload();
    logic [6:0]   entry;
    logic [383:0] results;
    logic [255:0] pass;
    int           cycles;
    realtime      start_ns;
    realtime      end_ns;
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);

    // wakeup: a lookup sees a tag of its own cycle
    entry = 7'($urandom % ENTRIES);
    idle_next();
    put_allocation(0, entry, 2'b11);
    for (int offset = 1; offset <= 6; offset++) begin
      idle_next();
      put_lookup(0, entry, 2'b11);
      if (offset == 3) begin
        put_tag(1, entry, 2'b11);
        wakeup_tag_cycle = cycle_now;
      end
    end
    idle_cycles(8);

    // every port busy and every data bit toggling each cycle
    cycles   = 3000;
    results  = {12{$urandom}};
    pass     = {8{$urandom}};
    start_ns = $realtime;
    measure_first    = cycle_now + 12;
    measure_last     = cycle_now + cycles - 8;
    for (int i = 0; i < cycles; i++) begin
      idle_next();
      results = ~results;
      pass    = ~pass;
      peak_inputs(results, pass);
      if (i == 0) begin
        first_read_cycle = cycle_now;
        first_pass_cycle = cycle_now;
      end
      for (int p = 0; p < 4; p++) begin
        rd_index[7*p +: 7] = 7'($urandom % ENTRIES);
        al_index[7*p +: 7] = 7'($urandom % ENTRIES);
      end
      for (int l = 0; l < 8; l++) begin
        lk_index[7*l +: 7] = 7'($urandom % ENTRIES);
      end
      for (int q = 0; q < 3; q++) begin
        rs_tag_index[7*q +: 7] = 7'($urandom % ENTRIES);
      end
    end
    end_ns = $realtime;
    idle_cycles(10);

    cycles = measure_last - measure_first + 1;
    check(wakeup_ready_cycle > 0 && first_operand_cycle > 0 && first_pass_out_cycle > 0,
          "workload latencies not seen");
    $display("FIGURE read_pairs_per_cycle %0.3f", real'(reads_seen) / real'(cycles));
    $display("FIGURE write_pairs_per_cycle %0.3f", real'(results_presented) / real'(cycles));
    $display("FIGURE checkpoint_pairs_per_cycle %0.3f", real'(completions_presented) / real'(cycles));
    $display("FIGURE read_latency_cycles %0d", first_operand_cycle - first_read_cycle);
    $display("FIGURE wakeup_cycles %0d", wakeup_ready_cycle - wakeup_tag_cycle);
    $display("FIGURE passthrough_latency_cycles %0d", first_pass_out_cycle - first_pass_cycle);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    check(reads_seen == 4 * cycles, "read ports short of four pairs a cycle");
    finish_run();
  endtask

  // ==========================================================================
  // checkpoint recovery
  // ==========================================================================

  // a recovery in cycle r with completions to rows 0 and 63 in cycle r - 1,
  // a port 3 read in every cycle and a second request inside the window
  task automatic recovery_edges(input logic thread, input logic [5:0] row_first, input logic [5:0] row_other);
    idle_next();
    put_completion(thread, 7'($urandom % ENTRIES), row_first);
    put_completion(!thread, 7'($urandom % ENTRIES), row_other);
    put_read(3, 7'($urandom % ENTRIES), 2'b11);
    for (int offset = 0; offset <= 75; offset++) begin
      idle_next();
      if (offset == 0) begin
        put_recovery(thread);
      end
      put_read(3, 7'($urandom % ENTRIES), 2'($urandom_range(1, 3)));
      put_read(0, 7'($urandom % ENTRIES), 2'b11);
      put_completion(thread, 7'($urandom % ENTRIES), 6'($urandom));
      if (offset % 3 == 0) begin
        put_completion(!thread, 7'($urandom % ENTRIES), 6'($urandom));
      end
      if (offset == 1 || offset == 35 || offset == 70) begin
        put_recovery(1'($urandom));
      end
      if (offset == 71) begin
        put_recovery(!thread);
      end
    end
    idle_cycles(RECOVERY_LATENCY + ROWS + 4);
  endtask

  // BIST raised through the ring a chosen number of cycles after a recovery
  task automatic recovery_meets_bist(input logic thread, input int delay);
    logic [RING_BITS-1:0] word;
    logic [RING_BITS-1:0] seen;
    ring_shift_word(RING_BITS'(4'b0001), seen);
    ring_controls = 4'b0001;
    idle_next();
    put_recovery(thread);
    idle_cycles(delay);
    start_update();
    traffic_while_ring(1'b0);
    for (int i = 0; i < 90; i++) begin
      idle_next();
      put_completion(0, 7'($urandom % ENTRIES), 6'($urandom));
      put_read(3, 7'($urandom % ENTRIES), 2'b11);
      if (i == 20) begin
        put_recovery(!thread);
      end
    end
    read_status(word, 1'b0);
    check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "status right after a BIST start shows a result");
    write_controls(4'h0, 1'b0);
    poll_status(word, 1'b0);
    check(word[4] == 1'b0, "aborted BIST shows done");
  endtask

  function automatic logic [27:0] code_bits(input int first, input int second = -1, input int third = -1);
    logic [27:0] mask;
    mask = 28'h1 << first;
    if (second >= 0) begin
      mask = mask | (28'h1 << second);
    end
    if (third >= 0) begin
      mask = mask | (28'h1 << third);
    end
    return mask;
  endfunction

  // Row 0 is clean, rows 1 to 26 flip one bit of either code, and the rest
  // give the double and triple patterns whose syndromes the decoder sorts.
  function automatic void plant_flips();
    for (int j = 0; j < 13; j++) begin
      tb_fault_pkg::flip[1 + j]  = code_bits(j);
      tb_fault_pkg::flip[14 + j] = code_bits(13 + j);
    end
    tb_fault_pkg::flip[0]  = 28'h0;
    tb_fault_pkg::flip[27] = code_bits(26, 27);
    tb_fault_pkg::flip[28] = code_bits(0, 1);
    tb_fault_pkg::flip[29] = code_bits(2, 7);
    tb_fault_pkg::flip[30] = code_bits(8, 9);
    tb_fault_pkg::flip[31] = code_bits(8, 12);
    tb_fault_pkg::flip[32] = code_bits(0, 12);
    tb_fault_pkg::flip[33] = code_bits(3, 11);
    tb_fault_pkg::flip[34] = code_bits(0, 1, 2);
    tb_fault_pkg::flip[35] = code_bits(0, 1, 3);
    tb_fault_pkg::flip[36] = code_bits(8, 10, 11);
    tb_fault_pkg::flip[37] = code_bits(8, 9, 10);
    tb_fault_pkg::flip[38] = code_bits(13, 14);
    tb_fault_pkg::flip[39] = code_bits(0, 13);
    tb_fault_pkg::flip[40] = code_bits(0, 18, 19);
    tb_fault_pkg::flip[41] = code_bits(12, 25);
    tb_fault_pkg::flip[42] = code_bits(11, 24);
    for (int r = 43; r < ROWS; r++) begin
      tb_fault_pkg::flip[r] = code_bits($urandom % 26, $urandom % 26, ($urandom % 2) ? int'($urandom % 26) : -1);
    end
  endfunction

  task automatic test_recovery();
    logic [RING_BITS-1:0] word;
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);

    // single, double and single errors on bands of rows
    write_controls(4'b0100, 1'b0);
    fill_rows(2'b11, 0, 15);
    write_controls(4'b1100, 1'b0);
    fill_rows(2'b11, 16, 31);
    write_controls(4'b1000, 1'b0);
    fill_rows(2'b11, 32, 39);
    write_controls(4'b0000, 1'b0);

    recovery_edges(1'b0, 6'd0, 6'd63);
    poll_status(word, 1'b0);
    recovery_edges(1'b1, 6'd63, 6'd0);
    poll_status(word, 1'b0);
    recovery_edges(1'b0, 6'd63, 6'd0);
    poll_status(word, 1'b0);

    // BIST start during a recovery, early and late
    recovery_meets_bist(1'b0, 4);
    fill_rows(2'b11, 0, 63);
    recovery_meets_bist(1'b1, 40);

    // consecutive rows with errors
    write_controls(4'b0100, 1'b0);
    fill_rows(2'b10, 0, 63);
    write_controls(4'b1100, 1'b0);
    fill_rows(2'b01, 0, 63);
    write_controls(4'b0000, 1'b0);
    recover(1'b1);
    poll_status(word, 1'b0);
    check(word[28:21] == 8'd64 && word[36:29] == 8'd0, "counts after 64 corrected rows");
    recover(1'b0);
    poll_status(word, 1'b0);
    check(word[28:21] == 8'd0 && word[36:29] == 8'd64, "counts after 64 uncorrectable rows");

    // every decoder path, from bits flipped on read in all arrays
    plant_flips();
    fill_rows(2'b11, 0, 63);
    tb_fault_pkg::flip_on = 1'b1;
    recover(1'b0);
    recover(1'b1);
    poll_status(word, 1'b0);
    write_controls(4'b0100, 1'b0);
    fill_rows(2'b01, 0, 63);
    write_controls(4'b1100, 1'b0);
    fill_rows(2'b10, 0, 63);
    write_controls(4'b0000, 1'b0);
    recover(1'b0);
    poll_status(word, 1'b0);
    recover(1'b1);
    poll_status(word, 1'b0);
    tb_fault_pkg::flip_on = 1'b0;

    // recovery under random traffic
    set_traffic(50, 50, 25, 60, 40, 10, 60);
    random_cycles(600);
    finish_run();
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  task automatic bist_run_and_wait(output logic [RING_BITS-1:0] word);
    int started;
    started = cycle_now;
    write_controls(4'b0001, 1'b1);
    read_status(word, 1'b1);
    check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "status right after a BIST start shows a result");
    poll_status(word, 1'b1);
    check(word[4] == 1'b0, "BIST done too early");
    while (bist_done_edge <= started || cycle_now < bist_done_edge + 4) begin
      random_cycles(1);
    end
    poll_status(word, 1'b1);
    check(word[4] == 1'b1, "BIST not done");
  endtask

  task automatic test_bist();
    logic [RING_BITS-1:0] word;
    logic [127:0]         pair;
    logic [6:0]           entry;
    logic [1:0]           error   [2];
    logic [127:0]         seen    [2];
    int                   slice;
    int                   thread;
    int                   found;
    error = '{2'b11, 2'b11};
    seen  = '{128'h0, 128'h0};
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);

    // traffic with completions and recovery requests, which BIST ignores
    set_traffic(40, 40, 20, 50, 80, 20, 40);

    // first run passes
    bist_run_and_wait(word);
    check(word[20:5] == 16'h0, "fail bits after a clean run");
    check(word[52:37] == 16'h0, "first-fail capture after a clean run");
    write_controls(4'b0000, 1'b1);
    poll_status(word, 1'b1);

    // plant a fault and find its array from the recovered data
    tb_fault_pkg::faulty = $urandom % 16;
    tb_fault_pkg::row    = 6'd37;
    tb_fault_pkg::armed  = 1'b1;
    set_traffic(0, 0, 0, 0, 0, 0, 0);
    idle_cycles(RECOVERY_LATENCY + ROWS + 4);
    entry = 7'($urandom % ENTRIES);
    pair  = random_pair() & {64'hffff_ffff_ffff_ffff, 64'hfcfc_fcfc_fcfc_fcfc};
    idle_next();
    put_result(0, entry, 2'b11, pair);
    idle_cycles(4);
    idle_next();
    put_completion(0, entry, 6'd37);
    put_completion(1, entry, 6'd37);
    idle_cycles(4);
    for (int h = 0; h < 2; h++) begin
      idle_next();
      put_recovery(1'(h));
      for (int i = 0; i < RECOVERY_LATENCY + ROWS + 2; i++) begin
        idle_next();
        if (op_ckpt_valid && op_ckpt_row == 6'd37) begin
          error[h] = op_ckpt_error;
          seen[h]  = op_data[511:384];
        end
      end
    end
    found  = 0;
    slice  = -1;
    thread = -1;
    for (int h = 0; h < 2; h++) begin
      if (error[h] == 2'b10) begin
        found++;
        thread = h;
        for (int k = 0; k < 8; k++) begin
          if (seen[h] == (pair | (128'h3 << (8 * k)))) begin
            slice = k;
          end
        end
      end else begin
        check(error[h] == 2'b00 && seen[h] == pair,
              $sformatf("clean row 37 of thread %0d read back %h error %b, written %h", h, seen[h], error[h], pair));
      end
    end
    check(found == 1 && slice >= 0, "planted array fault not seen in exactly one array");
    $display("BENCH planted fault in array %0d: slice %0d, thread %0d", tb_fault_pkg::faulty, slice, thread);
    if (found == 1 && slice >= 0) begin
      tb_fault_pkg::ring_array[tb_fault_pkg::faulty] = 2 * slice + thread;
    end

    // second run must start from a cleared status and fail in that array alone
    set_traffic(40, 40, 20, 50, 80, 20, 40);
    bist_run_and_wait(word);
    check(slice >= 0 && word[20:5] == 16'(1 << (2 * slice + thread)),
          $sformatf("fail bits %h for a fault in slice %0d thread %0d", word[20:5], slice, thread));

    // bits 1:0 of row 37 stuck at 1 first fail at the solid background's r0 of row 37
    check(slice >= 0 && word[37] == 1'b1 && word[41:38] == 4'(2 * slice + thread) &&
          word[52:42] == 11'(64 + 2 * 37),
          $sformatf("capture %b array %0d operation %0d for a fault in row 37 of slice %0d thread %0d",
                    word[37], word[41:38], word[52:42], slice, thread));
    tb_fault_pkg::armed = 1'b0;
    write_controls(4'b0000, 1'b1);

    // third run is clean again
    bist_run_and_wait(word);
    check(word[20:5] == 16'h0, "fail bits stay after a clean run");
    check(word[52:37] == 16'h0, "first-fail capture stays after a clean run");
    write_controls(4'b0000, 1'b1);

    // checkpoint works after BIST
    fill_rows(2'b11, 0, 63);
    recover(1'b0);
    recover(1'b1);
    finish_run();
  endtask

  // ==========================================================================
  // core reset alone
  // ==========================================================================

  int   reset_fall;
  int   reset_release;
  int   fresh_edge;
  logic reset_phase;

  // Edge C + 2 at which the core loads the ring's fresh request after a reset
  // released in cycle m: R is the first ring edge after clk edge m + 34, and
  // C the first clk edge after ring edge R + 2.
  task automatic find_fresh_edge(input int released);
    @(posedge ring_clk);
    while (cycle_now < released + 34) begin
      @(posedge ring_clk);
    end
    repeat (2) @(posedge ring_clk);
    fresh_edge = cycle_now + 3;
    $display("BENCH core reset of cycles %0d to %0d with the request at %b: fresh load due at edge %0d",
             reset_fall, released, reset_phase, fresh_edge);
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    random_next();
    reset_fall  = cycle_now;
    reset_phase = ring_request;
    rst_n       = 1'b0;
    random_cycles(low_cycles - 1);
    random_next();
    reset_release = cycle_now;
    rst_n         = 1'b1;
    fresh_edge    = 0;
    fork
      find_fresh_edge(reset_release);
    join_none
  endtask

  // A request forced low in a core reset would make the core load early only
  // when it stood at 1, so each case names the phase it needs, and a poll adds
  // a handshake when the request stands at the other.
  task automatic set_request_phase(input logic phase, input logic busy_traffic);
    logic [RING_BITS-1:0] word;
    if (ring_request !== phase) begin
      poll_status(word, busy_traffic);
    end
    check(ring_request === phase, $sformatf("ring request not at phase %b", phase));
  endtask

  // A completion in every cycle from m + 2, the first cycle accepted after
  // the reset, to rows 0 to 63 in order. Each row then shows whether the
  // core's injection in its cycle was the default or the reloaded one.
  task automatic reset_with_injection(input int low_cycles, input logic thread, input logic [1:0] inject,
                                      input logic phase);
    int cycle;
    write_controls(4'b0000, 1'b0);
    fill_rows(2'b11, 0, 63);
    write_controls({inject, 2'b00}, 1'b0);
    set_traffic(60, 60, 30, 60, 100, 0, 60);
    set_request_phase(phase, 1'b1);
    random_cycles(4);
    core_reset_pulse(low_cycles);
    set_traffic(60, 60, 30, 60, 0, 0, 60);
    random_next();
    for (int r = 0; r < ROWS; r++) begin
      random_next();
      put_completion(thread, pick_entry(), 6'(r));
    end
    idle_cycles(4);
    write_controls(4'b0000, 1'b0);
    recover_rows(thread);
    check(fresh_edge > reset_release, "fresh load edge not found");
    for (int r = 0; r < ROWS; r++) begin
      cycle = reset_release + 2 + r;
      check(recovered_error[r] === ((cycle >= fresh_edge) ? injected_error(inject) : 2'b00),
            $sformatf("row %0d of cycle %0d shows error %b, injection %b loaded at edge %0d after a %0d-cycle core reset",
                      r, cycle, recovered_error[r], inject, fresh_edge, low_cycles));
    end
  endtask

  // With nominal clocks a snapshot lands a multiple of eight cycles after the
  // start e, so the first poll is timed for the last snapshot before done
  // (e + 1280) or the first after it (e + 1288).
  task automatic reset_during_bist(input int low_cycles, input logic phase, input logic before_done);
    logic [RING_BITS-1:0] word;
    int                   done_edge;
    set_traffic(60, 60, 30, 60, 60, 8, 60);
    write_controls(4'b0001, 1'b1);
    set_request_phase(phase, 1'b1);
    random_cycles(200);
    core_reset_pulse(low_cycles);
    random_cycles(100);
    done_edge = fresh_edge + BIST_DONE_DELAY;
    check(fresh_edge > reset_release && bist_done_edge == done_edge,
          $sformatf("model sets bist_done at edge %0d, section 9.1 gives %0d", bist_done_edge, done_edge));
    while (cycle_now < done_edge - (before_done ? 16 : 5)) begin
      random_cycles(1);
    end
    poll_status(word, 1'b1);
    if (before_done) begin
      check(update_load_edge <= done_edge && update_load_edge > done_edge - 8,
            $sformatf("poll snapshot at edge %0d, not just before done at %0d", update_load_edge, done_edge));
    end else begin
      check(update_load_edge > done_edge && update_load_edge <= done_edge + 8,
            $sformatf("poll snapshot at edge %0d, not just after done at %0d", update_load_edge, done_edge));
    end
    check(word[4] == !before_done && word[20:5] == 16'h0 && word[52:37] == 16'h0,
          $sformatf("BIST after a %0d-cycle core reset shows done %b fail %h capture %h at edge %0d, done due at %0d",
                    low_cycles, word[4], word[20:5], word[52:37], update_load_edge, done_edge));
    while (cycle_now < done_edge + 4) begin
      random_cycles(1);
    end
    poll_status(word, 1'b1);
    check(word[4] == 1'b1 && word[20:5] == 16'h0 && word[52:37] == 16'h0,
          $sformatf("BIST after a %0d-cycle core reset did not finish clean", low_cycles));
    write_controls(4'b0000, 1'b1);
  endtask

  // An update sampled at ring edge r1 + offset, with r1 the first ring edge
  // that samples the fall of the core's report at clk edge k + 3. At r1 + 1
  // the ring's synchronizer still shows the core running, so the update
  // starts its handshake at once and the core must absorb the request. From
  // r1 + 2 on the update is queued. The model's request shows which of the
  // two the case met.
  task automatic update_in_reset(input int offset);
    logic phase;
    wait (rst_n === 1'b0);
    @(posedge ring_clk);
    while (cycle_now < reset_fall + 3) begin
      @(posedge ring_clk);
    end
    repeat (offset - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    phase       = ring_request;
    ring_update = 1'b1;
    ring_shift  = 1'b0;
    ring_wait(1);
    check((ring_request !== phase) == (offset == 1),
          $sformatf("update at ring edge r1 + %0d %s a handshake", offset,
                    (offset == 1) ? "did not start" : "started"));
    ring_wait(4);
  endtask

  // BIST runs with a double-bit injection, and an update that lowers
  // bist_run and injects a single-bit error is sampled during the reset,
  // either just before the ring sees it or once the ring has queued it.
  // Completions of one known pair in every cycle from m + 2 must show no
  // injection before the fresh load and the update's after it. A load of the
  // update ahead of the fresh request shows in the rows before C + 2, and a
  // load of the older controls in between would restart BIST, which ignores
  // the completions and overwrites the rows.
  task automatic reset_with_update(input int low_cycles, input logic phase, input int offset);
    logic [RING_BITS-1:0] seen;
    logic [6:0]           entry;
    logic [127:0]         pair;
    int                   cycle;
    set_traffic(60, 60, 30, 0, 0, 0, 60);
    entry = 7'($urandom % ENTRIES);
    pair  = random_pair();
    idle_next();
    put_result(0, entry, 2'b11, pair);
    idle_cycles(4);
    write_controls(4'b1101, 1'b1);
    set_request_phase(phase, 1'b1);
    ring_shift_word(RING_BITS'(4'b0100), seen);
    ring_controls = 4'b0100;
    random_cycles(100);
    ring_busy = 1'b1;
    fork
      begin
        update_in_reset(offset);
        ring_busy = 1'b0;
      end
    join_none
    core_reset_pulse(low_cycles);
    random_next();
    for (int r = 0; r < ROWS; r++) begin
      random_next();
      put_completion(0, entry, 6'(r));
    end
    traffic_while_ring(1'b1);
    idle_cycles(4);
    recover_rows(1'b0);
    check(fresh_edge > reset_release, "fresh load edge not found");
    for (int r = 0; r < ROWS; r++) begin
      cycle = reset_release + 2 + r;
      check(recovered_error[r] === ((cycle >= fresh_edge) ? 2'b01 : 2'b00) && recovered_pair[r] === pair,
            $sformatf("row %0d of cycle %0d shows error %b pair %h, update of ring edge r1 + %0d due at edge %0d after a %0d-cycle core reset",
                      r, cycle, recovered_error[r], recovered_pair[r], offset, fresh_edge, low_cycles));
    end
    write_controls(4'b0000, 1'b1);
  endtask

  localparam int SHORT_PULSES [3] = '{1, 3, 7};

  task automatic test_reset_core();
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);

    // bist_run low, a recovery in flight, every port busy through the reset
    set_traffic(100, 100, 50, 100, 100, 0, 100);
    random_cycles(40);
    random_next();
    put_recovery(1'b0);
    random_cycles(29);
    core_reset_pulse(6);
    random_cycles(10);
    set_traffic(60, 60, 30, 60, 0, 0, 60);
    random_cycles(160);
    recover(1'b0);
    recover(1'b1);

    // a one-cycle pulse
    set_traffic(100, 100, 50, 100, 100, 0, 100);
    random_cycles(20);
    core_reset_pulse(1);
    random_cycles(10);
    set_traffic(60, 60, 30, 60, 0, 0, 60);
    random_cycles(160);
    recover(1'b1);

    // short pulses with an injection, then with bist_run, in the ring, in
    // both phases of the request
    for (int pulse = 0; pulse < 3; pulse++) begin
      reset_with_injection(SHORT_PULSES[pulse], 1'(pulse), 2'(pulse + 1), 1'(pulse + 1));
    end
    reset_during_bist(1, 1'b1, 1'b1);
    reset_during_bist(3, 1'b0, 1'b1);
    reset_during_bist(7, 1'b1, 1'b0);
    reset_during_bist(3, 1'b0, 1'b0);

    // an update queued while the ring sees the core in reset, then one whose
    // handshake starts just before the ring sees it
    reset_with_update(1, 1'b1, 3);
    reset_with_update(3, 1'b0, 3);
    for (int pulse = 0; pulse < 2; pulse++) begin
      reset_with_update(SHORT_PULSES[pulse], 1'b0, 1);
      reset_with_update(SHORT_PULSES[pulse], 1'b1, 1);
    end
    fill_rows(2'b11, 0, 63);
    recover(1'b0);
    recover(1'b1);
    finish_run();
  endtask

  // ==========================================================================
  // ring reset alone
  // ==========================================================================

  task automatic ring_reset_with_traffic(input int low_cycles);
    ring_busy = 1'b1;
    fork
      begin
        ring_reset_pulse(low_cycles);
        ring_busy = 1'b0;
      end
    join_none
    traffic_while_ring(1'b1);
  endtask

  // An update to 1100, then a ring reset that falls in the update's ring
  // cycle or one of the next two. Completions in every cycle of both threads
  // record the core's injection, which must step from none to the update's
  // and back to the defaults, with no row showing a mix of the two.
  task automatic ring_reset_in_handshake(input int delay);
    logic [RING_BITS-1:0] seen;
    logic                 update_seen;
    write_controls(4'b0000, 1'b1);
    ring_shift_word(RING_BITS'(4'b1100), seen);
    set_traffic(50, 50, 25, 60, 0, 0, 60);
    ring_busy = 1'b1;
    fork
      begin
        @(negedge ring_clk);
        ring_update = 1'b1;
        repeat (delay) begin
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
        ring_rst_n = 1'b0;
        ring_wait(2);
        ring_rst_n    = 1'b1;
        ring_controls = 4'h0;
        ring_wait(10);
        ring_busy = 1'b0;
      end
    join_none
    for (int i = 0; i < 2 * ROWS; i++) begin
      random_next();
      put_completion(i / ROWS, pick_entry(), 6'(i % ROWS));
    end
    traffic_while_ring(1'b1);
    idle_cycles(4);

    update_seen = 1'b0;
    for (int h = 0; h < THREADS; h++) begin
      recover_rows(1'(h));
      for (int r = 0; r < ROWS; r++) begin
        check(recovered_error[r] !== 2'b01, $sformatf("torn controls in row %0d of thread %0d", r, h));
        update_seen |= recovered_error[r] === 2'b10;
      end
    end
    check(update_seen, "update before a ring reset never reached the core");
    check(recovered_error[ROWS - 1] === 2'b00, "core not back at the default controls after a ring reset");
  endtask

  task automatic test_reset_ring();
    logic [RING_BITS-1:0] word;
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);
    set_traffic(50, 50, 25, 60, 50, 8, 60);

    // an even number of handshakes since the ring reset, then an odd one
    write_controls(4'b0100, 1'b1);
    ring_reset_with_traffic(4);
    poll_status(word, 1'b1);
    random_cycles(100);
    write_controls(4'b1000, 1'b1);
    poll_status(word, 1'b1);
    ring_reset_with_traffic(6);
    random_cycles(100);
    write_controls(4'b1100, 1'b1);
    poll_status(word, 1'b1);
    poll_status(word, 1'b1);
    ring_reset_with_traffic(3);
    poll_status(word, 1'b1);

    // ring reset while an update's handshake is open
    for (int delay = 0; delay < 3; delay++) begin
      ring_reset_in_handshake(delay);
    end
    set_traffic(50, 50, 25, 60, 50, 8, 60);

    // ring reset during BIST aborts it
    write_controls(4'b0001, 1'b1);
    random_cycles(300);
    ring_reset_with_traffic(5);
    poll_status(word, 1'b1);
    check(word[4] == 1'b0, "BIST aborted by a ring reset shows done");
    set_traffic(50, 50, 25, 60, 0, 0, 60);
    fill_rows(2'b11, 0, 63);
    recover(1'b0);
    recover(1'b1);
    set_traffic(50, 50, 25, 60, 50, 8, 60);
    random_cycles(300);
    finish_run();
  endtask

  // ==========================================================================
  // control ring
  // ==========================================================================

  // update, one shift and a second update while the first handshake runs
  task automatic held_update(input logic [4:0] low_bits);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift  = 1'b1;
    ring_in     = 1'b0;
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    ring_wait(12);
    ring_controls = low_bits[4:1];
  endtask

  task automatic test_ring();
    logic [RING_BITS-1:0] word;
    logic [RING_BITS-1:0] pattern;
    logic [RING_BITS-1:0] seen;
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);

    // shift read-back
    pattern = RING_BITS'({$urandom, $urandom});
    pattern[3:0] = 4'h0;
    ring_shift_word(pattern, seen);
    ring_shift_word(RING_BITS'(4'h0), seen);
    check(seen == pattern, "ring shift read-back");

    // update read-back keeps the controls in bits 3:0
    write_controls(4'b0010, 1'b0);
    read_status(word, 1'b0);
    check(word[3:0] == 4'b0010, "controls lost after an update");

    // clock-gate override switched during traffic
    set_traffic(60, 60, 30, 60, 40, 8, 60);
    for (int i = 0; i < 6; i++) begin
      write_controls({3'b000, i[0]}  << 1, 1'b1);
      random_cycles($urandom_range(20, 120));
    end
    write_controls(4'b0000, 1'b1);

    // status captured while the counts step on consecutive rows
    write_controls(4'b0100, 1'b0);
    fill_rows(2'b01, 0, 63);
    write_controls(4'b1100, 1'b0);
    fill_rows(2'b10, 0, 63);
    write_controls(4'b0000, 1'b0);
    // A recovery at a set phase of the ring clock, so that the capture
    // lands where the counts step from 15 to 16, 31 to 32, 47 to 48 and
    // 63 to 64 (with nominal clocks the count is 16 + 8 * block - phase).
    for (int i = 0; i < 16; i++) begin
      @(negedge ring_clk);
      idle_cycles(i % 2);
      idle_next();
      put_recovery(1'(i / 2));
      idle_cycles(16 * (i / 4) + 8);
      poll_status(word, 1'b0);
      idle_cycles(10);
    end

    // polls right after a BIST start, then an abort
    write_controls(4'b0001, 1'b0);
    read_status(word, 1'b0);
    check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "status right after a BIST start shows a result");
    poll_status(word, 1'b0);
    check(word[4] == 1'b0, "BIST done too early");
    write_controls(4'b0000, 1'b0);

    // three updates back to back, then an update held behind a handshake
    ring_shift_word(RING_BITS'(4'b0100), seen);
    ring_controls = 4'b0100;
    @(negedge ring_clk);
    ring_update = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_wait(12);
    // The held word must differ from the first in ecc_inject. Two single-bit
    // injections are corrected alike and cg_override shows at no port, so
    // the first word injects nothing and the held one flips code bit 1.
    // A completion in every cycle records the edge of each load in the rows.
    ring_shift_word(RING_BITS'(5'b10000), seen);
    ring_busy = 1'b1;
    fork
      begin
        held_update(5'b10000);
        ring_busy = 1'b0;
      end
    join_none
    for (int i = 0; i < 2 * ROWS; i++) begin
      idle_next();
      put_completion(i / ROWS, 7'($urandom % ENTRIES), 6'(i % ROWS));
    end
    traffic_while_ring(1'b0);
    wait_controls(4'b1000);
    recover(1'b0);
    recover(1'b1);
    read_status(word, 1'b0);
    check(word[3:0] == 4'b1000, "controls read back after a held update");
    fill_rows(2'b11, 0, 63);
    write_controls(4'b0000, 1'b0);
    recover(1'b0);
    poll_status(word, 1'b0);
    check(word[28:21] == 8'd64, "held update did not reach the core");
    recover(1'b1);
    finish_run();
  endtask

  // ==========================================================================
  // ring words across a reset
  // ==========================================================================

  real     ring_slip_ns = 0.0;
  real     ring_lag_ns  = RING_OFFSET_NS;
  realtime clk_rise_time;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  // One low half of ring_clk is stretched, so that ring edges come lag_ns
  // after clk edges from then on. The ring period holds a whole number of
  // clk periods at the nominal rates, so the phase then stays.
  task automatic ring_phase_to(input real lag_ns);
    real slip_ns;
    @(posedge ring_clk);
    slip_ns = lag_ns - ($realtime - clk_rise_time);
    if (slip_ns < 0.0) begin
      slip_ns += period_ns;
    end
    ring_slip_ns = slip_ns;
    ring_lag_ns  = lag_ns;
    @(posedge ring_clk);
  endtask

  // The next word, with bits 3:0 clear, shifts out the controls that the
  // update loaded, and one completion to row 0 of thread 0 records the
  // injection that the core took.
  task automatic check_loaded(input logic [3:0] controls, input string what);
    logic [RING_BITS-1:0] seen;
    ring_shift_word(RING_BITS'(4'b0000), seen);
    check(seen[3:0] === controls,
          $sformatf("%s: ring read back %b in bits 3:0, %b was shifted in", what, seen[3:0], controls));

    fill_rows(2'b01, 0, 0);
    recover_rows(1'b0);
    check(recovered_error[0] === injected_error(controls[3:2]),
          $sformatf("%s: row 0 shows error %b, the core's injection of %b gives %b",
                    what, recovered_error[0], controls, injected_error(controls[3:2])));
  endtask

  // A 2-cycle core reset in the ring cycle after the fifth of the 53 shifts.
  // The ring's fresh handshake after the reset then runs inside the shift.
  task automatic core_reset_in_shift(input logic [3:0] controls, input logic phase);
    string what;
    write_controls(4'b0000, 1'b1);
    set_request_phase(phase, 1'b1);

    // shift, update and wait to U + 4 beside the reset
    start_write(controls);
    wait (ring_shift === 1'b1);
    repeat (5) @(posedge ring_clk);
    core_reset_pulse(2);
    traffic_while_ring(1'b1);
    check(fresh_edge > reset_release && fresh_edge < update_load_edge,
          $sformatf("fresh load at edge %0d not between the core reset at %0d and the update's load at %0d",
                    fresh_edge, reset_release, update_load_edge));

    what = $sformatf("core reset in the shift, request at %b, ring edges %.2f ns after clk edges",
                     phase, ring_lag_ns);
    check_loaded(controls, what);
  endtask

  // Quiet, then ring_rst_n low for low_cycles ring cycles and rising in ring
  // cycle m. The task returns in ring cycle m + 1, so the next shift is in
  // m + 2, the first that the ring takes, and the defaults' handshake runs
  // inside it.
  task automatic ring_reset_before_shift(input int quiet_cycles, input int low_cycles);
    ring_wait(quiet_cycles);
    ring_rst_n = 1'b0;
    ring_wait(low_cycles);
    ring_rst_n    = 1'b1;
    ring_controls = 4'h0;
    ring_wait(1);
  endtask

  // The control words have bit 0 clear, which a lost first shift would not
  // change, so a whole word with bit 0 set is shifted through as well.
  task automatic shift_after_ring_reset(input int quiet_cycles, input int low_cycles);
    logic [RING_BITS-1:0] pattern;
    pattern    = RING_BITS'({$urandom, $urandom});
    pattern[0] = 1'b1;
    ring_busy  = 1'b1;
    fork
      begin
        ring_reset_before_shift(quiet_cycles, low_cycles);
        ring_shift_word(pattern, job_word);
        ring_shift_word(RING_BITS'(4'b0000), job_word);
        ring_busy = 1'b0;
      end
    join_none
    traffic_while_ring(1'b1);
    check(job_word === pattern,
          $sformatf("word from ring cycle m + 2 after a %0d-cycle ring reset: shifted out %h, %h was shifted in",
                    low_cycles, job_word, pattern));
  endtask

  task automatic ring_reset_early(input int quiet_cycles, input int low_cycles,
                                  input logic [3:0] controls, input logic phase);
    string what;
    set_request_phase(phase, 1'b1);
    ring_busy = 1'b1;
    fork
      begin
        ring_reset_before_shift(quiet_cycles, low_cycles);
        ring_write(controls);
        ring_busy = 1'b0;
      end
    join_none
    traffic_while_ring(1'b1);

    what = $sformatf("word from ring cycle m + 2 after a %0d-cycle ring reset, request at %b, ring edges %.2f ns after clk edges",
                     low_cycles, phase, ring_lag_ns);
    check_loaded(controls, what);
  endtask

  // ring edges just after clk edges, then just before them
  task automatic core_reset_in_shift_cases();
    ring_phase_to(RING_OFFSET_NS);
    core_reset_in_shift(4'b1000, 1'b0);
    ring_phase_to(period_ns - 0.25);
    core_reset_in_shift(4'b1000, 1'b1);
  endtask

  task automatic ring_reset_early_cases();
    ring_phase_to(RING_OFFSET_NS);
    shift_after_ring_reset(15, 3);
    ring_reset_early(12, 2, 4'b0110, 1'b1);
    ring_phase_to(period_ns - 0.25);
    ring_reset_early(18, 5, 4'b0110, 1'b0);
  endtask

  task automatic start_ring_word_run();
    start_run();
    fill_file();
    set_traffic(50, 50, 25, 60, 0, 0, 60);
  endtask

  task automatic test_ring_core_reset();
    start_ring_word_run();
    core_reset_in_shift_cases();
    finish_run();
  endtask

  task automatic test_ring_reset_early();
    start_ring_word_run();
    ring_reset_early_cases();
    finish_run();
  endtask

  // Sign-off takes twelve runs at most, so its list holds both in one run.
  task automatic test_ring_word_resets();
    start_ring_word_run();
    core_reset_in_shift_cases();
    ring_reset_early_cases();
    finish_run();
  endtask

  // ==========================================================================
  // BIST first-fail capture
  // ==========================================================================

  localparam int FIRST_WATCHDOG_CYCLES = 200000;

  int ring_step;
  int ring_edge_cycle;
  int first_start;
  int arm_operation [16];
  int arm_edge      [16];

  initial begin
    ring_step       = 8;
    ring_edge_cycle = 0;
    first_start     = 0;
    for (int a = 0; a < 16; a++) begin
      arm_operation[a] = -1;
      arm_edge[a]      = -1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge_cycle <= cycle_now;
  end

  // a fault armed at the falling edge before clk edge A acts from A on
  always @(negedge clk) begin
    for (int a = 0; a < 16; a++) begin
      if (arm_edge[a] == cycle_now + 1) begin
        tb_fault_pkg::array_armed[a] = 1'b1;
      end
    end
  end

  function automatic logic [15:0] array_set(input int first, input int second = -1, input int third = -1);
    logic [15:0] arrays;
    arrays = 16'h1 << first;
    if (second >= 0) begin
      arrays = arrays | (16'h1 << second);
    end
    if (third >= 0) begin
      arrays = arrays | (16'h1 << third);
    end
    return arrays;
  endfunction

  function automatic void check_capture(input logic [RING_BITS-1:0] word, input logic valid,
                                        input int array, input int operation,
                                        input logic [15:0] fails, input string what);
    logic [15:0] capture;
    capture = valid ? {11'(operation), 4'(array), 1'b1} : 16'h0;
    check(word[52:37] == capture && word[20:5] == fails,
          $sformatf("%s: valid %b array %0d operation %0d fail %h, expected valid %b array %0d operation %0d fail %h",
                    what, word[37], word[41:38], word[52:42], word[20:5], valid, array, operation, fails));
  endfunction

  // The probe flips bits 1:0 of row n in the array numbered n, a double
  // error in the even half's byte, so a recovery of each thread shows the
  // slice and thread of every numbered array.
  task automatic find_ring_arrays();
    logic [6:0]   entry;
    logic [127:0] pair;
    logic [15:0]  used;
    int           slice;
    entry = 7'($urandom % ENTRIES);
    pair  = random_pair();
    idle_next();
    put_result(0, entry, 2'b11, pair);
    idle_cycles(4);
    for (int r = 0; r < 16; r++) begin
      idle_next();
      put_completion(0, entry, 6'(r));
      put_completion(1, entry, 6'(r));
    end
    idle_cycles(4);

    tb_fault_pkg::probe_on = 1'b1;
    for (int h = 0; h < THREADS; h++) begin
      recover_rows(1'(h));
      for (int r = 0; r < 16; r++) begin
        if (recovered_error[r] === 2'b10) begin
          slice = -1;
          for (int k = 0; k < SLICES; k++) begin
            if (recovered_pair[r] === (pair ^ (128'h3 << (8 * k)))) begin
              slice = k;
            end
          end
          check(slice >= 0 && tb_fault_pkg::ring_array[r] < 0,
                $sformatf("probe of array %0d read back %h in thread %0d", r, recovered_pair[r], h));
          if (slice >= 0) begin
            tb_fault_pkg::ring_array[r] = 2 * slice + h;
          end
        end else begin
          check(recovered_error[r] === 2'b00 && recovered_pair[r] === pair,
                $sformatf("row %0d of thread %0d read back %h error %b under the probe",
                          r, h, recovered_pair[r], recovered_error[r]));
        end
      end
    end
    tb_fault_pkg::probe_on = 1'b0;

    used = '0;
    for (int n = 0; n < 16; n++) begin
      if (tb_fault_pkg::ring_array[n] >= 0) begin
        check(!used[tb_fault_pkg::ring_array[n]], $sformatf("two arrays found at %0d", tb_fault_pkg::ring_array[n]));
        used[tb_fault_pkg::ring_array[n]] = 1'b1;
      end
    end
    check(used == 16'hffff, $sformatf("probe found arrays %h", used));
  endtask

  // stuck bit of one row, armed from the array edge of an operation (0 for the start)
  function automatic void plant(input int array, input int row, input int bit_index, input logic value,
                                input int operation);
    tb_fault_pkg::array_row[array]   = 6'(row);
    tb_fault_pkg::array_mask[array]  = 28'h1 << bit_index;
    tb_fault_pkg::array_value[array] = 28'(value) << bit_index;
    arm_operation[array]             = operation;
  endfunction

  function automatic void clear_faults();
    for (int a = 0; a < 16; a++) begin
      tb_fault_pkg::array_armed[a] = 1'b0;
      arm_operation[a]             = -1;
      arm_edge[a]                  = -1;
    end
  endfunction

  // Operation i is registered at edge e + 2 + i and acts on the arrays at
  // e + 4 + i, so a fault planned from operation i is armed for that edge.
  task automatic first_run_start(input logic read_back);
    logic [RING_BITS-1:0] word;
    for (int a = 0; a < 16; a++) begin
      if (arm_operation[a] == 0) begin
        tb_fault_pkg::array_armed[a] = 1'b1;
      end
    end
    write_controls(4'b0001, 1'b1);
    first_start = update_load_edge;
    check(bist_done_edge == first_start + BIST_DONE_DELAY,
          $sformatf("model starts BIST at edge %0d, the update loads at %0d", bist_done_edge - BIST_DONE_DELAY,
                    first_start));
    for (int a = 0; a < 16; a++) begin
      if (arm_operation[a] > 0) begin
        arm_edge[a] = first_start + 4 + arm_operation[a];
        check(arm_edge[a] > cycle_now + 1, $sformatf("fault of array %0d armed too late", a));
      end
    end
    if (read_back) begin
      read_status(word, 1'b1);
      check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "status right after a BIST start shows a result");
    end
  endtask

  task automatic traffic_until(input int edge_number);
    while (cycle_now < edge_number) begin
      random_cycles(1);
    end
  endtask

  // first load edge at or after edge_number that an update can reach
  function automatic int on_grid(input int edge_number);
    return first_start + ring_step * ((edge_number - first_start + ring_step - 1) / ring_step);
  endfunction

  // The update is sampled at the next ring edge, one ring period after the
  // last, and the core loads it three clk edges later.
  task automatic update_at(input int load_edge);
    @(negedge ring_clk);
    while (ring_edge_cycle + ring_step + 3 < load_edge) begin
      @(negedge ring_clk);
    end
    ring_update = 1'b1;
    ring_shift  = 1'b0;
    ring_wait(5);
    check(update_load_edge == load_edge,
          $sformatf("update loaded at edge %0d, not at %0d", update_load_edge, load_edge));
  endtask

  int job_edge;

  task automatic poll_at(input int load_edge, output logic [RING_BITS-1:0] word);
    job_edge  = load_edge;
    ring_busy = 1'b1;
    fork
      begin
        update_at(job_edge);
        ring_read(job_word);
        ring_busy = 1'b0;
      end
    join_none
    traffic_while_ring(1'b1);
    word = job_word;
  endtask

  task automatic write_at(input logic [3:0] controls, input int load_edge);
    job_controls = controls;
    job_edge     = load_edge;
    ring_busy    = 1'b1;
    fork
      begin
        ring_shift_word(RING_BITS'(job_controls), job_word);
        ring_controls = job_controls;
        update_at(job_edge);
        ring_busy = 1'b0;
      end
    join_none
    traffic_while_ring(1'b1);
  endtask

  // a run with its faults planned, polled once done and after bist_run falls
  task automatic first_fail_run(input string what, input int array, input int operation,
                                input logic [15:0] fails);
    logic [RING_BITS-1:0] word;
    first_run_start(1'b1);
    traffic_until(first_start + BIST_DONE_DELAY + 4);
    poll_status(word, 1'b1);
    check(word[4] == 1'b1, $sformatf("%s: BIST not done", what));
    check_capture(word, 1'b1, array, operation, fails, what);
    write_controls(4'b0000, 1'b1);
    poll_status(word, 1'b1);
    check_capture(word, 1'b1, array, operation, fails, {what, ", after bist_run falls"});
    clear_faults();
  endtask

  // status of the fresh load after a core reset, the first after it
  // The fresh handshake after a core reset captures no status, so the first
  // status is read with a poll once the fresh load is done.
  task automatic poll_after_fresh_load(output logic [RING_BITS-1:0] word);
    while (fresh_edge <= reset_release || cycle_now < fresh_edge + 6 * ring_step) begin
      random_cycles(1);
    end
    poll_status(word, 1'b1);
  endtask

  task automatic test_bist_first();
    logic [RING_BITS-1:0] word;
    int                   capture_edge;
    int                   stop_edge;
    watchdog_cycles = FIRST_WATCHDOG_CYCLES;
    ring_step       = int'(2.0 * RING_HALF_NS / period_ns);
    start_run();
    fill_file();
    fill_rows(2'b11, 0, 63);
    find_ring_arrays();
    set_traffic(40, 40, 20, 50, 80, 20, 40);

    // no fault
    bist_run_and_wait(word);
    check_capture(word, 1'b0, 0, 0, 16'h0, "clean run");
    write_controls(4'b0000, 1'b1);
    poll_status(word, 1'b1);
    check_capture(word, 1'b0, 0, 0, 16'h0, "clean run after bist_run falls");

    // Solid background. A bit stuck at 1 fails first at the r0 of row r,
    // operation 64 + 2r, and one stuck at 0 at the r1, 192 + 2r. Later fails
    // of lower and of higher arrays change only the fail bits.
    plant(9, 21, 3, 1'b1, 0);
    plant(2, 5, 20, 1'b0, 0);
    first_fail_run("stuck at 1 in row 21", 9, 64 + 2 * 21, array_set(9, 2));
    plant(6, 50, 27, 1'b0, 0);
    plant(11, 60, 13, 1'b1, 320);
    first_fail_run("stuck at 0 in row 50", 6, 192 + 2 * 50, array_set(6, 11));

    // descending elements and the last r0, armed after the earlier reads of the row
    plant(3, 0, 14, 1'b1, 320);
    plant(4, 0, 14, 1'b1, 320);
    first_fail_run("down r0 of row 0 in two arrays", 3, 320 + 2 * 63, array_set(3, 4));
    plant(5, 40, 9, 1'b0, 320);
    plant(10, 40, 9, 1'b0, 320);
    plant(0, 45, 2, 1'b1, 576);
    first_fail_run("down r1 of row 40 in two arrays", 5, 448 + 2 * (63 - 40), array_set(5, 10, 0));
    plant(8, 45, 0, 1'b1, 576);
    plant(9, 45, 0, 1'b1, 576);
    first_fail_run("last r0 of row 45 in two arrays", 8, 576 + 45, array_set(8, 9));

    // Checkerboard background, where bit b of row r reads v xor b[0] xor
    // r[0]. Operation 640 acts at edge e + 644, and the fault of row 63 is
    // armed for exactly that edge, since the solid r0 of row 63 acts at e + 643.
    plant(15, 63, 1, 1'b1, 640);
    first_fail_run("checkerboard r0 of row 63", 15, 640 + 64 + 2 * 63, array_set(15));
    plant(10, 10, 5, 1'b1, 640);
    plant(14, 10, 5, 1'b1, 640);
    first_fail_run("checkerboard r1 of row 10 in two arrays", 10, 640 + 192 + 2 * 10, array_set(10, 14));
    plant(1, 31, 0, 1'b0, 960);
    first_fail_run("checkerboard down r0 of row 31", 1, 640 + 320 + 2 * (63 - 31), array_set(1));
    plant(7, 2, 6, 1'b0, 1088);
    plant(8, 2, 6, 1'b0, 1088);
    plant(12, 2, 6, 1'b0, 1088);
    first_fail_run("checkerboard down r1 of row 2 in three arrays", 7, 640 + 448 + 2 * (63 - 2),
                   array_set(7, 8, 12));
    plant(0, 63, 3, 1'b1, 1216);
    plant(15, 63, 3, 1'b1, 1216);
    first_fail_run("last operation in two arrays", 0, 640 + 576 + 63, array_set(0, 15));

    // A snapshot at X + 4 shows the capture with its fail bit. With nominal
    // clocks a load lands a multiple of ring_step edges after e.
    plant(13, 1, 11, 1'b1, 0);
    plant(0, 33, 11, 1'b1, 0);
    first_run_start(1'b0);
    capture_edge = first_start + 2 + (64 + 2 * 1) + 4;
    check(on_grid(capture_edge) == capture_edge, "capture edge of row 1 off the update grid");
    poll_at(capture_edge, word);
    check_capture(word, 1'b1, 13, 64 + 2 * 1, array_set(13), "poll at the capture edge");
    traffic_until(first_start + BIST_DONE_DELAY + 4);
    poll_status(word, 1'b1);
    check_capture(word, 1'b1, 13, 64 + 2 * 1, array_set(13, 0), "run with a poll at the capture edge");
    write_controls(4'b0000, 1'b1);
    clear_faults();

    // the next run starts clear, and a snapshot at X + 3 shows nothing yet
    plant(2, 3, 7, 1'b1, 576);
    first_run_start(1'b1);
    capture_edge = first_start + 2 + (576 + 3) + 4;
    check(on_grid(capture_edge - 1) == capture_edge - 1, "edge before the capture of row 3 off the update grid");
    poll_at(capture_edge - 1, word);
    check(word[4] == 1'b0, "BIST done too early");
    check_capture(word, 1'b0, 0, 0, 16'h0, "poll one edge before the capture edge");
    traffic_until(first_start + BIST_DONE_DELAY + 4);
    poll_status(word, 1'b1);
    check_capture(word, 1'b1, 2, 576 + 3, array_set(2), "run after a failing run");
    write_controls(4'b0000, 1'b1);
    clear_faults();

    // bist_run falls at edge f one edge before the failing read is registered
    plant(8, 31, 16, 1'b1, 576);
    first_run_start(1'b0);
    stop_edge = first_start + 2 + (576 + 31) - 1;
    write_at(4'b0000, stop_edge);
    traffic_until(stop_edge + 8);
    poll_status(word, 1'b1);
    check(word[4] == 1'b0, "aborted BIST shows done");
    check_capture(word, 1'b0, 0, 0, 16'h0, "abort one edge before the failing read");
    clear_faults();

    // at the edge that registers it, which is still compared, and the
    // lower array's read due one edge later is not
    plant(4, 22, 22, 1'b1, 576);
    plant(1, 23, 1, 1'b1, 576);
    first_run_start(1'b0);
    stop_edge = first_start + 2 + (576 + 22);
    write_at(4'b0000, stop_edge);
    traffic_until(stop_edge + 8);
    poll_status(word, 1'b1);
    check(word[4] == 1'b0, "aborted BIST shows done");
    check_capture(word, 1'b1, 4, 576 + 22, array_set(4), "abort at the failing read's edge");
    clear_faults();

    // after the failing compare, then a core reset with bist_run low
    plant(14, 30, 25, 1'b0, 320);
    plant(0, 45, 4, 1'b1, 576);
    first_run_start(1'b0);
    stop_edge = on_grid(first_start + 2 + (448 + 2 * (63 - 30)) + 4);
    write_at(4'b0000, stop_edge);
    traffic_until(stop_edge + 8);
    poll_status(word, 1'b1);
    check(word[4] == 1'b0, "aborted BIST shows done");
    check_capture(word, 1'b1, 14, 448 + 2 * (63 - 30), array_set(14), "abort after the failing compare");
    core_reset_pulse(3);
    clear_faults();
    poll_after_fresh_load(word);
    check(word[4] == 1'b0, "done after a core reset");
    check_capture(word, 1'b0, 0, 0, 16'h0, "first status after a core reset");
    poll_status(word, 1'b1);
    check_capture(word, 1'b0, 0, 0, 16'h0, "poll after a core reset");

    // core reset in mid-run, whose fresh load restarts BIST and reports zero
    plant(11, 12, 18, 1'b1, 0);
    first_run_start(1'b1);
    poll_status(word, 1'b1);
    check_capture(word, 1'b1, 11, 64 + 2 * 12, array_set(11), "before a core reset in mid-run");
    core_reset_pulse(3);
    clear_faults();
    plant(5, 7, 12, 1'b0, 0);
    tb_fault_pkg::array_armed[5] = 1'b1;
    poll_after_fresh_load(word);
    check(word[20:4] == 17'h0 && word[52:37] == 16'h0, "first status after a core reset in mid-run");
    check(bist_done_edge == fresh_edge + BIST_DONE_DELAY,
          $sformatf("model restarts BIST at edge %0d, the fresh load is at %0d", bist_done_edge - BIST_DONE_DELAY,
                    fresh_edge));
    traffic_until(fresh_edge + BIST_DONE_DELAY + 4);
    poll_status(word, 1'b1);
    check(word[4] == 1'b1, "restarted BIST not done");
    check_capture(word, 1'b1, 5, 192 + 2 * 7, array_set(5), "run restarted by a core reset");
    write_controls(4'b0000, 1'b1);
    clear_faults();

    // ring reset in mid-run, whose abort keeps the capture and compares no later read
    plant(12, 2, 10, 1'b1, 0);
    plant(3, 60, 24, 1'b1, 1216);
    first_run_start(1'b1);
    poll_status(word, 1'b1);
    check_capture(word, 1'b1, 12, 64 + 2 * 2, array_set(12), "before a ring reset in mid-run");
    ring_reset_with_traffic(4);
    poll_status(word, 1'b1);
    check(word[4] == 1'b0, "BIST aborted by a ring reset shows done");
    check_capture(word, 1'b1, 12, 64 + 2 * 2, array_set(12), "first status after a ring reset");
    traffic_until(first_start + BIST_DONE_DELAY + 4);
    poll_status(word, 1'b1);
    check_capture(word, 1'b1, 12, 64 + 2 * 2, array_set(12), "run aborted by a ring reset");
    clear_faults();

    // checkpoint works after BIST
    fill_rows(2'b11, 0, 63);
    recover(1'b0);
    recover(1'b1);
    finish_run();
  endtask

  // ==========================================================================
  // run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    clk      = 1'b0;
    ring_clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns / 2.0 + RING_OFFSET_NS);
        forever begin
          ring_clk = 1'b1;
          #(RING_HALF_NS);
          ring_clk = 1'b0;
          #(RING_HALF_NS + ring_slip_ns);
          ring_slip_ns = 0.0;
        end
      end
    join_none

    tests_go = 1'b1;
  end

  // each run is its own process, so each compiles on its own
  logic tests_go = 1'b0;

  initial begin
    wait (tests_go);
    if (test_name == "random") test_random();
  end

  initial begin
    wait (tests_go);
    if (test_name == "dependent") test_dependent();
  end

  initial begin
    wait (tests_go);
    if (test_name == "partial") test_partial();
  end

  initial begin
    wait (tests_go);
    if (test_name == "workload") test_workload();
  end

  initial begin
    wait (tests_go);
    if (test_name == "recovery") test_recovery();
  end

  initial begin
    wait (tests_go);
    if (test_name == "bist") test_bist();
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_core") test_reset_core();
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_ring") test_reset_ring();
  end

  initial begin
    wait (tests_go);
    if (test_name == "ring") test_ring();
  end

  initial begin
    wait (tests_go);
    if (test_name == "bist_first") test_bist_first();
  end

  initial begin
    wait (tests_go);
    if (test_name == "ring_core_reset") test_ring_core_reset();
  end

  initial begin
    wait (tests_go);
    if (test_name == "ring_reset_early") test_ring_reset_early();
  end

  initial begin
    wait (tests_go);
    if (test_name == "ring_word_resets") test_ring_word_resets();
  end

  initial begin
    wait (tests_go);
    if (!(test_name inside {"random", "dependent", "partial", "workload", "recovery", "bist",
                            "reset_core", "reset_ring", "ring", "bist_first", "ring_core_reset",
                            "ring_reset_early", "ring_word_resets"})) begin
      $display("BENCH unknown run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
