include = "signoff/oga_tile.limits.toml"
design = "designs/oga_tile.json"

[files]
synth = "build/oga_tile/results/asap7/oga_tile/base/1_2_yosys.v"
odb = "build/oga_tile/results/asap7/oga_tile/eco/6_final.odb"
gds = "build/oga_tile/results/asap7/oga_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oga_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oga_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/oga_tile/capture.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# PORT BUDGETS
# Shares of the 0.909 ns period taken outside the tile, as the constraints state them with their reasons.
[[timing.port]]
name = "command_*"
input_ns = [0.0, 0.545]

[[timing.port]]
name = "constant_*"
input_ns = [0.0, 0.545]

[[timing.port]]
name = "read_*"
input_ns = [0.0, 0.545]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.363]

[[timing.port]]
name = "chain_*"
input_ns = [0.0, 0.499]
output_ns = [0.0, 0.499]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The bench runs the whole top around the tile.
[[macro]]
name = "oga_pll"
model = ["models/oga_pll.sv"]

# MACRO ACCESS BENCH
# The sign-off bench may not reach inside the design, so the count of macro accesses against the model runs here.
[[extra_bench]]
top = "oga_tb"
files = ["rtl/oga_activity_timer.sv", "rtl/oga_apb_core_port.sv", "rtl/oga_apb_slave.sv", "rtl/oga_clock_mux.sv",
  "rtl/oga_distribution.sv", "rtl/oga_event_sync.sv", "rtl/oga_frontend.sv", "rtl/oga_frontend_config.sv",
  "rtl/oga_frontend_control.sv", "rtl/oga_frontend_gate.sv", "rtl/oga_frontend_issue.sv",
  "rtl/oga_frontend_nearest.sv", "rtl/oga_frontend_queue.sv", "rtl/oga_frontend_table.sv",
  "rtl/oga_frontend_velocity.sv", "rtl/oga_interrupt.sv", "rtl/oga_pll_control.sv", "rtl/oga_readout_fifo.sv",
  "rtl/oga_readout_merge.sv", "rtl/oga_reset_control.sv", "rtl/oga_reset_sync.sv", "rtl/oga_sync.sv",
  "rtl/oga_top.sv", "tb/oga_model_pkg.sv", "tb/oga_tb_if.sv", "tb/oga_tb_env_pkg.sv", "tb/oga_tb.sv",
  "tb/oga_macro_probe.sv"]
plusargs = ["+test=edges +macro_accesses", "+test=frames +macro_accesses",
  "+test=random +seed=3 +macro_accesses +verilator+rand+reset+2 +verilator+seed+37"]
