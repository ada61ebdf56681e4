{
  "top": "bonefish_ipt",
  "files": [
    "rtl/ipt_pkg.sv",
    "rtl/ipt_clock_gate.sv",
    "rtl/ipt_sram_128x64_2p.sv",
    "rtl/ipt_sram_256x32.sv",
    "rtl/ipt_port_rx.sv",
    "rtl/ipt_port_hash.sv",
    "rtl/ipt_port_headq.sv",
    "rtl/ipt_port_flowlet.sv",
    "rtl/ipt_port_lookup.sv",
    "rtl/ipt_port_select.sv",
    "rtl/ipt_port_buf.sv",
    "rtl/ipt_port_credit.sv",
    "rtl/ipt_port_sched.sv",
    "rtl/ipt_port_csr.sv",
    "rtl/ipt_port.sv",
    "rtl/ipt_sram_256x128.sv",
    "rtl/ipt_rtab_bank.sv",
    "rtl/ipt_rtab_update.sv",
    "rtl/ipt_rtab_csr.sv",
    "rtl/ipt_rtab.sv",
    "rtl/ipt_reset_sync.sv",
    "rtl/ipt_axil_bridge.sv",
    "rtl/ipt_cong_dist.sv",
    "rtl/ipt_rowbus_stage.sv",
    "rtl/ipt_sync.sv",
    "rtl/bonefish_ipt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "ipt_tb",
    "files": [
      "tb/ipt_ref_model.sv",
      "tb/ipt_tb_agents.sv",
      "tb/ipt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=flowlet",
      "+test=rtab",
      "+test=select",
      "+test=framing",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=fairness",
      "+test=short_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ipt_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "ipt_port",
    "ipt_rtab"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/bonefish_ipt.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "K.-C. Chen, C.-C. Kuo, H.-S. Hung and A.-Y. Wu, Traffic- and Thermal-aware Adaptive Beltway Routing for Three Dimensional Network-on-Chip Systems"
    ]
  }
}
