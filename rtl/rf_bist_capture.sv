// ============================================================================
// rf_bist_capture.sv    first failing compare of a BIST run
// ============================================================================

module rf_bist_capture
  import moundel_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  // controller and slices
  input  logic                      bist_active,
  input  logic                      bist_clear,
  input  logic [SLICES*THREADS-1:0] bist_fail,

  // capture as it is registered at this edge
  output logic                      bist_first_valid,
  output logic [3:0]                bist_first_array,
  output logic [10:0]               bist_first_operation
);

  logic [SLICES*THREADS-1:0] fail_previous;
  logic [SLICES*THREADS-1:0] fail_rise;
  logic [SLICES*THREADS-1:0] fail_lowest;
  logic [3:0]                rise_array;
  logic [2:0]                operation_delay;
  logic [10:0]               operation_count;
  logic                      held_valid;
  logic [3:0]                held_array;
  logic [10:0]               held_operation;

  // --------------------------------------------------------------------------
  // Fail bits that rose at the last edge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_previous <= '0;
    end else begin
      fail_previous <= bist_fail;
    end
  end

  assign fail_rise = bist_fail & ~fail_previous;

  // lowest array among them, as the number of its one-hot bit
  assign fail_lowest = fail_rise & (~fail_rise + 1'b1);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rise_array[b] = 1'b0;
      for (int a = 0; a < SLICES * THREADS; a++) begin
        if (a[b]) begin
          rise_array[b] = rise_array[b] | fail_lowest[a];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation count
  // --------------------------------------------------------------------------

  // A slice sets a fail bit three edges after the controller registers the
  // operation, so the count follows bist_active three edges late. At a rise
  // it then holds the index of the operation whose compare set the bit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operation_delay <= '0;
    end else begin
      operation_delay <= {operation_delay[1:0], bist_active};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operation_count <= '0;
    end else if (bist_clear) begin
      operation_count <= '0;
    end else if (operation_delay[2]) begin
      operation_count <= operation_count + 11'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  always_comb begin
    bist_first_valid     = held_valid;
    bist_first_array     = held_array;
    bist_first_operation = held_operation;
    if (!held_valid && fail_rise != '0) begin
      bist_first_valid     = 1'b1;
      bist_first_array     = rise_array;
      bist_first_operation = operation_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid     <= 1'b0;
      held_array     <= '0;
      held_operation <= '0;
    end else if (bist_clear) begin
      held_valid     <= 1'b0;
      held_array     <= '0;
      held_operation <= '0;
    end else begin
      held_valid     <= bist_first_valid;
      held_array     <= bist_first_array;
      held_operation <= bist_first_operation;
    end
  end

endmodule
