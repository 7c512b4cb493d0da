source constraints/oga_top/clocks.sdc

# Functional mode selects the PLL clock and holds scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# With scan_enable low nothing that enters at scan_in is captured, so the scan inputs are held low too.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/oga_top/ports.sdc

# scan_out shows no functional data, so its paths are false here. Each port keeps a reference in its chain's
# clock, and is timed at the test clock in the shift and capture modes.
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay 0 {*}$core_outside [get_ports $core_scan_out]
set_output_delay 0 {*}$apb_outside [get_ports {scan_out[15]}]
set_false_path -to [get_ports {scan_out[*]}]
