{
  "top": "mdu",
  "files": [
    "rtl/mdu_ahb_slave.sv",
    "rtl/mdu_clear_sweep.sv",
    "rtl/mdu_clock_gate.sv",
    "rtl/mdu_commit_drain.sv",
    "rtl/mdu_control_port.sv",
    "rtl/mdu_event_counters.sv",
    "rtl/mdu_flush_register.sv",
    "rtl/mdu_handshake_core.sv",
    "rtl/mdu_handshake_fabric.sv",
    "rtl/mdu_last_store_table.sv",
    "rtl/mdu_load_check.sv",
    "rtl/mdu_load_queue.sv",
    "rtl/mdu_oldest_select.sv",
    "rtl/mdu_predictor.sv",
    "rtl/mdu_predictor_training.sv",
    "rtl/mdu_sram_128x64.sv",
    "rtl/mdu_sram_256x32.sv",
    "rtl/mdu_store_address_buffer.sv",
    "rtl/mdu_store_check.sv",
    "rtl/mdu_store_data_buffer.sv",
    "rtl/mdu_store_set_table.sv",
    "rtl/mdu_sync.sv",
    "rtl/mdu_violation_table.sv",
    "rtl/mdu_youngest_select.sv",
    "rtl/mdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mdu_tb",
    "files": [
      "tb/mdu_tb_pkg.sv",
      "tb/mdu_reference_model.sv",
      "tb/mdu_core_model.sv",
      "tb/mdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=forward",
      "+test=flush",
      "+test=predict",
      "+test=reset",
      "+test=control",
      "+test=train",
      "+test=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mdu_reference_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/mdu_func.sdc"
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
