{
  "top": "tdx_port",
  "files": [
    "rtl/tdx_pkg.sv",
    "rtl/lib/tdx_clk_gate.sv",
    "rtl/lib/tdx_clk_mux.sv",
    "rtl/lib/tdx_ram64x256.sv",
    "rtl/lib/tdx_rf64x64.sv",
    "rtl/lib/tdx_rst_sync.sv",
    "rtl/lib/tdx_sync.sv",
    "rtl/port/tdx_cfg_out.sv",
    "rtl/port/tdx_crd_ret.sv",
    "rtl/port/tdx_delim.sv",
    "rtl/port/tdx_lanebuf.sv",
    "rtl/port/tdx_lcrc.sv",
    "rtl/port/tdx_lnk_rx.sv",
    "rtl/port/tdx_next_table.sv",
    "rtl/port/tdx_port.sv",
    "rtl/port/tdx_port_core.sv",
    "rtl/port/tdx_rxbuf.sv",
    "rtl/port/tdx_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "lnk_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdx_tb",
    "files": [
      "rtl/top/tdx_alloc.sv",
      "rtl/top/tdx_cfg_regs.sv",
      "rtl/top/tdx_clk_ctl.sv",
      "rtl/top/tdx_credit.sv",
      "rtl/top/tdx_merge.sv",
      "rtl/top/tdx_port_ctl.sv",
      "rtl/top/tdx_queue.sv",
      "rtl/top/tdx_switch.sv",
      "rtl/top/tdx_top.sv",
      "tb/tdx_tb_pkg.sv",
      "tb/tdx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_port0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=port",
      "+test=port18",
      "+test=resets",
      "+test=errors",
      "+test=cases",
      "+test=drops",
      "+test=order",
      "+test=gating",
      "+test=queue",
      "+test=walk",
      "+test=timing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdx_ref/block.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdx_port/config.mk",
    "sdc": [
      "constraints/tdx_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
