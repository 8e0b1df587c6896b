{
  "top": "tlp_order",
  "files": [
    "rtl/tlp_sync.sv",
    "rtl/tlp_clock_gate.sv",
    "rtl/tlp_macro_clock_gate.sv",
    "rtl/tlp_sram_64x64.sv",
    "rtl/tlp_sram_32x46.sv",
    "rtl/tlp_reset_sync.sv",
    "rtl/tlp_ingress.sv",
    "rtl/tlp_queue.sv",
    "rtl/tlp_idtable.sv",
    "rtl/tlp_credit_return.sv",
    "rtl/tlp_arbiter.sv",
    "rtl/tlp_scoreboard.sv",
    "rtl/tlp_credit_pools.sv",
    "rtl/tlp_egress.sv",
    "rtl/tlp_grant_path.sv",
    "rtl/tlp_counters.sv",
    "rtl/tlp_core_regs.sv",
    "rtl/tlp_ahb_slave.sv",
    "rtl/tlp_order.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tlp_order_tb",
    "files": [
      "tb/tlp_order_tb_pkg.sv",
      "tb/tlp_ahb_master.sv",
      "tb/tlp_order_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=park",
      "+test=credit",
      "+test=holdback",
      "+test=regs",
      "+test=resets +start=apart +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=faults",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
