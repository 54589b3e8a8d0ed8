// ============================================================================
// moundel_rf.sv    register-pair and quad operand file, top level
// ============================================================================

module moundel_rf
  import moundel_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,

  // read requests (west)
  input  logic [3:0]   rd_valid,
  input  logic [27:0]  rd_index,
  input  logic [7:0]   rd_half,

  // source lookups (west)
  input  logic [7:0]   lk_valid,
  input  logic [55:0]  lk_index,
  input  logic [15:0]  lk_half,

  // allocations (west)
  input  logic [3:0]   al_valid,
  input  logic [27:0]  al_index,
  input  logic [7:0]   al_half,

  // completions and recovery (west)
  input  logic [1:0]   cp_valid,
  input  logic [13:0]  cp_index,
  input  logic [11:0]  cp_row,
  input  logic         cp_recover,
  input  logic         cp_recover_thread,

  // pair-ready (west)
  output logic [7:0]   pr_valid,
  output logic [7:0]   pr_ready,

  // results (east)
  input  logic [2:0]   rs_tag_valid,
  input  logic [20:0]  rs_tag_index,
  input  logic [5:0]   rs_tag_half,
  input  logic [383:0] rs_data,

  // operands (east)
  output logic [3:0]   op_valid,
  output logic [511:0] op_data,
  output logic         op_ckpt_valid,
  output logic [5:0]   op_ckpt_row,
  output logic [1:0]   op_ckpt_error,

  // load-return bus (north in, south out)
  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,

  // control ring (west)
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,

  // scan (west)
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic ring_reset_n;

  rf_synchronizer u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  rf_synchronizer u_ring_reset_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_n)
  );

  // --------------------------------------------------------------------------
  // Control ring
  // --------------------------------------------------------------------------

  logic                      request;
  logic [3:0]                ring_control;
  logic                      acknowledge;
  logic [RING_BITS-5:0]      snapshot;
  logic                      bist_run;
  logic                      cg_override;
  logic [1:0]                ecc_inject;
  logic                      bist_done;
  logic [SLICES*THREADS-1:0] bist_fail;
  logic [7:0]                corrected_count;
  logic [7:0]                uncorrectable_count;
  logic                      bist_first_valid;
  logic [3:0]                bist_first_array;
  logic [10:0]               bist_first_operation;
  logic                      core_active;

  rf_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_reset_n (ring_reset_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .core_active  (core_active),
    .acknowledge  (acknowledge),
    .snapshot     (snapshot),
    .request      (request),
    .control      (ring_control)
  );

  rf_ring_control u_ring_control (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .request              (request),
    .ring_control         (ring_control),
    .acknowledge          (acknowledge),
    .snapshot             (snapshot),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .bist_first_valid     (bist_first_valid),
    .bist_first_array     (bist_first_array),
    .bist_first_operation (bist_first_operation),
    .running              (core_active),
    .bist_run             (bist_run),
    .cg_override          (cg_override),
    .ecc_inject           (ecc_inject)
  );

  // --------------------------------------------------------------------------
  // Result tags, middle channel east end
  // --------------------------------------------------------------------------

  logic [RESULT_PORTS-1:0]            t1_valid;
  logic [RESULT_PORTS*INDEX_BITS-1:0] t1_index;
  logic [RESULT_PORTS*2-1:0]          t1_half;
  logic [RESULT_PORTS-1:0]            t2_valid;
  logic [RESULT_PORTS*INDEX_BITS-1:0] t2_index;
  logic [RESULT_PORTS*2-1:0]          t2_half;

  rf_tag_pipeline u_tags (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .tag_valid (rs_tag_valid),
    .tag_index (rs_tag_index),
    .tag_half  (rs_tag_half),
    .t1_valid  (t1_valid),
    .t1_index  (t1_index),
    .t1_half   (t1_half),
    .t2_valid  (t2_valid),
    .t2_index  (t2_index),
    .t2_half   (t2_half)
  );

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  logic                             port3_blocked;
  logic [READ_PORTS-1:0]            read_valid;
  logic [READ_PORTS*INDEX_BITS-1:0] read_index;
  logic [READ_PORTS*6-1:0]          read_select;

  rf_read_select u_read (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_half       (rd_half),
    .port3_blocked (port3_blocked),
    .t1_valid      (t1_valid),
    .t1_index      (t1_index),
    .t1_half       (t1_half),
    .t2_valid      (t2_valid),
    .t2_index      (t2_index),
    .t2_half       (t2_half),
    .slice_valid   (read_valid),
    .slice_index   (read_index),
    .slice_select  (read_select),
    .op_valid      (op_valid)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  rf_scoreboard u_scoreboard (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .t1_valid (t1_valid),
    .t1_index (t1_index),
    .t1_half  (t1_half),
    .al_valid (al_valid),
    .al_index (al_index),
    .al_half  (al_half),
    .lk_valid (lk_valid),
    .lk_index (lk_index),
    .lk_half  (lk_half),
    .pr_valid (pr_valid),
    .pr_ready (pr_ready)
  );

  // --------------------------------------------------------------------------
  // Checkpoint
  // --------------------------------------------------------------------------

  logic [THREADS-1:0]            completion_valid;
  logic [THREADS*INDEX_BITS-1:0] completion_index;
  logic [THREADS*ROW_BITS-1:0]   completion_row;
  logic [1:0]                    completion_inject;
  logic                          ck_read;
  logic                          ck_thread;
  logic [ROW_BITS-1:0]           ck_row;
  logic [SLICES*2-1:0]           ck_error;

  rf_checkpoint_sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .bist_run            (bist_run),
    .ecc_inject          (ecc_inject),
    .cp_valid            (cp_valid),
    .cp_index            (cp_index),
    .cp_row              (cp_row),
    .cp_recover          (cp_recover),
    .cp_recover_thread   (cp_recover_thread),
    .completion_valid    (completion_valid),
    .completion_index    (completion_index),
    .completion_row      (completion_row),
    .completion_inject   (completion_inject),
    .ck_read             (ck_read),
    .ck_thread           (ck_thread),
    .ck_row              (ck_row),
    .ck_error            (ck_error),
    .port3_blocked       (port3_blocked),
    .op_ckpt_valid       (op_ckpt_valid),
    .op_ckpt_row         (op_ckpt_row),
    .op_ckpt_error       (op_ckpt_error),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

  // --------------------------------------------------------------------------
  // Array test
  // --------------------------------------------------------------------------

  logic                bist_active;
  logic                bist_enable;
  logic                bist_write;
  logic [ROW_BITS-1:0] bist_addr;
  logic [1:0]          bist_pattern;
  logic                bist_clear;

  rf_bist_controller u_bist (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .bist_run     (bist_run),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_done    (bist_done)
  );

  rf_bist_capture u_bist_capture (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .bist_active          (bist_active),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail),
    .bist_first_valid     (bist_first_valid),
    .bist_first_array     (bist_first_array),
    .bist_first_operation (bist_first_operation)
  );

  // --------------------------------------------------------------------------
  // Load-return bus
  // --------------------------------------------------------------------------

  rf_passthrough #(
    .WIDTH (256)
  ) u_passthrough (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .cg_override (cg_override),
    .in_valid    (pt_in_valid),
    .in_data     (pt_in_data),
    .out_valid   (pt_out_valid),
    .out_data    (pt_out_data)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [RESULT_PORTS*16-1:0] write_data;
    logic [READ_PORTS*16-1:0]   operand_data;

    // byte k of each half
    for (genvar q = 0; q < RESULT_PORTS; q++) begin : g_result
      assign write_data[q*16 +: 8]   = rs_data[q*128+8*k +: 8];
      assign write_data[q*16+8 +: 8] = rs_data[q*128+64+8*k +: 8];
    end

    for (genvar p = 0; p < READ_PORTS; p++) begin : g_operand
      assign op_data[p*128+8*k +: 8]    = operand_data[p*16 +: 8];
      assign op_data[p*128+64+8*k +: 8] = operand_data[p*16+8 +: 8];
    end

    rf_slice u_slice (
      .clk          (clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .scan_in      (scan_in[k*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out     (scan_out[k*SLICE_CHAINS +: SLICE_CHAINS]),
      .cg_override  (cg_override),
      .rd_valid     (read_valid),
      .rd_index     (read_index),
      .rd_select    (read_select),
      .wr_valid     (t2_valid),
      .wr_index     (t2_index),
      .wr_half      (t2_half),
      .wr_data      (write_data),
      .op_data      (operand_data),
      .cp_valid     (completion_valid),
      .cp_index     (completion_index),
      .cp_row       (completion_row),
      .cp_inject    (completion_inject),
      .ck_read      (ck_read),
      .ck_thread    (ck_thread),
      .ck_row       (ck_row),
      .ck_error     (ck_error[k*2 +: 2]),
      .bist_active  (bist_active),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[k*THREADS +: THREADS])
    );
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched after floorplanning.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
