// ============================================================================
// moundel_pkg.sv    sizes shared by the top level and the slices
// ============================================================================

package moundel_pkg;

  // file size
  localparam int ENTRIES     = 80;
  localparam int INDEX_BITS  = 7;
  localparam int GROUP_SIZE  = 8;
  localparam int GROUPS      = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

  // ports
  localparam int READ_PORTS   = 4;
  localparam int RESULT_PORTS = 3;
  localparam int LOOKUPS      = 8;
  localparam int ALLOCATIONS  = 4;
  localparam int THREADS      = 2;
  localparam int SLICES       = 8;

  // checkpoint arrays
  localparam int ROWS       = 64;
  localparam int ROW_BITS   = 6;
  localparam int WORD_BITS  = 28;
  localparam int CODE_BITS  = 13;

  // recovery: row i of a recovery requested in cycle r leaves in cycle r + RECOVERY_LATENCY + i
  localparam int RECOVERY_LATENCY = 7;

  // bypass select codes per half
  localparam logic [2:0] SELECT_FILE  = 3'd0;
  localparam logic [2:0] SELECT_OLDER = 3'd1;  // 1..3: results of the older tag cycle, port 0..2
  localparam logic [2:0] SELECT_NEWER = 3'd4;  // 4..6: results of the newer tag cycle, port 0..2
  localparam logic [2:0] SELECT_ZERO  = 3'd7;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS   = 4;
  localparam int SCAN_CHAINS  = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // control ring
  localparam int RING_BITS = 53;

endpackage
