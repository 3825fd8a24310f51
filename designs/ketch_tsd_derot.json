{
  "top": "ketch_tsd",
  "files": [
    "build/derot/rtl/ketch_pkg.sv",
    "build/derot/rtl/ketch_apb_regs.sv",
    "build/derot/rtl/ketch_cancel.sv",
    "build/derot/rtl/ketch_capture.sv",
    "build/derot/rtl/ketch_cdc_bundle.sv",
    "build/derot/rtl/ketch_cdc_count.sv",
    "build/derot/rtl/ketch_cdc_event.sv",
    "build/derot/rtl/ketch_cdc_request.sv",
    "build/derot/rtl/ketch_clock_gate.sv",
    "build/derot/rtl/ketch_corr.sv",
    "build/derot/rtl/ketch_corr_replica_port.sv",
    "build/derot/rtl/ketch_corr_serializer.sv",
    "build/derot/rtl/ketch_ctrl.sv",
    "build/derot/rtl/ketch_ctrl_memory.sv",
    "build/derot/rtl/ketch_ctrl_sequencer.sv",
    "build/derot/rtl/ketch_derot.sv",
    "build/derot/rtl/ketch_lag_engine.sv",
    "build/derot/rtl/ketch_order.sv",
    "build/derot/rtl/ketch_power.sv",
    "build/derot/rtl/ketch_power_bank.sv",
    "build/derot/rtl/ketch_report_fifo.sv",
    "build/derot/rtl/ketch_reset_delay.sv",
    "build/derot/rtl/ketch_reset_sync.sv",
    "build/derot/rtl/ketch_square.sv",
    "build/derot/rtl/ketch_sram.sv",
    "build/derot/rtl/ketch_sync.sv",
    "build/derot/rtl/ketch_tap_tracker.sv",
    "build/derot/rtl/ketch_tsd.sv"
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
      "+case=workload_b",
      "+case=derot",
      "+case=single_b",
      "+case=midperiod_b",
      "+case=drop_b",
      "+case=core_reset_b,apb_reset_b",
      "+test=resets +seed=1 +base=single_b",
      "+test=pass_end +seed=3 +base=single_b",
      "+test=crossings +seed=2 +base=single_b",
      "+test=registers",
      "+test=drop_bursts +seed=4 +base=single_b",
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
