// ============================================================================
// moundel_rf_model.sv    cycle-accurate reference model of the ports
// ============================================================================

module moundel_rf_model
  import moundel_pkg::*;
(
  // core inputs
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   rd_valid,
  input  logic [27:0]  rd_index,
  input  logic [7:0]   rd_half,
  input  logic [7:0]   lk_valid,
  input  logic [55:0]  lk_index,
  input  logic [15:0]  lk_half,
  input  logic [3:0]   al_valid,
  input  logic [27:0]  al_index,
  input  logic [7:0]   al_half,
  input  logic [1:0]   cp_valid,
  input  logic [13:0]  cp_index,
  input  logic [11:0]  cp_row,
  input  logic         cp_recover,
  input  logic         cp_recover_thread,
  input  logic [2:0]   rs_tag_valid,
  input  logic [20:0]  rs_tag_index,
  input  logic [5:0]   rs_tag_half,
  input  logic [383:0] rs_data,
  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,

  // ring inputs
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_in,

  // array faults planted by the testbench
  input  logic         fault_armed,
  input  logic [5:0]   fault_row,
  input  logic [27:0]  fault_mask,
  input  logic [27:0]  fault_value,
  input  int           fault_array,
  input  logic         array_armed [SLICES*THREADS],
  input  logic [5:0]   array_row   [SLICES*THREADS],
  input  logic [27:0]  array_mask  [SLICES*THREADS],
  input  logic [27:0]  array_value [SLICES*THREADS],
  input  logic         probe_on,
  input  logic         flip_on,
  input  logic [27:0]  flip_word [ROWS],

  // expected core outputs
  output logic         checking,
  output logic [7:0]   pr_valid,
  output logic [7:0]   pr_ready,
  output logic [3:0]   op_valid,
  output logic [511:0] op_data,
  output logic [511:0] op_data_known,
  output logic         op_ckpt_valid,
  output logic [5:0]   op_ckpt_row,
  output logic [1:0]   op_ckpt_error,
  output logic [1:0]   op_ckpt_error_known,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,

  // expected ring output
  output logic         ring_checking,
  output logic         ring_out,
  output logic         ring_out_known,

  // counts of the last status capture, for range checks
  output int           capture_corrected_min,
  output int           capture_corrected_max,
  output int           capture_uncorrectable_min,
  output int           capture_uncorrectable_max,

  // core and ring view for the testbench
  output logic [3:0]   core_controls,
  output logic         ring_request,
  output logic         recovery_busy,
  output int           bist_done_edge,

  // situations the model does not follow
  output int           untracked
);

  // ==========================================================================
  // timing constants
  // ==========================================================================

  localparam int HISTORY         = 256;
  localparam int HISTORY_MASK    = HISTORY - 1;
  localparam int READ_WINDOW     = 66;
  localparam int RECOVERY_WINDOW = 70;
  localparam int BIST_DONE_DELAY = 1285;
  localparam int BIST_OPERATIONS = 1280;
  localparam int REPORT_HOLD     = 32;
  localparam int ARRAYS          = SLICES * THREADS;
  localparam int STATUS_BITS     = RING_BITS - 4;
  localparam int NEVER           = 32'h7fff_ffff;

  localparam logic [3:0] COLUMN [8] = '{4'b0011, 4'b0101, 4'b0110, 4'b0111,
                                        4'b1001, 4'b1010, 4'b1011, 4'b1100};

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_RUNNING,
    BIST_DONE,
    BIST_ABORTED
  } bist_state_t;

  // ==========================================================================
  // SEC-DED code
  // ==========================================================================

  function automatic logic [3:0] check_bits(input logic [7:0] data);
    logic [3:0] check;
    check = '0;
    for (int i = 0; i < 8; i++) begin
      if (data[i]) begin
        check = check ^ COLUMN[i];
      end
    end
    return check;
  endfunction

  function automatic logic [12:0] encode(input logic [7:0] data);
    logic [3:0] check;
    check = check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // returns {uncorrectable, corrected, data}
  function automatic logic [9:0] decode(input logic [12:0] code);
    logic [7:0] data;
    logic [3:0] syndrome;
    logic       parity;
    logic       corrected;
    logic       uncorrectable;
    data          = code[7:0];
    syndrome      = check_bits(data) ^ code[11:8];
    parity        = ^code;
    corrected     = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      corrected = 1'b1;
      if (syndrome != 4'b0000 && syndrome != 4'b0001 && syndrome != 4'b0010 &&
          syndrome != 4'b0100 && syndrome != 4'b1000) begin
        uncorrectable = 1'b1;
        corrected     = 1'b0;
        for (int i = 0; i < 8; i++) begin
          if (syndrome == COLUMN[i]) begin
            data[i]       = ~data[i];
            corrected     = 1'b1;
            uncorrectable = 1'b0;
          end
        end
      end
    end else if (syndrome != 4'b0000) begin
      uncorrectable = 1'b1;
    end
    return {uncorrectable, corrected, data};
  endfunction

  function automatic logic [223:0] encode_row(input logic [127:0] pair, input logic [1:0] inject);
    logic [223:0] row;
    for (int k = 0; k < SLICES; k++) begin
      row[28*k +: 28] = {2'b00, encode(pair[64 + 8*k +: 8]), encode(pair[8*k +: 8])};
      row[28*k]       = row[28*k] ^ inject[0];
      row[28*k + 1]   = row[28*k + 1] ^ inject[1];
    end
    return row;
  endfunction

  // returns {uncorrectable, corrected, pair}
  function automatic logic [129:0] decode_row(input logic [223:0] row);
    logic [127:0] pair;
    logic [1:0]   error;
    logic [9:0]   even;
    logic [9:0]   odd;
    error = 2'b00;
    for (int k = 0; k < SLICES; k++) begin
      even = decode(row[28*k +: 13]);
      odd  = decode(row[28*k + 13 +: 13]);
      pair[8*k +: 8]      = even[7:0];
      pair[64 + 8*k +: 8] = odd[7:0];
      error = error | even[9:8] | odd[9:8];
    end
    return {error, pair};
  endfunction

  // ==========================================================================
  // state shared between the two clock domains
  // ==========================================================================

  // Every crossing goes through two flops on the receiving clock. The
  // testbench puts ring edges 0.4 or 1.0 ns after core edges, so no
  // synchronizer input changes near its sampling edge, and the extra edge that
  // Moundel-RF interface and port timing, section 9.1, allows for the aperture
  // never arises.

  // written on clk
  logic                   core_ack;
  logic                   core_running;
  logic [STATUS_BITS-1:0] snapshot_value;
  logic [STATUS_BITS-1:0] snapshot_known;
  int                     snapshot_corrected_min;
  int                     snapshot_corrected_max;
  int                     snapshot_uncorrectable_min;
  int                     snapshot_uncorrectable_max;

  // written on ring_clk
  logic                   ring_req;
  logic [3:0]             ring_control;
  int                     ring_untracked;
  int                     fresh_count;

  // ==========================================================================
  // core state
  // ==========================================================================

  int          edge_number;
  logic        reset_low [HISTORY];

  // file and scoreboard
  logic [63:0] file_data  [ENTRIES][2];
  logic        file_known [ENTRIES][2];
  logic        ready      [ENTRIES][2];

  // requests by cycle
  logic [2:0]   tag_valid  [HISTORY];
  logic [6:0]   tag_index  [HISTORY][3];
  logic [1:0]   tag_half   [HISTORY][3];
  logic [3:0]   read_ok    [HISTORY];
  logic [6:0]   read_index [HISTORY][4];
  logic [1:0]   read_half  [HISTORY][4];
  logic [7:0]   lookup_ok  [HISTORY];
  logic [7:0]   lookup_ready [HISTORY];
  logic         pass_ok    [HISTORY];
  logic [255:0] pass_data  [HISTORY];
  logic [1:0]   cp_ok      [HISTORY];
  logic [5:0]   cp_row_of  [HISTORY][2];
  logic [1:0]   cp_inject  [HISTORY][2];
  logic [127:0] cp_pair    [HISTORY][2];
  logic [1:0]   cp_pair_known [HISTORY][2];

  // checkpoint arrays
  logic [223:0] row_word       [THREADS][ROWS];
  logic         row_known      [THREADS][ROWS];
  logic [1:0]   row_pair_known [THREADS][ROWS];

  // core copy of the controls and its handshake
  logic [3:0]  control;
  logic        req_sync1;
  logic        req_sync2;
  int          last_reset_edge;
  logic        awaiting_fresh;
  int          fresh_mark;
  int          core_untracked;

  // recovery and its error counts, bounded where a row's error bits are unknown
  logic        recovery_valid;
  int          recovery_cycle;
  logic        recovery_thread;
  logic        rows_active;
  int          rows_last_due;
  int          corrected_min;
  int          corrected_max;
  int          uncorrectable_min;
  int          uncorrectable_max;

  // BIST, with each failing read kept as the edge X that registered it
  bist_state_t bist_state;
  int          bist_first;
  int          bist_stop;
  int          last_bist_start;
  int          fail_edge [ARRAYS];
  int          unknown_fail_edge;

  function automatic logic reset_at(input int edge_index);
    if (edge_index < 3) begin
      return 1'b1;
    end
    return reset_low[(edge_index - 3) & HISTORY_MASK];
  endfunction

  // a row as the arrays return it
  function automatic logic [223:0] read_row(input logic thread, input int row);
    return row_word[thread][row] ^ (flip_on ? {SLICES{flip_word[row]}} : 224'h0);
  endfunction

  // status as it stood before edge now, the counts given by the caller
  function automatic void take_snapshot(input int now, input int counts [4]);
    logic        done;
    logic [15:0] fail;
    logic        fail_known;
    logic        corrected_sure;
    logic        uncorrectable_sure;
    int          seen_last;
    int          first_edge;
    logic        first_valid;
    logic [3:0]  first_array;
    logic        first_array_known;
    logic [10:0] first_operation;

    done = (bist_state == BIST_RUNNING || bist_state == BIST_DONE) &&
           now > bist_first + BIST_DONE_DELAY;

    // A read registered at edge X sets its fail bit at X + 3 and the capture
    // at X + 4, and a snapshot at X + 4 shows both.
    seen_last   = now - 4;
    fail        = '0;
    first_edge  = NEVER;
    first_array = 4'h0;
    for (int a = 0; a < ARRAYS; a++) begin
      if (fail_edge[a] <= seen_last) begin
        fail[a] = 1'b1;
        if (fail_edge[a] < first_edge) begin
          first_edge  = fail_edge[a];
          first_array = 4'(a);
        end
      end
    end

    // A fault whose array the model is not told opens the fail bits, and the
    // capture's array when it fails at or before the first known one.
    fail_known        = unknown_fail_edge > seen_last;
    first_array_known = unknown_fail_edge > seen_last || unknown_fail_edge > first_edge;
    if (unknown_fail_edge <= seen_last && unknown_fail_edge < first_edge) begin
      first_edge = unknown_fail_edge;
    end
    first_valid     = first_edge != NEVER;
    first_operation = first_valid ? 11'(first_edge - bist_first - 2) : 11'h0;

    corrected_sure     = counts[0] == counts[1];
    uncorrectable_sure = counts[2] == counts[3];
    snapshot_value = {first_operation, first_array, first_valid,
                      8'(counts[2]), 8'(counts[0]), fail, done};
    snapshot_known = {11'h7ff, {4{first_array_known}}, 1'b1,
                      {8{uncorrectable_sure}}, {8{corrected_sure}}, {16{fail_known}}, 1'b1};
    snapshot_corrected_min     = counts[0];
    snapshot_corrected_max     = counts[1];
    snapshot_uncorrectable_min = counts[2];
    snapshot_uncorrectable_max = counts[3];
  endfunction

  function automatic void clear_counts();
    corrected_min     = 0;
    corrected_max     = 0;
    uncorrectable_min = 0;
    uncorrectable_max = 0;
  endfunction

  function automatic void clear_fails();
    for (int a = 0; a < ARRAYS; a++) begin
      fail_edge[a] = NEVER;
    end
    unknown_fail_edge = NEVER;
  endfunction

  function automatic void clear_status();
    bist_state     = BIST_IDLE;
    bist_stop      = NEVER;
    clear_fails();
    recovery_valid = 1'b0;
    rows_active    = 1'b0;
    clear_counts();
  endfunction

  function automatic void start_bist(input int now);
    bist_state      = BIST_RUNNING;
    bist_first      = now;
    bist_stop       = NEVER;
    clear_fails();
    last_bist_start = now;
    bist_done_edge  = now + BIST_DONE_DELAY;
    for (int h = 0; h < THREADS; h++) begin
      for (int r = 0; r < ROWS; r++) begin
        row_known[h][r] = 1'b0;
      end
    end
    if (rows_active && rows_last_due > now + 5) begin
      rows_last_due = now + 5;
    end
  endfunction

  // A fall at e + 1285 or later finds done already set. The operations
  // registered up to the fall's own edge are still compared.
  function automatic void stop_bist(input int now);
    if (bist_state == BIST_RUNNING) begin
      bist_state = BIST_ABORTED;
      bist_stop  = now;
    end
  endfunction

  // reads, value read and row of a run's operation
  function automatic logic [7:0] march_operation(input int operation);
    int   step;
    int   row;
    logic reads;
    logic value;
    step  = operation % 640;
    reads = 1'b1;
    value = 1'b0;
    if (step < 64) begin
      row   = step;
      reads = 1'b0;
    end else if (step < 192) begin
      row   = (step - 64) / 2;
      reads = step % 2 == 0;
    end else if (step < 320) begin
      row   = (step - 192) / 2;
      reads = step % 2 == 0;
      value = 1'b1;
    end else if (step < 448) begin
      row   = 63 - (step - 320) / 2;
      reads = step % 2 == 0;
    end else if (step < 576) begin
      row   = 63 - (step - 448) / 2;
      reads = step % 2 == 0;
      value = 1'b1;
    end else begin
      row = step - 576;
    end
    return {reads, value, 6'(row)};
  endfunction

  // word a read expects, solid or checkerboard
  function automatic logic [27:0] march_word(input int operation, input logic value, input logic [5:0] row);
    logic [27:0] word;
    for (int b = 0; b < 28; b++) begin
      word[b] = value ^ ((operation >= 640) ? (1'(b) ^ row[0]) : 1'b0);
    end
    return word;
  endfunction

  // The arrays act on the operation registered at edge X at edge X + 2, and
  // the faults are sampled at that edge as the arrays sample them.
  function automatic void compare_bist(input int now);
    int          registered;
    int          operation;
    logic [7:0]  decoded;
    logic [5:0]  row;
    logic [27:0] expected;
    logic [27:0] word;
    registered = now - 2;
    operation  = registered - bist_first - 2;
    if (bist_state == BIST_IDLE || operation < 0 || operation >= BIST_OPERATIONS ||
        registered > bist_stop) begin
      return;
    end
    decoded = march_operation(operation);
    if (!decoded[7]) begin
      return;
    end
    row      = decoded[5:0];
    expected = march_word(operation, decoded[6], row);
    for (int a = 0; a < ARRAYS; a++) begin
      word = expected;
      if (fault_armed && fault_row == row && fault_array == a) begin
        word = (word & ~fault_mask) | fault_value;
      end
      if (array_armed[a] && array_row[a] == row) begin
        word = (word & ~array_mask[a]) | array_value[a];
      end
      if (flip_on) begin
        word = word ^ flip_word[row];
      end
      if (word != expected && fail_edge[a] == NEVER) begin
        fail_edge[a] = registered;
      end
    end
    if (unknown_fail_edge == NEVER &&
        ((fault_armed && fault_row == row && fault_array < 0 &&
          (expected & fault_mask) != (fault_value & fault_mask)) ||
         (probe_on && row < 16))) begin
      unknown_fail_edge = registered;
    end
  endfunction

  initial begin
    edge_number     = 0;
    core_ack        = 1'b0;
    core_running    = 1'b0;
    control         = 4'h0;
    req_sync1       = 1'b0;
    req_sync2       = 1'b0;
    last_reset_edge = 0;
    awaiting_fresh  = 1'b0;
    fresh_mark      = 0;
    core_untracked  = 0;
    last_bist_start = -1000;
    recovery_cycle  = -1000;
    recovery_thread = 1'b0;
    rows_last_due   = 0;
    bist_first      = 0;
    clear_status();
    snapshot_value = '0;
    snapshot_known = '0;
    for (int i = 0; i < HISTORY; i++) begin
      reset_low[i] = 1'b1;
      tag_valid[i] = '0;
      read_ok[i]   = '0;
      lookup_ok[i] = '0;
      pass_ok[i]   = 1'b0;
      cp_ok[i]     = '0;
    end
    for (int n = 0; n < ENTRIES; n++) begin
      for (int h = 0; h < 2; h++) begin
        file_data[n][h]  = '0;
        file_known[n][h] = 1'b0;
        ready[n][h]      = 1'b0;
      end
    end
    for (int h = 0; h < THREADS; h++) begin
      for (int r = 0; r < ROWS; r++) begin
        row_word[h][r]       = '0;
        row_known[h][r]      = 1'b0;
        row_pair_known[h][r] = 2'b00;
      end
    end
    checking            = 1'b0;
    pr_valid            = '0;
    pr_ready            = '0;
    op_valid            = '0;
    op_data             = '0;
    op_data_known       = '0;
    op_ckpt_valid       = 1'b0;
    op_ckpt_row         = '0;
    op_ckpt_error       = '0;
    op_ckpt_error_known = '0;
    pt_out_valid        = 1'b0;
    pt_out_data         = '0;
    bist_done_edge      = 0;
  end

  // ==========================================================================
  // core clock
  // ==========================================================================

  always @(posedge clk) begin : core_edge
    int           now;
    int           cycle;
    logic         reset_now;
    logic [3:0]   next_op_valid;
    logic [511:0] next_op_data;
    logic [511:0] next_op_known;
    logic [7:0]   next_pr_valid;
    logic [7:0]   next_pr_ready;
    logic         next_ckpt_valid;
    logic [5:0]   next_ckpt_row;
    logic [1:0]   next_ckpt_error;
    logic [1:0]   next_ckpt_error_known;
    logic         next_pt_valid;
    logic [255:0] next_pt_data;
    logic [129:0] decoded;
    logic         row_sure;
    int           past;
    int           row;
    logic [6:0]   index;
    logic [1:0]   half;
    logic         set_bits  [ENTRIES][2];
    logic         clear_bits[ENTRIES][2];
    logic         accepted;
    logic         load;
    logic [3:0]   old_control;
    int           counts [4];

    edge_number = edge_number + 1;
    now         = edge_number;
    cycle       = now - 1;
    reset_low[cycle & HISTORY_MASK] = !rst_n;
    reset_now = reset_at(now);

    // a snapshot at this edge holds the counts as they stood before it
    counts = '{corrected_min, corrected_max, uncorrectable_min, uncorrectable_max};

    // reset of the core
    if (reset_now) begin
      if (now >= 3) begin
        checking = 1'b1;
      end
      last_reset_edge = now;
      control         = 4'h0;
      clear_status();
      for (int n = 0; n < ENTRIES; n++) begin
        ready[n][0] = 1'b0;
        ready[n][1] = 1'b0;
      end
    end

    // BIST compares and end
    compare_bist(now);
    if (bist_state == BIST_RUNNING && now >= bist_done_edge) begin
      bist_state = BIST_DONE;
    end

    // ------------------------------------------------------------------------
    // outputs of this cycle
    // ------------------------------------------------------------------------

    // reads of cycle now - 4
    past          = (now - 4) & HISTORY_MASK;
    next_op_valid = '0;
    next_op_data  = '0;
    next_op_known = '1;
    if (!reset_at(now - 3) && !reset_at(now - 2) && !reset_at(now - 1) && !reset_now) begin
      for (int p = 0; p < READ_PORTS; p++) begin
        if (read_ok[past][p]) begin
          next_op_valid[p] = 1'b1;
          for (int h = 0; h < 2; h++) begin
            if (read_half[past][p][h]) begin
              next_op_data [128*p + 64*h +: 64] = file_data[read_index[past][p]][h];
              next_op_known[128*p + 64*h +: 64] = {64{file_known[read_index[past][p]][h]}};
            end
          end
        end
      end
    end

    // lookups of cycle now - 2
    past          = (now - 2) & HISTORY_MASK;
    next_pr_valid = '0;
    next_pr_ready = '0;
    if (!reset_at(now - 1) && !reset_now) begin
      next_pr_valid = lookup_ok[past];
      next_pr_ready = lookup_ok[past] & lookup_ready[past];
    end

    // pass-through of cycle now - 3
    past          = (now - 3) & HISTORY_MASK;
    next_pt_valid = 1'b0;
    next_pt_data  = '0;
    if (pass_ok[past] && !reset_at(now - 2) && !reset_at(now - 1) && !reset_now) begin
      next_pt_valid = 1'b1;
      next_pt_data  = pass_data[past];
    end

    // recovery row due now
    next_ckpt_valid       = 1'b0;
    next_ckpt_row         = '0;
    next_ckpt_error       = '0;
    next_ckpt_error_known = '1;
    if (rows_active && now >= recovery_cycle + RECOVERY_LATENCY && now <= rows_last_due) begin
      row      = now - recovery_cycle - RECOVERY_LATENCY;
      decoded  = decode_row(read_row(recovery_thread, row));
      row_sure = row_known[recovery_thread][row] && !(fault_armed && fault_row == 6'(row)) &&
                 !(probe_on && row < 16);
      for (int k = 0; k < SLICES; k++) begin
        if (array_armed[2*k + recovery_thread] && array_row[2*k + recovery_thread] == 6'(row)) begin
          row_sure = 1'b0;
        end
      end
      next_ckpt_valid       = 1'b1;
      next_ckpt_row         = 6'(row);
      next_ckpt_error       = decoded[129:128];
      next_ckpt_error_known = {2{row_sure}};
      next_op_data [511:384] = decoded[127:0];
      next_op_known[447:384] = {64{row_sure && row_pair_known[recovery_thread][row][0]}};
      next_op_known[511:448] = {64{row_sure && row_pair_known[recovery_thread][row][1]}};
      corrected_min     += (row_sure && decoded[128]) ? 1 : 0;
      corrected_max     += (!row_sure || decoded[128]) ? 1 : 0;
      uncorrectable_min += (row_sure && decoded[129]) ? 1 : 0;
      uncorrectable_max += (!row_sure || decoded[129]) ? 1 : 0;
    end
    if (rows_active && now >= rows_last_due) begin
      rows_active = 1'b0;
    end

    // ------------------------------------------------------------------------
    // results whose data arrive now (tags of cycle now - 3)
    // ------------------------------------------------------------------------

    past = (now - 3) & HISTORY_MASK;
    if (!reset_at(now - 2) && !reset_at(now - 1) && !reset_now) begin
      for (int q = 0; q < RESULT_PORTS; q++) begin
        if (tag_valid[past][q]) begin
          for (int h = 0; h < 2; h++) begin
            if (tag_half[past][q][h] && tag_index[past][q] < ENTRIES) begin
              file_data [tag_index[past][q]][h] = rs_data[128*q + 64*h +: 64];
              file_known[tag_index[past][q]][h] = 1'b1;
            end
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // requests of cycle now - 1
    // ------------------------------------------------------------------------

    past = cycle & HISTORY_MASK;

    // tags
    tag_valid[past] = rs_tag_valid;
    for (int q = 0; q < RESULT_PORTS; q++) begin
      tag_index[past][q] = rs_tag_index[7*q +: 7];
      tag_half [past][q] = rs_tag_half [2*q +: 2];
    end

    // lookups see the bits after the previous cycle and this cycle's tags
    for (int n = 0; n < ENTRIES; n++) begin
      for (int h = 0; h < 2; h++) begin
        set_bits[n][h]   = 1'b0;
        clear_bits[n][h] = 1'b0;
      end
    end
    for (int q = 0; q < RESULT_PORTS; q++) begin
      if (rs_tag_valid[q] && rs_tag_index[7*q +: 7] < ENTRIES) begin
        for (int h = 0; h < 2; h++) begin
          if (rs_tag_half[2*q + h]) begin
            set_bits[rs_tag_index[7*q +: 7]][h] = 1'b1;
          end
        end
      end
    end
    for (int a = 0; a < ALLOCATIONS; a++) begin
      if (al_valid[a] && al_index[7*a +: 7] < ENTRIES) begin
        for (int h = 0; h < 2; h++) begin
          if (al_half[2*a + h]) begin
            clear_bits[al_index[7*a +: 7]][h] = 1'b1;
          end
        end
      end
    end
    lookup_ok[past] = lk_valid;
    for (int i = 0; i < LOOKUPS; i++) begin
      index = lk_index[7*i +: 7];
      half  = lk_half[2*i +: 2];
      lookup_ready[past][i] = 1'b1;
      for (int h = 0; h < 2; h++) begin
        if (half[h] && !(index < ENTRIES && (ready[index][h] || set_bits[index][h]))) begin
          lookup_ready[past][i] = 1'b0;
        end
      end
    end
    for (int n = 0; n < ENTRIES; n++) begin
      for (int h = 0; h < 2; h++) begin
        if (reset_now || reset_at(now + 1)) begin
          ready[n][h] = 1'b0;
        end else begin
          ready[n][h] = (ready[n][h] || set_bits[n][h]) && !clear_bits[n][h];
        end
      end
    end

    // recovery request
    if (cp_recover && !reset_now) begin
      accepted = !control[0] &&
                 !(recovery_valid && cycle > recovery_cycle && cycle <= recovery_cycle + RECOVERY_WINDOW);
      if (accepted) begin
        clear_counts();
        recovery_valid  = 1'b1;
        recovery_cycle  = cycle;
        recovery_thread = cp_recover_thread;
        rows_active     = 1'b1;
        rows_last_due   = cycle + RECOVERY_LATENCY + ROWS - 1;
      end
    end

    // reads
    for (int p = 0; p < READ_PORTS; p++) begin
      read_ok   [past][p] = rd_valid[p];
      read_index[past][p] = rd_index[7*p +: 7];
      read_half [past][p] = rd_half [2*p +: 2];
      if (rd_index[7*p +: 7] >= ENTRIES) begin
        read_ok[past][p] = 1'b0;
      end
    end
    if (recovery_valid && cycle >= recovery_cycle && cycle <= recovery_cycle + READ_WINDOW) begin
      read_ok[past][3] = 1'b0;
    end

    // completions read the file with every tag up to cycle now - 3
    for (int h = 0; h < THREADS; h++) begin
      index = cp_index[7*h +: 7];
      cp_ok[past][h] = cp_valid[h] && !control[0] && index < ENTRIES &&
                       !(recovery_valid && recovery_thread == 1'(h) &&
                         cycle >= recovery_cycle && cycle <= recovery_cycle + RECOVERY_WINDOW);
      cp_row_of[past][h] = cp_row[6*h +: 6];
      cp_inject[past][h] = control[3:2];
      if (index < ENTRIES) begin
        cp_pair[past][h]       = {file_data[index][1], file_data[index][0]};
        cp_pair_known[past][h] = {file_known[index][1], file_known[index][0]};
      end
    end

    // pass-through
    pass_ok  [past] = pt_in_valid;
    pass_data[past] = pt_in_data;

    // ------------------------------------------------------------------------
    // completions of cycle now - 3 reach the array
    // ------------------------------------------------------------------------

    past = (now - 3) & HISTORY_MASK;
    if (!reset_at(now - 2) && !reset_at(now - 1) && !reset_now) begin
      for (int h = 0; h < THREADS; h++) begin
        if (cp_ok[past][h]) begin
          row = cp_row_of[past][h];
          row_word[h][row]       = encode_row(cp_pair[past][h], cp_inject[past][h]);
          row_pair_known[h][row] = cp_pair_known[past][h];
          row_known[h][row]      = last_bist_start <= now - 3;
        end
      end
    end

    // ------------------------------------------------------------------------
    // control handshake, core side
    // ------------------------------------------------------------------------

    // The acknowledge follows the request in every cycle. A request seen in
    // reset or while the reset report is low is absorbed without a load.
    load     = !reset_now && core_running && (req_sync2 != core_ack);
    core_ack = req_sync2;
    if (reset_now) begin
      awaiting_fresh = 1'b1;
      fresh_mark     = fresh_count;
    end
    req_sync2 = req_sync1;
    req_sync1 = ring_req;

    // The first load after a core reset must be the ring's fresh request. An
    // earlier one would take a request that the ring started before it saw
    // the reset and that reached the core after its report rose, which the
    // interface rules out, so the model stops vouching for the run.
    if (load && awaiting_fresh) begin
      if (fresh_count == fresh_mark) begin
        core_untracked = core_untracked + 1;
        $display("MODEL untracked at %0t: load after a core reset ahead of the fresh request", $realtime);
      end else begin
        awaiting_fresh = 1'b0;
      end
    end
    if (load) begin
      old_control = control;
      control     = ring_control;
      if (!old_control[0] && control[0]) begin
        start_bist(now);
      end else if (old_control[0] && !control[0]) begin
        stop_bist(now);
      end
      take_snapshot(now, counts);
    end

    // reset report to the ring
    core_running = !reset_now && now >= last_reset_edge + REPORT_HOLD;

    // ------------------------------------------------------------------------
    // drive the expected outputs
    // ------------------------------------------------------------------------

    pr_valid            = next_pr_valid;
    pr_ready            = next_pr_ready;
    op_valid            = next_op_valid;
    op_data             = next_op_data;
    op_data_known       = next_op_known;
    op_ckpt_valid       = next_ckpt_valid;
    op_ckpt_row         = next_ckpt_row;
    op_ckpt_error       = next_ckpt_error;
    op_ckpt_error_known = next_ckpt_error_known;
    pt_out_valid        = next_pt_valid;
    pt_out_data         = next_pt_data;
  end

  assign core_controls = control;
  assign ring_request  = ring_req;
  assign untracked     = ring_untracked + core_untracked;
  assign recovery_busy = recovery_valid || rows_active;

  // ==========================================================================
  // ring clock
  // ==========================================================================

  int                   ring_edge_number;
  logic                 ring_reset_low [HISTORY];
  logic [RING_BITS-1:0] shift_value;
  logic [RING_BITS-1:0] shift_known;
  logic                 ack_sync1;
  logic                 ack_seen;
  logic                 running_sync1;
  logic                 running_seen;
  logic                 waiting;
  logic                 queued;
  logic                 queued_update;
  logic [3:0]           queued_control;
  logic                 core_reset_seen;

  function automatic logic ring_reset_at(input int edge_index);
    if (edge_index < 3) begin
      return 1'b1;
    end
    return ring_reset_low[(edge_index - 3) & HISTORY_MASK];
  endfunction

  function automatic void note_ring(input string what);
    ring_untracked = ring_untracked + 1;
    $display("MODEL untracked at %0t: %s", $realtime, what);
  endfunction

  initial begin
    ring_edge_number = 0;
    shift_value      = '0;
    shift_known      = '0;
    ring_req         = 1'b0;
    ring_control     = 4'h0;
    ring_untracked   = 0;
    fresh_count      = 0;
    core_reset_seen  = 1'b0;
    ack_sync1        = 1'b0;
    ack_seen         = 1'b0;
    running_sync1    = 1'b0;
    running_seen     = 1'b0;
    waiting          = 1'b0;
    queued           = 1'b0;
    queued_update    = 1'b0;
    queued_control   = 4'h0;
    ring_checking    = 1'b0;
    ring_out         = 1'b0;
    ring_out_known   = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      ring_reset_low[i] = 1'b1;
    end
  end

  // One handshake is open at a time. An update that meets an open handshake,
  // the defaults of a ring reset and the controls while the ring sees the
  // core in reset are queued, and the queue starts the next handshake at the
  // edge where the open one's status is captured, or once the core is seen
  // out of reset. Only a handshake that carries an update captures status.
  // The request keeps its phase through a core reset and returns to 0 at a
  // ring reset, so a request at 1 gives the core one more load of the
  // unchanged control register.
  always @(posedge ring_clk) begin : ring_edge
    int         now;
    logic       reset_now;
    logic       pending;
    logic       blocked;
    logic       wanted;
    logic       start;
    logic       capture;
    logic [3:0] latest;
    logic [3:0] next_control;

    ring_edge_number = ring_edge_number + 1;
    now              = ring_edge_number;
    ring_reset_low[(now - 1) & HISTORY_MASK] = !ring_rst_n;
    reset_now = ring_reset_at(now);

    pending      = ring_req != ack_seen;
    blocked      = pending || !running_seen;
    capture      = waiting && !pending && running_seen;
    latest       = queued ? queued_control : ring_control;
    wanted       = ring_update || queued || !running_seen;
    start        = wanted && !blocked;
    next_control = ring_update ? shift_value[3:0] : latest;

    if (reset_now) begin
      ring_checking  = 1'b1;
      shift_value    = '0;
      shift_known    = '1;
      ring_req       = 1'b0;
      queued         = 1'b1;
      queued_control = 4'h0;
      queued_update  = 1'b0;
      waiting        = 1'b0;
    end else begin
      if (ring_update && shift_known[3:0] != 4'hf) begin
        note_ring("ring update with unknown control bits");
      end

      // shift, status capture and the done clear of a raising update
      if (ring_shift && !ring_update) begin
        shift_value = {ring_in, shift_value[RING_BITS-1:1]};
        shift_known = {1'b1, shift_known[RING_BITS-1:1]};
      end
      if (capture) begin
        shift_value[RING_BITS-1:4] = snapshot_value;
        shift_known[RING_BITS-1:4] = snapshot_known;
        capture_corrected_min      = snapshot_corrected_min;
        capture_corrected_max      = snapshot_corrected_max;
        capture_uncorrectable_min  = snapshot_uncorrectable_min;
        capture_uncorrectable_max  = snapshot_uncorrectable_max;
      end
      if (ring_update && shift_value[0] && !latest[0]) begin
        shift_value[4] = 1'b0;
        shift_known[4] = 1'b1;
      end

      // handshake
      if (start) begin
        ring_control    = next_control;
        ring_req        = !ring_req;
        queued          = 1'b0;
        waiting         = ring_update || queued_update;
        queued_update   = 1'b0;
        fresh_count     = fresh_count + (core_reset_seen ? 1 : 0);
        core_reset_seen = 1'b0;
      end else begin
        queued        = queued || wanted;
        queued_update = running_seen && (queued_update || ring_update);
        waiting       = waiting && pending && running_seen;
      end
      if (wanted && blocked) begin
        queued_control = next_control;
      end
    end

    if (!running_seen) begin
      core_reset_seen = 1'b1;
    end
    ack_seen      = ack_sync1;
    ack_sync1     = core_ack;
    running_seen  = running_sync1;
    running_sync1 = core_running;

    ring_out       = shift_value[0];
    ring_out_known = ring_checking && shift_known[0];
    if (now < 3) begin
      ring_checking  = 1'b0;
      ring_out_known = 1'b0;
    end
  end

endmodule
