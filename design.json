{
  "top": "sob",
  "files": [
    "build/src/rtl/sob_clock_divider.sv",
    "build/src/rtl/sob_clock_mux.sv",
    "build/src/rtl/sob_clock_gate.sv",
    "build/src/rtl/sob_clock_hub.sv",
    "build/src/rtl/sob_reset_sync.sv",
    "build/src/rtl/sob_phase.sv",
    "build/src/rtl/sob_scan_out.sv",
    "build/src/rtl/sob_sram_256x64.sv",
    "build/src/rtl/sob_sram_64x28.sv",
    "build/src/rtl/sob_capture_engine.sv",
    "build/src/rtl/sob_capture.sv",
    "build/src/rtl/sob_storage_alloc.sv",
    "build/src/rtl/sob_bank_slice.sv",
    "build/src/rtl/sob_bank_array.sv",
    "build/src/rtl/sob_count_table.sv",
    "build/src/rtl/sob_drain_sequencer.sv",
    "build/src/rtl/sob_drain_rotator.sv",
    "build/src/rtl/sob_drain_line_buffer.sv",
    "build/src/rtl/sob_drain_merge.sv",
    "build/src/rtl/sob_drain.sv",
    "build/src/rtl/sob_token_engine.sv",
    "build/src/rtl/sob_reg_port.sv",
    "build/src/rtl/sob.sv"
  ],
  "inc": [],
  "defines": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sob_tb",
    "files": [
      "build/src/tb/sob_tb_base.sv",
      "build/src/tb/sob_ref_model.sv",
      "build/src/tb/sob_tb_env.sv",
      "build/src/tb/sob_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early",
      "+test=late",
      "+test=align",
      "+test=registers",
      "+test=clamps",
      "+test=reset_core",
      "+test=reset_half",
      "+test=reset_qtr",
      "+test=reset_full",
      "+test=random +seed=2",
      "+test=cases +case_dir=build/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
