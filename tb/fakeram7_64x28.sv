// ============================================================================
// fakeram7_64x28.sv    behavioural model of the 64 x 28 array
// ============================================================================

module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] memory [0:63];
  int        number;

  initial begin
    number = tb_fault_pkg::enrol();
  end

  // planted faults: stuck bits in one row of one array, stuck bits by ring
  // array number, the probe, and flipped bits in all
  always @(posedge clk) begin : array_edge
    logic [27:0] word;
    int          ring_number;
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        word        = memory[addr_in];
        ring_number = tb_fault_pkg::ring_array[number];
        if (tb_fault_pkg::armed && tb_fault_pkg::faulty == number && tb_fault_pkg::row == addr_in) begin
          word = (word & ~tb_fault_pkg::stuck_mask) | tb_fault_pkg::stuck_value;
        end
        if (ring_number >= 0 && tb_fault_pkg::array_armed[ring_number] &&
            tb_fault_pkg::array_row[ring_number] == addr_in) begin
          word = (word & ~tb_fault_pkg::array_mask[ring_number]) | tb_fault_pkg::array_value[ring_number];
        end
        if (tb_fault_pkg::probe_on && 6'(number) == addr_in) begin
          word = word ^ 28'h0000003;
        end
        rd_out <= word ^ (tb_fault_pkg::flip_on ? tb_fault_pkg::flip[addr_in] : 28'h0);
      end
    end
  end

endmodule
