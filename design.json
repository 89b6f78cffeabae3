{
  "top": "gunnison_psb",
  "files": [
    "rtl/psb_pkg.sv",
    "rtl/gunnison_psb.sv",
    "rtl/psb_active_entry.sv",
    "rtl/psb_active_table.sv",
    "rtl/psb_admission.sv",
    "rtl/psb_ahb_slave.sv",
    "rtl/psb_calendar_add64.sv",
    "rtl/psb_calendar_engine.sv",
    "rtl/psb_calendar_hold.sv",
    "rtl/psb_calendar_remainder.sv",
    "rtl/psb_clock_gate.sv",
    "rtl/psb_core_regs.sv",
    "rtl/psb_macro_gate.sv",
    "rtl/psb_pool.sv",
    "rtl/psb_queue_manager.sv",
    "rtl/psb_queue_table.sv",
    "rtl/psb_reset_sync.sv",
    "rtl/psb_sram_256x32.sv",
    "rtl/psb_sram_256x64.sv",
    "rtl/psb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psb_tb",
    "files": [
      "tb/psb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=init",
      "+test=wake",
      "+test=fill",
      "+test=budget",
      "+test=flush",
      "+test=calendar",
      "+test=ahb_reset",
      "+test=core_reset",
      "+test=order,late_arm",
      "+test=murphi",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
