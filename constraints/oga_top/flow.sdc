source constraints/oga_top/clocks.sdc

# test_mode and scan_enable stay free here, so that the flow times and repairs shift paths through the
# open clock gates. ref_clk then reaches the core through the clock mux as well as clk_core.
# The mux passes only one of them at a time.
set_clock_groups -logically_exclusive -group {clk_core clk_out_west clk_out_east} -group ref_clk

source constraints/oga_top/ports.sdc
source constraints/oga_top/scan_ports.sdc

# In the test modes the link inputs count from ref_clk's mean arrival, which differs from clk_core's, so their
# hold is repaired against both.
set test_outside [at_mean_arrival ref_clk]
set_input_delay -min 0 -add_delay {*}$test_outside [get_ports {detection_valid detection_data* readout_ready}]

# With test_mode free, ref_clk also clocks the core registers that cross to pclk. Same bound as for clk_core.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks ref_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ref_clk] -to [get_clocks pclk]

# Asynchronous in both directions, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks pclk]
