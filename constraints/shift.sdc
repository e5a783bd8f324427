# Scan shift: clk and pclk at 100 MHz in phase

set clk_period 10000
source constraints/clocks.sdc

# scan_en is left free here, so that its paths to every scan flip-flop's SE pin and every
# clock gate's TE pin are timed at the 10 ns shift clock. The tester changes it only
# between shift cycles, and the capture mode that follows holds it low.

# Test mode holds the resets at their pins throughout a scan test.
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/core_ports.sdc
source constraints/scan_chain15.sdc
source constraints/apb_ports.sdc
source constraints/tap_ports.sdc
source constraints/crossings_tap.sdc
source constraints/derates.sdc

# Configuration and status crossings in shift
# No scan path runs from pclk to clk, since the lockup latch leads from clk into the
# pclk flops. The only pclk-to-clk paths are the functional inputs of the configuration
# and status crossings, which a raised scan_en deselects, so they keep the 10 ns setup
# bound and carry no hold check. The clk-to-pclk direction, with the lockup latch, keeps
# its hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
