# SCAN PORTS
# The chains carry data only while the tester shifts them, with ref_clk through the clock mux and pclk for the
# last chain, so the ports are timed against those clocks and each side gets half the period.
set scan_outside [at_mean_arrival ref_clk]
set scan_period [get_property [get_clocks ref_clk] period]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay -max [expr {0.5 * $scan_period}] {*}$scan_outside [get_ports $core_scan_in]
set_input_delay -min 0 {*}$scan_outside [get_ports $core_scan_in]
set_output_delay -max [expr {0.5 * $scan_period}] {*}$scan_outside [get_ports $core_scan_out]
set_output_delay -min 0 {*}$scan_outside [get_ports $core_scan_out]

set pclk_scan_outside [at_mean_arrival pclk]
set_input_delay -max [expr {0.5 * $pclk_period}] {*}$pclk_scan_outside [get_ports {scan_in[15]}]
set_input_delay -min 0 {*}$pclk_scan_outside [get_ports {scan_in[15]}]
set_output_delay -max [expr {0.5 * $pclk_period}] {*}$pclk_scan_outside [get_ports {scan_out[15]}]
set_output_delay -min 0 {*}$pclk_scan_outside [get_ports {scan_out[15]}]
