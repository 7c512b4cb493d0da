include = "signoff/oga_top.limits.toml"
design = "designs/oga_top.json"

[files]
synth = "build/oga_top/results/asap7/oga_top/base/1_2_yosys.v"
odb = "build/oga_top/results/asap7/oga_top/eco/6_final.odb"
gds = "build/oga_top/results/asap7/oga_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oga_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oga_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/oga_top/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "oga_pll"
lef = "views/oga_pll.lef"
lib = { slow = "views/oga_pll_ss.lib", typical = "views/oga_pll_tt.lib", fast = "views/oga_pll_ff.lib" }
model = ["models/oga_pll.sv"]

[[macro]]
name = "oga_tile"
lef = "build/oga_top/abstract/oga_tile.lef"
gds = "build/oga_tile/results/asap7/oga_tile/eco/6_final.gds"
lib = { slow = "build/oga_top/abstract/oga_tile_ss.lib", typical = "build/oga_top/abstract/oga_tile_tt.lib", fast = "build/oga_top/abstract/oga_tile_ff.lib" }

[[macro]]
name = "oga_frontend"
lef = "build/oga_top/abstract/oga_frontend.lef"
gds = "build/oga_frontend/results/asap7/oga_frontend/eco/6_final.gds"
lib = { slow = "build/oga_top/abstract/oga_frontend_ss.lib", typical = "build/oga_top/abstract/oga_frontend_tt.lib", fast = "build/oga_top/abstract/oga_frontend_ff.lib" }

# PORT BUDGETS
# Scan ports carry data only in the test modes, where the tester takes half of the 10 ns test period. The
# functional mode holds scan_in low and does not time scan_out. The test modes keep the functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "detection_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "readout_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
output_ns = [0.0, 2.2]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core_port.acknowledge_toggle", "u_apb_slave.request_toggle", "u_frame_done_sync.event_toggle", "u_frame_done_sync.u_event_sync.stage[1]", "u_malformed_sync.event_toggle", "u_malformed_sync.u_event_sync.stage[1]", "u_pll.pll_lock"]
reason = "toggle synchronizers carry the APB request and acknowledge and the frame-done and malformed events between pclk and the core clock (clk_core, or ref_clk in test mode); the PLL lock is synchronized into both"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_apb_slave.request_address"]
to = ["u_apb_core_port.config_write", "u_apb_core_port.config_wdata", "u_apb_core_port.config_address"]
reason = "the request fields are held from the request toggle until its acknowledge, and the core port takes them under its request gate, which the synchronized toggle opens"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core_port.response_error", "u_apb_core_port.response_rdata"]
to = ["u_apb_slave.apb_pslverr", "u_apb_slave.apb_prdata", "apb_prdata"]
reason = "the response is held from the acknowledge toggle until the next request, and the APB slave reads it once the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_control.u_apb_core_sync.stage", "u_reset_control.u_apb_sync.stage", "u_reset_control.u_power_on_sync.stage"]
modes = ["func"]
reason = "presetn asserts the APB reset synchronizers at once and is released through them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_detection_stage.stage", "u_readout_stage.stage", "u_reset_control.u_core_pclk_sync.stage", "u_reset_control.u_core_sync.stage", "u_reset_control.u_power_on_sync.stage"]
modes = ["func"]
reason = "rst_n asserts the core reset synchronizers and the two port stages at once and is released through them"

[[crossing]]
scheme = "reset"
from = ["u_apb_slave.software_core_reset", "u_pll.pll_lock"]
modes = ["func"]
reason = "the software core reset and the loss of lock request a core reset through the same synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_pll_control.hold_reset"]
to = ["u_pll_control.u_release_sync.stage"]
modes = ["func"]
reason = "PLL_CONTROL bit 0 asserts the PLL's reset synchronizer at once and is released through its three ref_clk stages, so the PLL's reset pin is a ref_clk path"

[[crossing]]
scheme = "static"
from = ["u_pll_control.pll_enable", "u_pll_control.pll_divider"]
to = ["u_pll.pll_enable", "u_pll.pll_divider"]
reason = "the PLL's views check enable and divider against ref_clk, but they change only while the PLL is held in reset, and the reset synchronizer releases it at least two ref_clk periods after the write; each wire is bounded to one pclk period"

[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so in capture mode the tester holds both resets, and every clock is ref_clk or pclk from the tester"

# MACRO ACCESS BENCH
# The sign-off bench may not reach inside the design, so the count of macro accesses against the model runs here.
[[extra_bench]]
top = "oga_tb"
files = ["tb/oga_model_pkg.sv", "tb/oga_tb_if.sv", "tb/oga_tb_env_pkg.sv", "tb/oga_tb.sv", "tb/oga_macro_probe.sv"]
plusargs = ["+test=edges +macro_accesses", "+test=frames +macro_accesses",
  "+test=random +seed=3 +macro_accesses +verilator+rand+reset+2 +verilator+seed+37"]
