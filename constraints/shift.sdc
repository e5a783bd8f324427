# Scan shift: clk and pclk at 100 MHz in phase

set clk_period 10000
source constraints/clocks.sdc

# Shift mode holds the scan enable high, so every scan flip-flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the resets at their pins throughout a scan test.
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/core_ports.sdc
source constraints/apb_ports.sdc
source constraints/tap_ports.sdc
source constraints/crossings_tap.sdc
source constraints/derates.sdc
