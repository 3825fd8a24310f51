{
  "top": "ketch_tsd",
  "files": [
    "rtl/ketch_pkg.sv",
    "rtl/ketch_apb_regs.sv",
    "rtl/ketch_cancel.sv",
    "rtl/ketch_capture.sv",
    "rtl/ketch_cdc_bundle.sv",
    "rtl/ketch_cdc_count.sv",
    "rtl/ketch_cdc_event.sv",
    "rtl/ketch_cdc_request.sv",
    "rtl/ketch_clock_gate.sv",
    "rtl/ketch_corr.sv",
    "rtl/ketch_corr_replica_port.sv",
    "rtl/ketch_corr_serializer.sv",
    "rtl/ketch_ctrl.sv",
    "rtl/ketch_ctrl_memory.sv",
    "rtl/ketch_ctrl_sequencer.sv",
    "rtl/ketch_lag_engine.sv",
    "rtl/ketch_order.sv",
    "rtl/ketch_power.sv",
    "rtl/ketch_power_bank.sv",
    "rtl/ketch_report_fifo.sv",
    "rtl/ketch_reset_delay.sv",
    "rtl/ketch_reset_sync.sv",
    "rtl/ketch_square.sv",
    "rtl/ketch_sram.sv",
    "rtl/ketch_sync.sv",
    "rtl/ketch_tap_tracker.sv",
    "rtl/ketch_tsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    }
  ],
  "bench": {
    "top": "ketch_tsd_tb",
    "files": [
      "tb/ketch_tsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=single,threshold",
      "+case=midperiod",
      "+case=drop",
      "+case=core_reset,apb_reset",
      "+case=saturate",
      "+test=resets +seed=1",
      "+test=pass_end +seed=3",
      "+test=crossings +seed=2",
      "+test=registers",
      "+test=drop_bursts +seed=4",
      "+test=settings_arrival +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ketch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ketch_tsd.tcl",
    "sdc": [
      "constraints/ketch_tsd_func.sdc"
    ]
  },
  "goal": {
    "figure": "sequence_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
