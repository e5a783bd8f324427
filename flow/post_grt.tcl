# Setup repair on global-route parasitics

# The flow's own repair at this step also repairs hold, one buffer and one incremental
# route at a time, which would take hours at this size. Hold is repaired after the tree
# and again in the ECO stage on the routed layout's own parasitics, so only setup and
# the electrical limits are repaired here.
estimate_parasitics -global_routing
global_route -start_incremental
# The routed wires came out longer than the estimate, and 24 to 29 data pins then passed
# the 0.32 ns slew limit at the typical and fast corners, so slew and load keep a margin.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
# The incremental route keeps every other net in place and left overflow around the
# repaired nets (GRT-0116), so the design is then routed again whole, with the flow's
# own overflow iterations.
global_route -end_incremental -allow_congestion
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
