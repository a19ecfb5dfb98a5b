{
  "top": "smem",
  "files": [
    "rtl/smem_pkg.sv",
    "rtl/smem_sync.sv",
    "rtl/smem_clock_gate.sv",
    "rtl/smem_sram_256x128.sv",
    "rtl/smem_bank.sv",
    "rtl/smem_omega.sv",
    "rtl/smem_agen.sv",
    "rtl/smem_sorter.sv",
    "rtl/smem_retbuf.sv",
    "rtl/smem_regs.sv",
    "rtl/smem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smem_tb",
    "files": [
      "tb/smem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=linear",
      "+test=irregular",
      "+test=sorter",
      "+test=modes",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=mixed",
      "+test=workload",
      "+test=peak",
      "+test=peak_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smem_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smem_func.sdc"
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
