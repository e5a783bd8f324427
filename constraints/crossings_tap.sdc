# Crossings between clk and tck

# The BIST run bit enters clk through a two-flop synchronizer, and the BIST status is
# held in clk while its done bit is synchronized into tck. Each path is bounded to one
# clk period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
