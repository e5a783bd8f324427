# Ports on pclk: APB and its reset

set pclk_edge [at_mean_arrival pclk]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 4500 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 4500 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# APB reset
# presetn is asynchronous. It reaches the reset synchronizers on pclk and on clk, and in
# test mode their flip-flops directly, so its paths to registers are bounded to one clk
# period without a hold check. Its test-mode gates to PREADY and TREADY lead to ports,
# and the tester holds the reset steady while it strobes them.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports presetn] -to [all_registers]
set_false_path -hold -from [get_ports presetn]
