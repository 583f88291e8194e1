{
  "top": "fpi_slice",
  "files": [
    "build/eco/rtl/fpi_clock_gate.sv",
    "build/eco/rtl/fpi_ram_256x128.sv",
    "build/eco/rtl/fpi_slice_bank_enable.sv",
    "build/eco/rtl/fpi_slice_gather_hold.sv",
    "build/eco/rtl/fpi_slice_multiplier.sv",
    "build/eco/rtl/fpi_slice_products.sv",
    "build/eco/rtl/fpi_slice_write_queue.sv",
    "build/eco/rtl/fpi_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpi_slice_tb",
    "files": [
      "eco/fpi_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gather_wins",
      "+test=queue",
      "+test=age",
      "+test=both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fpi_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco/fpi_slice/setup.tcl",
    "sdc": [
      "constraints/fpi_slice_func.sdc"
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
