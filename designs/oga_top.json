{
  "top": "oga_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "oga_tb",
    "files": [
      "tb/oga_model_pkg.sv",
      "tb/oga_tb_if.sv",
      "tb/oga_tb_env_pkg.sv",
      "tb/oga_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=clamps",
      "+test=frames",
      "+test=commit",
      "+test=pll",
      "+test=resets",
      "+test=reset_lengths",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+23"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/oga_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "oga_pll",
    "oga_frontend",
    "oga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oga_top/config.mk",
    "sdc": [
      "constraints/oga_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_detection",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}