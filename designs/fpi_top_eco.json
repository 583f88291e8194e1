{
  "top": "fpi_top",
  "files": [
    "build/eco/rtl/fpi_clock_divider.sv",
    "build/eco/rtl/fpi_clock_gate.sv",
    "build/eco/rtl/fpi_clock_mux.sv",
    "build/eco/rtl/fpi_ram_256x128.sv",
    "build/eco/rtl/fpi_ram_256x34.sv",
    "build/eco/rtl/fpi_ram_64x21.sv",
    "build/eco/rtl/fpi_reset_sync.sv",
    "build/eco/rtl/fpi_sync_bit.sv",
    "build/eco/rtl/fpi_search_top3.sv",
    "build/eco/rtl/fpi_search_best.sv",
    "build/eco/rtl/fpi_search_delay.sv",
    "build/eco/rtl/fpi_search_divide_step.sv",
    "build/eco/rtl/fpi_search_lane.sv",
    "build/eco/rtl/fpi_search_loader.sv",
    "build/eco/rtl/fpi_search_merge.sv",
    "build/eco/rtl/fpi_search_neighbourhood.sv",
    "build/eco/rtl/fpi_search_output.sv",
    "build/eco/rtl/fpi_search_product.sv",
    "build/eco/rtl/fpi_search_scan.sv",
    "build/eco/rtl/fpi_search_weight.sv",
    "build/eco/rtl/fpi_search.sv",
    "build/eco/rtl/fpi_slice_bank_enable.sv",
    "build/eco/rtl/fpi_slice_gather_hold.sv",
    "build/eco/rtl/fpi_slice_multiplier.sv",
    "build/eco/rtl/fpi_slice_products.sv",
    "build/eco/rtl/fpi_slice_write_queue.sv",
    "build/eco/rtl/fpi_slice.sv",
    "build/eco/rtl/fpi_top_accumulate.sv",
    "build/eco/rtl/fpi_top_clocking.sv",
    "build/eco/rtl/fpi_top_skid.sv",
    "build/eco/rtl/fpi_top_load_port.sv",
    "build/eco/rtl/fpi_top_dense_port.sv",
    "build/eco/rtl/fpi_top_result_port.sv",
    "build/eco/rtl/fpi_top_dense.sv",
    "build/eco/rtl/fpi_top_gather.sv",
    "build/eco/rtl/fpi_top_load.sv",
    "build/eco/rtl/fpi_top_registers.sv",
    "build/eco/rtl/fpi_top.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpi_tb",
    "files": [
      "build/eco/tb/fpi_tb_model.sv",
      "build/eco/tb/fpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=limits",
      "+test=malformed",
      "+test=backpressure",
      "+test=overlap",
      "+test=registers,counter_wrap",
      "+test=core_reset",
      "+test=axil_reset,axil_write_reset",
      "+test=joint_reset",
      "+test=reset_sweep",
      "+test=vectors +cases=small,limits,weights,errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fpi_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_256x34",
    "fakeram_256x128",
    "fpi_search",
    "fpi_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco/fpi_top/setup.tcl",
    "sdc": [
      "constraints/fpi_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dense_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
