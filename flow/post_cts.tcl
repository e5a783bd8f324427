# Clock gate balance, port budgets and timing repair on the built tree

# The constraints count port delays from the tree's mean arrival, which exists only now,
# so they are read again once the tree is built and again once its gates have moved.
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# The ports count from the register nearest the mean arrival, chosen as the
# constraints are read, so the moved branches get their parasitics first.
estimate_parasitics -placement
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach label [array names ::clock_arrival::chosen] {
  utl::report "Clock tree: ports count from $label"
}

# SRAM hold at the fast corner, where the advance shows
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    report_checks -path_delay min -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] \
      -corner fast -format full_clock_expanded -group_path_count 1
  }
}

# Sample port hold
# At this stage the port's hold is mended to 15 ps short of the margin, and the ECO on
# the routed layout's parasitics mends the rest. In run route-4 the repairs of both
# stages left these paths 30 ps and more over their hold at sign-off, and their setup
# 38.5 ps short.
source [file join [file dirname [info script]] port_hold.tcl]
set added [port_hold_insert $block [expr {$::env(HOLD_SLACK_MARGIN) - 15.0}] port_hold]
utl::report "Sample port hold: $added SLVT buffers"
estimate_parasitics -placement
set port_nets [port_data_nets $block]
foreach net $port_nets {
  $net setDoNotTouch 1
}

repair_timing_helper
# The repair makes one pass over the hold misses, and a miss that needs several buffers
# keeps some of its miss. In run route-4 that pass left -91.7 ps and 33 ns of hold TNS
# over 11,038 endpoints, and a second pass on its database brought the worst to -16.6 ps
# with 1,341 more buffers.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach net $port_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
