// ============================================================================
// rf_ring.sv    control ring shift register and handshake
// ============================================================================

module rf_ring
  import moundel_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_reset_n,

  // ring ports
  input  logic                 ring_shift,
  input  logic                 ring_update,
  input  logic                 ring_in,
  output logic                 ring_out,

  // handshake with the core
  input  logic                 core_active,
  input  logic                 acknowledge,
  input  logic [RING_BITS-5:0] snapshot,
  output logic                 request,
  output logic [3:0]           control
);

  logic [RING_BITS-1:0] shift_register;
  logic [RING_BITS-1:0] shift_next;
  logic                 acknowledge_seen;
  logic                 core_running;
  logic                 waiting;
  logic                 queued;
  logic                 queued_update;
  logic [3:0]           queued_control;

  // --------------------------------------------------------------------------
  // Core state
  // --------------------------------------------------------------------------

  rf_synchronizer u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  rf_synchronizer u_core_reset_sync (
    .clk      (ring_clk),
    .data_in  (core_active),
    .data_out (core_running)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic       pending;
  logic       blocked;
  logic       start_wanted;
  logic       start;
  logic       capture;
  logic       raise;
  logic [3:0] latest_control;
  logic [3:0] new_control;

  // An update during a handshake, the default controls after a ring reset and
  // the controls while the core is in reset wait in the queue. The queue starts
  // a handshake once none is open and the core has left reset. Only a
  // handshake that carries a user's update captures status, since the ring's
  // own ones can start in the middle of a shift.
  assign pending        = request != acknowledge_seen;
  assign blocked        = pending | !core_running;
  assign latest_control = queued ? queued_control : control;
  assign new_control    = ring_update ? shift_register[3:0] : latest_control;
  assign start_wanted   = ring_update | queued | !core_running;
  assign start          = start_wanted & !blocked;
  assign capture        = waiting & !pending & core_running;
  assign raise          = ring_update & shift_register[0] & !latest_control[0];

  // A ring reset queues the default controls and leaves the control register
  // as it is, since a handshake may still be open and the core may be loading
  // it. The defaults follow in a handshake of their own.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      queued         <= 1'b1;
      queued_control <= '0;
      queued_update  <= 1'b0;
      waiting        <= 1'b0;
    end else begin
      if (start) begin
        control <= new_control;
      end
      if (start) begin
        queued <= 1'b0;
      end else if (start_wanted) begin
        queued <= 1'b1;
      end
      if (start_wanted && blocked) begin
        queued_control <= new_control;
      end
      if (start || !core_running) begin
        queued_update <= 1'b0;
      end else if (ring_update) begin
        queued_update <= 1'b1;
      end
      if (start) begin
        waiting <= ring_update | queued_update;
      end else if (!pending || !core_running) begin
        waiting <= 1'b0;
      end
    end
  end

  // The request keeps its phase through a core reset, where the acknowledge
  // follows it, so the core sees no request until the fresh handshake.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= !request;
    end
  end

  // --------------------------------------------------------------------------
  // Shift register
  // --------------------------------------------------------------------------

  always_comb begin
    shift_next = shift_register;
    if (ring_shift && !ring_update) begin
      shift_next = {ring_in, shift_register[RING_BITS-1:1]};
    end
    if (capture) begin
      shift_next[RING_BITS-1:4] = snapshot;
    end
    if (raise) begin
      shift_next[4] = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      shift_register <= '0;
    end else begin
      shift_register <= shift_next;
    end
  end

  assign ring_out = shift_register[0];

endmodule
