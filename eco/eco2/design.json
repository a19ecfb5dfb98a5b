{
  "top": "smem",
  "files": [
    "build/smem_eco2/src/rtl/smem_pkg.sv",
    "build/smem_eco2/src/rtl/smem_sync.sv",
    "build/smem_eco2/src/rtl/smem_clock_gate.sv",
    "build/smem_eco2/src/rtl/smem_sram_256x128.sv",
    "build/smem_eco2/src/rtl/smem_bank.sv",
    "build/smem_eco2/src/rtl/smem_omega.sv",
    "build/smem_eco2/src/rtl/smem_agen.sv",
    "build/smem_eco2/src/rtl/smem_sorter.sv",
    "build/smem_eco2/src/rtl/smem_retbuf.sv",
    "build/smem_eco2/src/rtl/smem_regs.sv",
    "build/smem_eco2/src/rtl/smem.sv"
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
      "build/smem_eco2/src/tb/smem_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/smem_eco2/src/tests/cases"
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
  "model": "build/smem_eco2/src/model/smem_model.py",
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
