// ============================================================================
// rf_ring_control.sv    core copy of the ring controls and status
// ============================================================================

module rf_ring_control
  import moundel_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  // handshake with the ring
  input  logic                      request,
  input  logic [3:0]                ring_control,
  output logic                      acknowledge,
  output logic [RING_BITS-5:0]      snapshot,
  output logic                      running,

  // status
  input  logic                      bist_done,
  input  logic [SLICES*THREADS-1:0] bist_fail,
  input  logic [7:0]                corrected_count,
  input  logic [7:0]                uncorrectable_count,
  input  logic                      bist_first_valid,
  input  logic [3:0]                bist_first_array,
  input  logic [10:0]               bist_first_operation,

  // core controls
  output logic                      bist_run,
  output logic                      cg_override,
  output logic [1:0]                ecc_inject
);

  logic       request_seen;
  logic       load;
  logic       raise;
  logic [4:0] hold_count;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  rf_synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // In reset the acknowledge follows the request without a load, so a request
  // is absorbed and no handshake is left open.
  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  // Until the ring has seen the core's reset, a request it started before is
  // acknowledged without a load. The ring queues its latest controls while it
  // sees the core in reset, so they arrive once, with the fresh request.
  assign load = reset_n & running & (request_seen != acknowledge);

  // --------------------------------------------------------------------------
  // Reset state for the ring
  // --------------------------------------------------------------------------

  // The ring samples this on its own clock, eight times slower, so a reset of
  // a few core cycles would slip between its edges. The state is held low for
  // 31 cycles after reset, four ring periods, so the ring always sees it and
  // starts a fresh handshake.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= 5'd31;
      running    <= 1'b0;
    end else begin
      if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
      running <= hold_count == 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_run    <= 1'b0;
      cg_override <= 1'b0;
      ecc_inject  <= '0;
    end else if (load) begin
      bist_run    <= ring_control[0];
      cg_override <= ring_control[1];
      ecc_inject  <= ring_control[3:2];
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  // The snapshot changes only with the acknowledge, and the ring reads it only
  // after the acknowledge has crossed. A load that raises bist_run reports done,
  // fail and the first-fail capture as zero, since they are cleared later.
  assign raise = ring_control[0] & !bist_run;

  always_ff @(posedge clk) begin
    if (load) begin
      snapshot[0]     <= bist_done & !raise;
      snapshot[16:1]  <= bist_fail & {(SLICES * THREADS){!raise}};
      snapshot[24:17] <= corrected_count;
      snapshot[32:25] <= uncorrectable_count;
      snapshot[33]    <= bist_first_valid & !raise;
      snapshot[37:34] <= bist_first_array & {4{!raise}};
      snapshot[48:38] <= bist_first_operation & {11{!raise}};
    end
  end

endmodule
