{
  "top": "pse_top",
  "files": [
    "rtl/pse_fp32_add.v",
    "rtl/pse_combine_lane.v",
    "rtl/pse_ingress.v",
    "rtl/pse_match.v",
    "rtl/pse_arrival_store.v",
    "rtl/pse_partial_store.v",
    "rtl/pse_egress.v",
    "rtl/pse_slice.v",
    "rtl/pse_clock_gate.v",
    "rtl/pse_clock_mux.v",
    "rtl/pse_clock_buffer.v",
    "rtl/pse_reset_sync.v",
    "rtl/pse_clock_reset.v",
    "rtl/pse_ingress_port.v",
    "rtl/pse_dispatch.v",
    "rtl/pse_egress_port.v",
    "rtl/pse_desc_table.v",
    "rtl/pse_route_table.v",
    "rtl/pse_slot_setup.v",
    "rtl/pse_regs.v",
    "rtl/pse_axi_slave.v",
    "rtl/pse_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "tests/pse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=scans",
      "+test=credits",
      "+test=errors",
      "+test=pending",
      "+test=resets",
      "+test=axi",
      "+test=scans +seed=2",
      "+test=credits +seed=4",
      "+test=axi +seed=5",
      "+test=reset_edges"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "pse_slice"
  ],
  "flow": {
    "config": "flow/pse_top/config.mk",
    "sdc": [
      "constraints/pse_top_func.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pse_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_combine_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
