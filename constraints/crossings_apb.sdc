# Crossings between clk and pclk

# The configuration and status cross in four-phase handshakes whose request and
# acknowledge pass two-flop synchronizers and whose data is held until the far side has
# taken it. Each path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
