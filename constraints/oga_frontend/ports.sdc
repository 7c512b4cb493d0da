set period [get_property [get_clocks clk_core] period]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# DETECTION LINK
# The top's pins take 380 ps in and out, and the front end's west edge lies at those pins.
# 47% of the period is that budget plus about 45 ps for the wire and gate in the top.
# detection_valid gets 55%. In the top it passes the port buffer, a hold buffer for the test modes and the AND3
# that qualifies it. The queue-entry clock gates that it enables sit at the root of the front end's tree, about
# 135 ps ahead of the mean register arrival that the budget counts from, so the valid has the least time of any
# input. In top-eco-13 it reached the front end's pin at 53.6% of the period, 2.1 ps late at SS, at a 51% budget
# (Closure of the first full pass, section What is left). Its minimum is -20 ps in every mode: in top-eco-13 the
# valid reached the queue's write pointer 3.3 ps inside the hold window at FF in shift and capture. The top cannot
# delay it for hold without the setup miss above, so the front end takes both.
set_input_delay -max [expr {0.47 * $period}] {*}$outside [get_ports detection_data]
set_input_delay -max [expr {0.55 * $period}] {*}$outside [get_ports detection_valid]
set_input_delay -min 0 {*}$outside [get_ports detection_data]
set_input_delay -min -20 {*}$outside [get_ports detection_valid]
set_output_delay -max [expr {0.47 * $period}] {*}$outside [get_ports detection_ready]
set_output_delay -min 0 {*}$outside [get_ports detection_ready]

# CONFIGURATION PORT
# The core side of the APB crossing sits below the south edge and is registered on both ends.
set_input_delay -max [expr {0.50 * $period}] {*}$outside [get_ports config_* -filter "direction == input"]
set_input_delay -min 0 {*}$outside [get_ports config_* -filter "direction == input"]
set_output_delay -max [expr {0.50 * $period}] {*}$outside [get_ports config_* -filter "direction == output"]
set_output_delay -min 0 {*}$outside [get_ports config_* -filter "direction == output"]

# COMMANDS AND CONSTANTS
# The top's distribution register lies beside the east edge and leaves from there to every tile.
# Half the period covers the wire to it and its setup.
set_output_delay -max [expr {0.50 * $period}] {*}$outside [get_ports {command_* constant_*}]
set_output_delay -min 0 {*}$outside [get_ports {command_* constant_*}]

# FRAME CONTROL
# The readout merge is at the far east of the die, so its start and done pulses get 60% of the period in the top.
set_input_delay -max [expr {0.60 * $period}] {*}$outside [get_ports frame_readout_done]
set_input_delay -min 0 {*}$outside [get_ports frame_readout_done]
set_output_delay -max [expr {0.60 * $period}] {*}$outside [get_ports frame_readout_start]
set_output_delay -min 0 {*}$outside [get_ports frame_readout_start]

# frame_active enables the front end's own root clock gate, which is checked at the root, ahead of this level's tree.
# The top reaches the gate through one OR gate, so its side needs only that gate, the wire and the gate's setup.
set_output_delay -max [expr {0.45 * $period}] {*}$outside [get_ports frame_active]
set_output_delay -min 0 {*}$outside [get_ports frame_active]

# The event pulses enter toggle registers in the top's south-west corner.
set_output_delay -max [expr {0.50 * $period}] {*}$outside [get_ports {frame_done frame_malformed}]
set_output_delay -min 0 {*}$outside [get_ports {frame_done frame_malformed}]

# RESET
# The top's reset synchronizer drives it across the top, and the front end needs 60% of the period to fan it out.
set_input_delay -max [expr {0.40 * $period}] {*}$outside [get_ports rst_n]
set_input_delay -min 0 {*}$outside [get_ports rst_n]

# SCAN
# Scan ports join registers of the neighbouring level's chain, so the period is split in half.
set_input_delay -max [expr {0.50 * $period}] {*}$outside [get_ports {scan_in scan_enable}]
set_input_delay -min 0 {*}$outside [get_ports {scan_in scan_enable}]
set_output_delay -max [expr {0.50 * $period}] {*}$outside [get_ports scan_out]
set_output_delay -min 0 {*}$outside [get_ports scan_out]
