{
  "top": "cdcs",
  "files": [
    "rtl/cdcs_pkg.sv",
    "rtl/cdcs_sync.sv",
    "rtl/cdcs_reset_sync.sv",
    "rtl/cdcs_clock_gate.sv",
    "rtl/cdcs_clock_mux.sv",
    "rtl/cdcs_sram_256x128.sv",
    "rtl/cdcs_sram_128x64.sv",
    "rtl/cdcs_ahb_regs.sv",
    "rtl/cdcs_cdc.sv",
    "rtl/cdcs_lane.sv",
    "rtl/cdcs_seed.sv",
    "rtl/cdcs_sincos.sv",
    "rtl/cdcs_butterfly.sv",
    "rtl/cdcs_work_memory.sv",
    "rtl/cdcs_bank_memory.sv",
    "rtl/cdcs_crossfade.sv",
    "rtl/cdcs_sequencer.sv",
    "rtl/cdcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cdcs_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/cdcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=stalls",
      "+test=reset_dsp",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=fade_start",
      "+test=strobes",
      "+test=extremes",
      "+test=scan_clock",
      "+test=ready_after_valid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdcs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cdcs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
