{
  "top": "xte_top",
  "files": [
    "build/stall/rtl/xte_pkg.sv",
    "build/stall/rtl/xte_capture.sv",
    "build/stall/rtl/xte_clock_gate.sv",
    "build/stall/rtl/xte_control.sv",
    "build/stall/rtl/xte_drain.sv",
    "build/stall/rtl/xte_feeder.sv",
    "build/stall/rtl/xte_hub.sv",
    "build/stall/rtl/xte_kernel.sv",
    "build/stall/rtl/xte_regs.sv",
    "build/stall/rtl/xte_reset_sync.sv",
    "build/stall/rtl/xte_sram.sv",
    "build/stall/rtl/xte_tile.sv",
    "build/stall/rtl/xte_tile_accum.sv",
    "build/stall/rtl/xte_tile_drain.sv",
    "build/stall/rtl/xte_tile_products.sv",
    "build/stall/rtl/xte_tile_window.sv",
    "build/stall/rtl/xte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "aclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xte_tb",
    "files": [
      "build/stall/tb/xte_ref_pkg.sv",
      "build/stall/tb/xte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure,stall_set",
      "+test=stalls",
      "+test=framing,stall_shared_edge",
      "+test=extremes,stall_before_start",
      "+test=regs,stall_address_map",
      "+test=core_reset,stall_core_reset",
      "+test=axi_reset,stall_axi_reset",
      "+test=reset_min,stall_clear",
      "+test=handoff",
      "+test=cases",
      "+test=resend"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xte_model.py",
  "macros": [
    "fakeram_256x64",
    "xte_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xte_top/settings.tcl",
    "sdc": [
      "constraints/xte_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
