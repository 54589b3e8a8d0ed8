{
  "top": "moundel_rf",
  "files": [
    "rtl/moundel_pkg.sv",
    "rtl/rf_clock_gate.sv",
    "rtl/rf_index_decoder.sv",
    "rtl/rf_read_mux.sv",
    "rtl/rf_bypass.sv",
    "rtl/rf_read_port.sv",
    "rtl/rf_write_stage.sv",
    "rtl/rf_storage.sv",
    "rtl/rf_ecc_encoder.sv",
    "rtl/rf_ecc_decoder.sv",
    "rtl/rf_array.sv",
    "rtl/rf_checkpoint.sv",
    "rtl/rf_slice.sv",
    "rtl/rf_synchronizer.sv",
    "rtl/rf_ring.sv",
    "rtl/rf_ring_control.sv",
    "rtl/rf_tag_pipeline.sv",
    "rtl/rf_read_select.sv",
    "rtl/rf_scoreboard.sv",
    "rtl/rf_checkpoint_sequencer.sv",
    "rtl/rf_bist_controller.sv",
    "rtl/rf_passthrough.sv",
    "rtl/rf_bist_capture.sv",
    "rtl/moundel_rf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moundel_rf_tb",
    "files": [
      "tb/tb_fault_pkg.sv",
      "model/moundel_rf_model.sv",
      "tb/moundel_rf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=random +seed=1",
      "+test=dependent",
      "+test=partial",
      "+test=workload",
      "+test=recovery",
      "+test=bist",
      "+test=bist_first",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=random +seed=2",
      "+test=ring_word_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/moundel_rf_model.sv",
  "macros": [
    "fakeram7_64x28",
    "rf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/moundel_rf/config.mk",
    "sdc": [
      "constraints/moundel_rf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_pairs_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power-Aware Register Assignment for Multi-Banked Register Files"
    ]
  }
}
