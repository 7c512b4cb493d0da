source constraints/oga_top/test_clocks.sdc

# Capture mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_enable]

source constraints/oga_top/ports.sdc
source constraints/oga_top/scan_ports.sdc
