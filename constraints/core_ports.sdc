# Ports on clk: sample stream, beam report, scan and core reset

set clk_edge [at_mean_arrival clk]

# Sample stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_edge -max 578 $stream_inputs
set_input_delay {*}$clk_edge -min 0 $stream_inputs
set_output_delay {*}$clk_edge -max 578 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports s_axis_tready]

# Beam report
set report_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_edge -max 400 $report_outputs
set_output_delay {*}$clk_edge -min 0 $report_outputs
set_input_delay {*}$clk_edge -max 400 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports m_axis_tready]

# Scan and test pins
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$clk_edge -max $scan_budget $scan_inputs
set_input_delay {*}$clk_edge -min 0 $scan_inputs
set_output_delay {*}$clk_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]

# Core reset
# rst_n is asynchronous. It reaches the core reset synchronizer, and in test mode the
# control flip-flops directly, so its paths to registers are bounded to one clk period
# without a hold check. Its test-mode gates to TREADY and TVALID lead to ports, and the
# tester holds the reset steady while it strobes them.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_n]
