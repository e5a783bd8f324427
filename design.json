{
  "top": "beam_selector",
  "files": [
    "rtl/apb_regs.sv",
    "rtl/average_sram.sv",
    "rtl/average_update.sv",
    "rtl/beam_accumulator.sv",
    "rtl/beam_power.sv",
    "rtl/beam_selector.sv",
    "rtl/carry_save_tree.sv",
    "rtl/carry_select_adder.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/column_dft10.sv",
    "rtl/mbist_controller.sv",
    "rtl/power_average.sv",
    "rtl/report_stream.sv",
    "rtl/reset_seen.sv",
    "rtl/reset_sync.sv",
    "rtl/row_dft6.sv",
    "rtl/row_sram.sv",
    "rtl/sample_ingest.sv",
    "rtl/snapshot_crossbar.sv",
    "rtl/snapshot_store.sv",
    "rtl/sync_bit.sv",
    "rtl/tap_controller.sv",
    "rtl/topk_select.sv",
    "rtl/winograd5.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beam_selector_tb",
    "files": [
      "tb/bench_faults.sv",
      "tb/beam_selector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=short_bands",
      "+test=framing",
      "+test=config",
      "+test=averaging",
      "+test=arithmetic",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=reset_all +seed=3",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/beam_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
