source constraints/oga_top/test_clocks.sdc

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_enable]

source constraints/oga_top/ports.sdc
source constraints/oga_top/scan_ports.sdc
