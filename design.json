{
  "top": "xte_top",
  "files": [
    "rtl/xte_pkg.sv",
    "rtl/xte_capture.sv",
    "rtl/xte_clock_gate.sv",
    "rtl/xte_control.sv",
    "rtl/xte_drain.sv",
    "rtl/xte_feeder.sv",
    "rtl/xte_hub.sv",
    "rtl/xte_kernel.sv",
    "rtl/xte_regs.sv",
    "rtl/xte_reset_sync.sv",
    "rtl/xte_sram.sv",
    "rtl/xte_tile.sv",
    "rtl/xte_tile_accum.sv",
    "rtl/xte_tile_drain.sv",
    "rtl/xte_tile_products.sv",
    "rtl/xte_tile_window.sv",
    "rtl/xte_top.sv"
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
      "tb/xte_ref_pkg.sv",
      "tb/xte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure,stall_set",
      "+test=stalls,shift_entry",
      "+test=framing,stall_shared_edge",
      "+test=extremes,stall_before_start",
      "+test=regs,stall_address_map",
      "+test=core_reset,stall_core_reset",
      "+test=axi_reset,stall_axi_reset,withdrawn_request",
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
