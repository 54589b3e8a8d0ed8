// ============================================================================
// xprop_tb.sv    unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb #(
  parameter int RING_BITS = 37
);

  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM   = 32;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [3:0]   rd_valid = '0;
  logic [27:0]  rd_index = '0;
  logic [7:0]   rd_half = '0;
  logic [7:0]   lk_valid = '0;
  logic [55:0]  lk_index = '0;
  logic [15:0]  lk_half = '0;
  logic [3:0]   al_valid = '0;
  logic [27:0]  al_index = '0;
  logic [7:0]   al_half = '0;
  logic [1:0]   cp_valid = '0;
  logic [13:0]  cp_index = '0;
  logic [11:0]  cp_row = '0;
  logic         cp_recover = 1'b0;
  logic         cp_recover_thread = 1'b0;
  logic [2:0]   rs_tag_valid = '0;
  logic [20:0]  rs_tag_index = '0;
  logic [5:0]   rs_tag_half = '0;
  logic [383:0] rs_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_in = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;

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

  moundel_rf dut (.*);

  always #0.625 clk = ~clk;

  initial begin
    #0.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // unknown outputs, counted from the cycle at which both resets have acted
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 8;

  int cycle = 0;
  int checked = 0;
  int unknown [OUTPUTS];
  int first [OUTPUTS];
  int active [OUTPUTS];

  function automatic logic [OUTPUTS-1:0] nonzero();
    return {ring_out === 1'b1, pt_out_valid === 1'b1, |pr_ready === 1'b1, |pr_valid === 1'b1,
            |op_ckpt_error === 1'b1, |op_ckpt_row === 1'b1, op_ckpt_valid === 1'b1,
            |op_valid === 1'b1};
  endfunction

  function automatic logic [OUTPUTS-1:0] flags();
    return {$isunknown(ring_out), $isunknown(pt_out_valid), $isunknown(pr_ready),
            $isunknown(pr_valid), $isunknown(op_ckpt_error), $isunknown(op_ckpt_row),
            $isunknown(op_ckpt_valid), $isunknown(op_valid)};
  endfunction

  function automatic string name(int index);
    case (index)
      0:       return "op_valid";
      1:       return "op_ckpt_valid";
      2:       return "op_ckpt_row";
      3:       return "op_ckpt_error";
      4:       return "pr_valid";
      5:       return "pr_ready";
      6:       return "pt_out_valid";
      default: return "ring_out";
    endcase
  endfunction

  always @(negedge clk) begin
    logic [OUTPUTS-1:0] seen;
    logic [OUTPUTS-1:0] high;
    cycle++;
    if (cycle >= CHECK_FROM) begin
      checked++;
      seen = flags();
      high = nonzero();
      for (int index = 0; index < OUTPUTS; index++) begin
        active[index] += high[index];
        if (seen[index]) begin
          if (unknown[index] == 0) begin
            first[index] = cycle;
          end
          unknown[index]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // traffic
  // --------------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // random lookups, allocations and pass-through in every traffic cycle
  task automatic background();
    lk_valid    = $urandom;
    lk_index    = {$urandom, $urandom} & {8{7'h3f}};
    lk_half     = $urandom;
    al_valid    = $urandom & $urandom;
    al_index    = {$urandom, $urandom} & {4{7'h3f}};
    al_half     = $urandom;
    pt_in_valid = $urandom;
    for (int word = 0; word < 8; word++) begin
      pt_in_data[word*32 +: 32] = $urandom;
    end
  endtask

  task automatic results(int first_entry);
    for (int port = 0; port < 3; port++) begin
      rs_tag_valid[port]         = first_entry + port < 80;
      rs_tag_index[port*7 +: 7]  = 7'((first_entry + port) % 80);
      rs_tag_half[port*2 +: 2]   = 2'b11;
    end
    for (int word = 0; word < 12; word++) begin
      rs_data[word*32 +: 32] = $urandom;
    end
  endtask

  task automatic reads();
    rd_valid = $urandom;
    for (int port = 0; port < 4; port++) begin
      rd_index[port*7 +: 7] = 7'($urandom % 80);
    end
    rd_half = $urandom;
  endtask

  task automatic ring_bit(logic shift, logic update, logic data);
    @(negedge ring_clk);
    ring_shift  = shift;
    ring_update = update;
    ring_in     = data;
  endtask

  // cg_override through the ring: RING_BITS shifts leave bit i of the
  // register with the i-th bit shifted in, then one update. The shifts start
  // after the status captures that follow both resets, which would overwrite
  // bits RING_BITS-1:4. The capture of the update ends at U + 3, and two more
  // shifts bring the override bit to ring_out.
  logic ring_done = 1'b0;

  initial begin
    @(posedge rst_n);
    repeat (16) @(negedge ring_clk);
    for (int position = 0; position < RING_BITS; position++) begin
      ring_bit(1'b1, 1'b0, position == 1);
    end
    ring_bit(1'b0, 1'b1, 1'b0);
    repeat (4) ring_bit(1'b0, 1'b0, 1'b0);
    repeat (2) ring_bit(1'b1, 1'b0, 1'b0);
    ring_bit(1'b0, 1'b0, 1'b0);
    repeat (2) @(negedge ring_clk);
    ring_done = 1'b1;
  end

  initial begin
    idle(RESET_CYCLES);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    idle(4);

    // every entry written, with reads and lookups beside
    for (int entry = 0; entry < 81; entry += 3) begin
      @(negedge clk);
      results(entry);
      reads();
      background();
    end
    @(negedge clk);
    rs_tag_valid = '0;
    idle(4);

    // every row of both threads completed
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      cp_valid = 2'b11;
      cp_index = {7'($urandom % 80), 7'($urandom % 80)};
      cp_row   = {6'(row), 6'(row)};
      reads();
      background();
    end
    @(negedge clk);
    cp_valid = '0;

    // a recovery of each thread under random traffic
    for (int thread = 0; thread < 2; thread++) begin
      @(negedge clk);
      cp_recover        = 1'b1;
      cp_recover_thread = thread;
      @(negedge clk);
      cp_recover = 1'b0;
      for (int step = 0; step < 80; step++) begin
        @(negedge clk);
        results($urandom % 78);
        reads();
        background();
      end
    end

    // quiet ports while the ring finishes its update
    @(negedge clk);
    {rd_valid, lk_valid, al_valid, rs_tag_valid, pt_in_valid} = '0;
    wait (ring_done);
    idle(8);

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP %s %0d %0d %0d %0d", name(index), unknown[index], checked, first[index],
               active[index]);
    end
    $display("XPROP END");
    $finish;
  end

endmodule
