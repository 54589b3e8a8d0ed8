// ============================================================================
// rf_storage.sv    entry flops, write decode and their clock gates
// ============================================================================

module rf_storage
  import moundel_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     cg_override,

  // W1
  input  logic [RESULT_PORTS-1:0]                  w1_valid,
  input  logic [RESULT_PORTS-1:0][INDEX_BITS-1:0]  w1_index,
  input  logic [RESULT_PORTS-1:0][1:0]             w1_half,
  input  logic [GROUPS-1:0]                        w1_group,
  input  logic [RESULT_PORTS*16-1:0]               w1_data,

  // entries
  output logic [ENTRIES-1:0][15:0]                 entry_data
);

  // write decode
  logic [RESULT_PORTS-1:0][ENTRIES-1:0] port_select;

  for (genvar q = 0; q < RESULT_PORTS; q++) begin : port
    rf_index_decoder u_decoder (
      .index  (w1_index[q]),
      .select (port_select[q])
    );
  end

  // group gates, and each group's copy of the write data
  //
  // The early group decode (w1_group) that enables a group's clock gate also
  // holds the group's copy of the write data at zero while no port writes the
  // group, so that only the written groups' loads switch at the workload. An
  // entry half captures only on a hit, and a hit in group g implies
  // w1_group[g] (both come from the same W1 registers), so the gating never
  // changes a stored value.
  logic [GROUPS-1:0]                       group_clock;
  logic [GROUPS-1:0][RESULT_PORTS*16-1:0]  group_data;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    rf_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (w1_group[g] | cg_override),
      .test_enable (scan_en),
      .gated_clk   (group_clock[g])
    );

    assign group_data[g] = w1_data & {(RESULT_PORTS*16){w1_group[g]}};
  end

  // entry halves
  // The override must never reach these gates: they are the only hold of the entry flops.
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    for (genvar h = 0; h < 2; h++) begin : half
      logic [RESULT_PORTS-1:0] hit;
      logic                    half_clock;
      logic [7:0]              next_data;
      logic [7:0]              stored;

      for (genvar q = 0; q < RESULT_PORTS; q++) begin : port
        assign hit[q] = w1_valid[q] & w1_half[q][h] & port_select[q][e];
      end

      rf_clock_gate u_half_gate (
        .clk         (group_clock[e / GROUP_SIZE]),
        .enable      (|hit),
        .test_enable (scan_en),
        .gated_clk   (half_clock)
      );

      // port 2 over 1 over 0
      assign next_data = hit[2] ? group_data[e / GROUP_SIZE][2*16 + h*8 +: 8]
                       : hit[1] ? group_data[e / GROUP_SIZE][1*16 + h*8 +: 8]
                       :          group_data[e / GROUP_SIZE][h*8 +: 8];

      always_ff @(posedge half_clock) begin
        stored <= next_data;
      end

      assign entry_data[e][h*8 +: 8] = stored;
    end
  end

endmodule
