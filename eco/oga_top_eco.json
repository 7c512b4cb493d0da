{
  "top": "oga_top",
  "files": [
    "build/eco/rtl/*.sv"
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
      "+test=workload +eco_velocity_busy",
      "+test=random +seed=1 +eco_velocity_busy",
      "+test=random +seed=2 +eco_velocity_busy",
      "+test=edges +eco_velocity_busy",
      "+test=clamps +eco_velocity_busy",
      "+test=frames +eco_velocity_busy",
      "+test=commit +eco_velocity_busy",
      "+test=pll +eco_velocity_busy",
      "+test=resets +eco_velocity_busy",
      "+test=reset_lengths +eco_velocity_busy",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11 +eco_velocity_busy",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+23 +eco_velocity_busy"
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
