{
  "top": "oga_frontend",
  "files": [
    "build/eco_frontend/rtl/oga_frontend.sv",
    "build/eco_frontend/rtl/oga_frontend_config.sv",
    "build/eco_frontend/rtl/oga_frontend_control.sv",
    "build/eco_frontend/rtl/oga_frontend_gate.sv",
    "build/eco_frontend/rtl/oga_frontend_issue.sv",
    "build/eco_frontend/rtl/oga_frontend_nearest.sv",
    "build/eco_frontend/rtl/oga_frontend_queue.sv",
    "build/eco_frontend/rtl/oga_frontend_table.sv",
    "build/eco_frontend/rtl/oga_frontend_velocity.sv",
    "build/eco_frontend/rtl/oga_clock_gate.sv"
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
      "build/eco_frontend/rtl/oga_activity_timer.sv",
      "build/eco_frontend/rtl/oga_apb_core_port.sv",
      "build/eco_frontend/rtl/oga_apb_slave.sv",
      "build/eco_frontend/rtl/oga_clock_mux.sv",
      "build/eco_frontend/rtl/oga_distribution.sv",
      "build/eco_frontend/rtl/oga_event_sync.sv",
      "build/eco_frontend/rtl/oga_interrupt.sv",
      "build/eco_frontend/rtl/oga_pll_control.sv",
      "build/eco_frontend/rtl/oga_readout_fifo.sv",
      "build/eco_frontend/rtl/oga_readout_merge.sv",
      "build/eco_frontend/rtl/oga_reset_control.sv",
      "build/eco_frontend/rtl/oga_reset_sync.sv",
      "build/eco_frontend/rtl/oga_sram_128x64.sv",
      "build/eco_frontend/rtl/oga_sync.sv",
      "build/eco_frontend/rtl/oga_tile.sv",
      "build/eco_frontend/rtl/oga_tile_chain.sv",
      "build/eco_frontend/rtl/oga_tile_kernel.sv",
      "build/eco_frontend/rtl/oga_tile_lane.sv",
      "build/eco_frontend/rtl/oga_tile_slice.sv",
      "build/eco_frontend/rtl/oga_top.sv",
      "tb/oga_model_pkg.sv",
      "tb/oga_tb_if.sv",
      "tb/oga_tb_env_pkg.sv",
      "tb/oga_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_frontend",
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
