# Runs only from a checkout of commit 0187575 (release 1.0), whose rtl/ is the frozen RTL that this ECO patches.
include = "signoff/oga_frontend.limits.toml"
design = "eco/oga_frontend_eco.json"

# The front end's work folder. A copy of its results can stand in: -D frontend=build/h2_frontend
[vars]
frontend = "build/oga_frontend"

# files.synth is the patched RTL's netlist, from make frontend-eco-synth
[files]
synth = "build/eco_frontend/results/asap7/oga_frontend/base/1_2_yosys.v"
odb = "$frontend/results/asap7/oga_frontend/eco_functional/6_final.odb"
gds = "$frontend/results/asap7/oga_frontend/eco_functional/6_final.gds"

# FROZEN LAYOUT
# The functional ECO adds two gates on commit_pending and velocity busy, moves config_done's response onto
# request_valid, and reroutes the nets whose pins changed. Everything else of the timing-ECO'd front end stays.
[frozen]
start = "$frontend/results/asap7/oga_frontend/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_68515_"]
reason = "only the velocity_busy lock and config_done's response may change: the AND2 eco_unlocked_gate and the NAND2 eco_locked_gate with their nets eco_unlocked and eco_locked, the write decode pins that they drive, config_done's reset NOR2 input, and the OA21 _68515_ that formed the old response and drives nothing once it is bypassed; it is removed"

# PLANTED FAULT
# The commit's write answered only once the velocity is computed, as in the frozen front end: the status bench
# on sign-off's copy of the patched RTL must fail.
[[fault]]
name = "commit_answered_late"
patch = "tests/eco/faults/commit_answered_late.patch"
command = "tests/eco/status.sh build/eco_frontend/rtl"
says = "STATUS BENCH NOT AS EXPECTED"

[[mode]]
name = "func"
sdc = ["constraints/oga_frontend/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oga_frontend/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/oga_frontend/capture.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PORT BUDGETS
# Shares of the 0.909 ns period taken outside the front end, as the constraints state them with their reasons.
[[timing.port]]
name = "detection_*"
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

# The valid passes a port buffer, a test-mode hold buffer and a qualifying gate in the top, so it gets 55%,
# and it may arrive 20 ps before the clock edge in every mode (the constraints give the reasons).
[[timing.port]]
name = "detection_valid"
input_ns = [-0.020, 0.499]

[[timing.port]]
name = "config_*"
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]

[[timing.port]]
name = "command_*"
output_ns = [0.0, 0.454]

[[timing.port]]
name = "constant_*"
output_ns = [0.0, 0.454]

[[timing.port]]
name = "frame_readout_*"
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = "frame_active"
output_ns = [0.0, 0.409]

[[timing.port]]
name = "frame_*"
output_ns = [0.0, 0.454]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.363]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The bench runs the whole top around the front end.
[[macro]]
name = "oga_pll"
model = ["models/oga_pll.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["config_address[0]", "config_address[1]", "detection_data[15]", "detection_data[40]",
  "detection_data[41]", "detection_data[42]", "detection_data[43]", "detection_data[44]",
  "detection_data[45]", "detection_data[46]", "detection_data[47]", "detection_data[48]",
  "detection_data[49]", "detection_data[50]", "detection_data[51]", "detection_data[52]",
  "detection_data[53]", "detection_data[54]", "detection_data[55]", "detection_data[56]",
  "detection_data[57]", "detection_data[58]", "detection_data[59]", "detection_data[60]",
  "detection_data[61]"]
reason = "configuration addresses are word aligned, and bits 15 and 61:40 of the detection word are reserved and ignored"

# MACRO ACCESS BENCH
# The sign-off bench may not reach inside the design, so the count of macro accesses against the model runs here.
[[extra_bench]]
top = "oga_tb"
files = ["build/eco_frontend/rtl/oga_activity_timer.sv", "build/eco_frontend/rtl/oga_apb_core_port.sv",
  "build/eco_frontend/rtl/oga_apb_slave.sv", "build/eco_frontend/rtl/oga_clock_mux.sv",
  "build/eco_frontend/rtl/oga_distribution.sv", "build/eco_frontend/rtl/oga_event_sync.sv",
  "build/eco_frontend/rtl/oga_interrupt.sv", "build/eco_frontend/rtl/oga_pll_control.sv",
  "build/eco_frontend/rtl/oga_readout_fifo.sv", "build/eco_frontend/rtl/oga_readout_merge.sv",
  "build/eco_frontend/rtl/oga_reset_control.sv", "build/eco_frontend/rtl/oga_reset_sync.sv",
  "build/eco_frontend/rtl/oga_sram_128x64.sv", "build/eco_frontend/rtl/oga_sync.sv",
  "build/eco_frontend/rtl/oga_tile.sv", "build/eco_frontend/rtl/oga_tile_chain.sv",
  "build/eco_frontend/rtl/oga_tile_kernel.sv", "build/eco_frontend/rtl/oga_tile_lane.sv",
  "build/eco_frontend/rtl/oga_tile_slice.sv", "build/eco_frontend/rtl/oga_top.sv", "tb/oga_model_pkg.sv",
  "tb/oga_tb_if.sv", "tb/oga_tb_env_pkg.sv", "tb/oga_tb.sv", "tb/oga_macro_probe.sv"]
plusargs = ["+test=edges +macro_accesses +eco_velocity_busy", "+test=frames +macro_accesses +eco_velocity_busy",
  "+test=random +seed=3 +macro_accesses +verilator+rand+reset+2 +verilator+seed+37 +eco_velocity_busy"]

# ECO BENCH
# The first STATUS read after a commit must show velocity_busy, which the frozen front end never does. The bench
# reads period_ns as the reference clock's period and takes the first one given, so its run names the 10 ns
# reference ahead of the front end's 0.909 ns that sign-off appends.
[[extra_bench]]
top = "oga_eco_status_tb"
files = ["build/eco_frontend/rtl/oga_activity_timer.sv", "build/eco_frontend/rtl/oga_apb_core_port.sv",
  "build/eco_frontend/rtl/oga_apb_slave.sv", "build/eco_frontend/rtl/oga_clock_mux.sv",
  "build/eco_frontend/rtl/oga_distribution.sv", "build/eco_frontend/rtl/oga_event_sync.sv",
  "build/eco_frontend/rtl/oga_interrupt.sv", "build/eco_frontend/rtl/oga_pll_control.sv",
  "build/eco_frontend/rtl/oga_readout_fifo.sv", "build/eco_frontend/rtl/oga_readout_merge.sv",
  "build/eco_frontend/rtl/oga_reset_control.sv", "build/eco_frontend/rtl/oga_reset_sync.sv",
  "build/eco_frontend/rtl/oga_sram_128x64.sv", "build/eco_frontend/rtl/oga_sync.sv",
  "build/eco_frontend/rtl/oga_tile.sv", "build/eco_frontend/rtl/oga_tile_chain.sv",
  "build/eco_frontend/rtl/oga_tile_kernel.sv", "build/eco_frontend/rtl/oga_tile_lane.sv",
  "build/eco_frontend/rtl/oga_tile_slice.sv", "build/eco_frontend/rtl/oga_top.sv", "tests/eco/oga_eco_status_tb.sv"]
plusargs = ["+period_ns=10"]
