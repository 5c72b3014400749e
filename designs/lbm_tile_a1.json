{
  "top": "lbm_tile",
  "files": [
    "build/a1/rtl/lbm_pkg.sv",
    "build/a1/rtl/lbm_lane_sched.sv",
    "build/a1/rtl/lbm_clock_gate.sv",
    "build/a1/rtl/lbm_fma.sv",
    "build/a1/rtl/lbm_fadd.sv",
    "build/a1/rtl/lbm_h2f.sv",
    "build/a1/rtl/lbm_f2h.sv",
    "build/a1/rtl/lbm_lane.sv",
    "build/a1/rtl/lbm_resolver.sv",
    "build/a1/rtl/lbm_addr_gen.sv",
    "build/a1/rtl/lbm_part_decode.sv",
    "build/a1/rtl/lbm_merge_buf.sv",
    "build/a1/rtl/lbm_part_arb.sv",
    "build/a1/rtl/lbm_part_port.sv",
    "build/a1/rtl/lbm_sram.sv",
    "build/a1/rtl/lbm_part.sv",
    "build/a1/rtl/lbm_sync2.sv",
    "build/a1/rtl/lbm_reset_sync.sv",
    "build/a1/rtl/lbm_async_fifo.sv",
    "build/a1/rtl/lbm_noc_bridge.sv",
    "build/a1/rtl/lbm_switch_stop.sv",
    "build/a1/rtl/lbm_switch.sv",
    "build/a1/rtl/lbm_link.sv",
    "build/a1/rtl/lbm_seq.sv",
    "build/a1/rtl/lbm_tile.sv"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_noc",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lbm_tile_tb",
    "files": [
      "build/a1/rtl/lbm_pkg.sv",
      "build/a1/rtl/lbm_lane_sched.sv",
      "build/a1/rtl/lbm_clock_gate.sv",
      "build/a1/rtl/lbm_fma.sv",
      "build/a1/rtl/lbm_fadd.sv",
      "build/a1/rtl/lbm_h2f.sv",
      "build/a1/rtl/lbm_f2h.sv",
      "build/a1/rtl/lbm_lane.sv",
      "build/a1/rtl/lbm_resolver.sv",
      "build/a1/rtl/lbm_addr_gen.sv",
      "build/a1/rtl/lbm_part_decode.sv",
      "build/a1/rtl/lbm_merge_buf.sv",
      "build/a1/rtl/lbm_part_arb.sv",
      "build/a1/rtl/lbm_part_port.sv",
      "build/a1/rtl/lbm_sram.sv",
      "build/a1/rtl/lbm_part.sv",
      "build/a1/rtl/lbm_sync2.sv",
      "build/a1/rtl/lbm_reset_sync.sv",
      "build/a1/rtl/lbm_async_fifo.sv",
      "build/a1/rtl/lbm_noc_bridge.sv",
      "build/a1/rtl/lbm_switch_stop.sv",
      "build/a1/rtl/lbm_switch.sv",
      "build/a1/rtl/lbm_link.sv",
      "build/a1/rtl/lbm_seq.sv",
      "build/a1/rtl/lbm_tile.sv",
      "build/a1/tb/lbm_tb_pkg.sv",
      "build/a1/tb/lbm_tb_noc.sv",
      "build/a1/tb/lbm_tb_link.sv",
      "build/a1/tb/lbm_tb_peers.sv",
      "eco/tb/lbm_tb_a1.sv",
      "build/a1/tb/lbm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=closed_box",
      "+test=walls",
      "+test=open_boundary",
      "+test=links",
      "+test=link_reset",
      "+test=noc_core_reset",
      "+test=noc_noc_reset",
      "+test=reset_both",
      "+test=noc_regs",
      "+test=a1_walls",
      "+test=a1_saturation"
    ]
  },
  "flow": {
    "config": "flow/lbm_tile/config.mk",
    "sdc": [
      "constraints/lbm_tile.func.sdc"
    ]
  },
  "inc": [],
  "macros": [
    "fakeram_256x64",
    "lbm_part"
  ],
  "platform": "asap7",
  "spec": "doc/specification.rst",
  "model": "model/lbm_model.py",
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
