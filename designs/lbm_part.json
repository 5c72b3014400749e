{
  "top": "lbm_part",
  "files": [
    "rtl/lbm_pkg.sv",
    "rtl/lbm_lane_sched.sv",
    "rtl/lbm_clock_gate.sv",
    "rtl/lbm_fma.sv",
    "rtl/lbm_fadd.sv",
    "rtl/lbm_h2f.sv",
    "rtl/lbm_f2h.sv",
    "rtl/lbm_lane.sv",
    "rtl/lbm_resolver.sv",
    "rtl/lbm_addr_gen.sv",
    "rtl/lbm_part_decode.sv",
    "rtl/lbm_merge_buf.sv",
    "rtl/lbm_part_arb.sv",
    "rtl/lbm_part_port.sv",
    "rtl/lbm_sram.sv",
    "rtl/lbm_part.sv"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lbm_tile_tb",
    "files": [
      "rtl/lbm_sync2.sv",
      "rtl/lbm_reset_sync.sv",
      "rtl/lbm_async_fifo.sv",
      "rtl/lbm_noc_bridge.sv",
      "rtl/lbm_switch_stop.sv",
      "rtl/lbm_switch.sv",
      "rtl/lbm_link.sv",
      "rtl/lbm_seq.sv",
      "rtl/lbm_tile.sv",
      "tb/lbm_tb_pkg.sv",
      "tb/lbm_tb_noc.sv",
      "tb/lbm_tb_link.sv",
      "tb/lbm_tb_peers.sv",
      "tb/lbm_tile_tb.sv"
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
      "+test=noc_regs"
    ],
    "instance": "dut.u_part0"
  },
  "flow": {
    "config": "flow/lbm_part/config.mk",
    "sdc": [
      "constraints/lbm_part.func.sdc"
    ]
  },
  "inc": [],
  "macros": [
    "fakeram_256x64"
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
