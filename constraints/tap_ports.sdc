# Ports on tck: test access port and its reset

set tck_edge [at_mean_arrival tck]
set tap_budget [expr {0.4 * 40000}]

# TAP
# TDO leaves on the falling edge of tck and is taken by the tester on the rising edge.
set_input_delay {*}$tck_edge -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_edge -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tap_tdo]

# TAP reset
# trst_n is asynchronous and clears the TAP flip-flops directly. It is bounded to a
# quarter of the tck period without a hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
