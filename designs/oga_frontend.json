{
  "top": "oga_frontend",
  "files": [
    "rtl/oga_frontend.sv",
    "rtl/oga_frontend_config.sv",
    "rtl/oga_frontend_control.sv",
    "rtl/oga_frontend_gate.sv",
    "rtl/oga_frontend_issue.sv",
    "rtl/oga_frontend_nearest.sv",
    "rtl/oga_frontend_queue.sv",
    "rtl/oga_frontend_table.sv",
    "rtl/oga_frontend_velocity.sv",
    "rtl/oga_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oga_tb",
    "files": [
      "rtl/oga_activity_timer.sv",
      "rtl/oga_apb_core_port.sv",
      "rtl/oga_apb_slave.sv",
      "rtl/oga_clock_mux.sv",
      "rtl/oga_distribution.sv",
      "rtl/oga_event_sync.sv",
      "rtl/oga_interrupt.sv",
      "rtl/oga_pll_control.sv",
      "rtl/oga_readout_fifo.sv",
      "rtl/oga_readout_merge.sv",
      "rtl/oga_reset_control.sv",
      "rtl/oga_reset_sync.sv",
      "rtl/oga_sram_128x64.sv",
      "rtl/oga_sync.sv",
      "rtl/oga_tile.sv",
      "rtl/oga_tile_chain.sv",
      "rtl/oga_tile_kernel.sv",
      "rtl/oga_tile_lane.sv",
      "rtl/oga_tile_slice.sv",
      "rtl/oga_top.sv",
      "tb/oga_model_pkg.sv",
      "tb/oga_tb_if.sv",
      "tb/oga_tb_env_pkg.sv",
      "tb/oga_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_frontend",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/oga_frontend/config.mk",
    "sdc": [
      "constraints/oga_frontend/func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}