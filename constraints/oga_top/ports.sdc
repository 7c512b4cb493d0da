# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# DETECTION LINK
# The source runs on clk_out_west and its budget counts from the mean arrival of the core clock.
set core_outside [at_mean_arrival $core_clock]
set_input_delay -max 380 {*}$core_outside [get_ports {detection_valid detection_data*}]
set_input_delay -min 0 {*}$core_outside [get_ports {detection_valid detection_data*}]
set_output_delay -max 380 {*}$core_outside [get_ports detection_ready]
set_output_delay -min 0 {*}$core_outside [get_ports detection_ready]

# READOUT LINK
set_input_delay -max 450 {*}$core_outside [get_ports readout_ready]
set_input_delay -min 0 {*}$core_outside [get_ports readout_ready]
set_output_delay -max 450 {*}$core_outside [get_ports {readout_valid readout_data* readout_last}]
set_output_delay -min 0 {*}$core_outside [get_ports {readout_valid readout_data* readout_last}]

# APB AND INTERRUPT
set apb_outside [at_mean_arrival pclk]
set_input_delay -max 2200 {*}$apb_outside [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay -min 0 {*}$apb_outside [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay -max 2200 {*}$apb_outside [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay -min 0 {*}$apb_outside [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

set pclk_period [get_property [get_clocks pclk] period]

# APB CROSSING AND EVENTS
# Toggle synchronizers carry the APB request into the core and the acknowledge and events back, with the
# address, data and response held stable meanwhile. One core period keeps each held field ahead of its toggle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks $core_clock]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clock] -to [get_clocks pclk]

# Both directions are asynchronous, so hold between them is meaningless.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks pclk]

# ASYNCHRONOUS RESETS
# rst_n and presetn assert every reset synchronizer and the two port stages at once, and are released
# through the synchronizers. The bound keeps the assertion within one core period across the die.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n presetn}]

# A reset pin is not sampled by a clock, so hold does not apply.
set_false_path -hold -from [get_ports {rst_n presetn}]

# PLL CONTROL AND LOCK
# The PLL's views check its reset, enable and divider against ref_clk and launch the lock from ref_clk. A ref_clk
# synchronizer releases the reset, so the reset pin meets its recovery and removal checks as a ref_clk path. The
# synchronizer is cleared at once from pclk, within one pclk period, and its later stages take a release at any
# phase of ref_clk, so removal at its clear pins does not apply.
set pll_release_stages [get_cells u_pll_control.u_release_sync.stage*]
set_max_delay -ignore_clock_latency $pclk_period -from [get_clocks pclk] -to $pll_release_stages
set_false_path -hold -from [get_clocks pclk] -to $pll_release_stages

# Enable and divider change only while the PLL is held in reset, at least two ref_clk periods before the
# synchronizer releases it. One pclk period keeps them settled well ahead of that, and hold does not apply.
set_max_delay -ignore_clock_latency $pclk_period -to [get_pins {u_pll/pll_enable u_pll/pll_divider[*]}]
set_false_path -hold -to [get_pins {u_pll/pll_enable u_pll/pll_divider[*]}]

# The lock feeds the core reset request and the pclk lock synchronizer, and is bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -through [get_pins u_pll/pll_lock]

# It ends on synchronizers, so hold does not apply.
set_false_path -hold -through [get_pins u_pll/pll_lock]
