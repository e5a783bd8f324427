name,figure,value
beam_selector,bench_lane_duty_pct,100
beam_selector,bench_power_from_ns,7564.7
beam_selector,bench_power_to_ns,8698.04
beam_selector,bench_symbol_cycles,19759
beam_selector,cell_area_um2,17783.1
beam_selector,core_area_um2,56384.9
beam_selector,die_area_um2,58485.4
beam_selector,excepted_endpoints,2701
beam_selector,exceptions,23
beam_selector,hold_slack_ns,0.005911
beam_selector,max_delays_ns,10.8889
beam_selector,period_ns,0.88889
beam_selector,power_mw,103.815
beam_selector,setup_slack_ns,0.007655
beam_selector,synth_cells,107442
beam_selector,timed_endpoints,189811
beam_selector,wire_length_um,675820
