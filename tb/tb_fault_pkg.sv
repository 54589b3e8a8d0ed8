// ============================================================================
// tb_fault_pkg.sv    array faults planted by the testbench
// ============================================================================

package tb_fault_pkg;

  // Each array takes a number when simulation starts. The testbench finds
  // which slice and thread the faulty one serves from the recovered data.
  int          arrays      = 0;
  logic        armed       = 1'b0;
  int          faulty      = 0;
  logic [5:0]  row         = 6'd0;
  logic [27:0] stuck_mask  = 28'h0000003;
  logic [27:0] stuck_value = 28'h0000003;

  // bits flipped on every read of a row, in every array
  logic        flip_on     = 1'b0;
  logic [27:0] flip [64]   = '{default: 28'h0};

  // Ring array number (2k + h) of each numbered array, -1 until the
  // testbench has found it. Reads of row n flip bits 1:0 of array n's word
  // while the probe is on, so that a recovery shows where each array sits.
  int          ring_array [16] = '{default: -1};
  logic        probe_on        = 1'b0;

  // stuck bits in one row of any number of arrays, by ring array number
  logic        array_armed [16] = '{default: 1'b0};
  logic [5:0]  array_row   [16] = '{default: 6'd0};
  logic [27:0] array_mask  [16] = '{default: 28'h0};
  logic [27:0] array_value [16] = '{default: 28'h0};

  function automatic int enrol();
    arrays = arrays + 1;
    return arrays - 1;
  endfunction

endpackage
