# Clock gate balance, port budgets and timing repair on the built tree

# The constraints count port delays from the tree's mean arrival, which exists only now,
# so they are read again once the tree is built and again once its gates have moved.
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM hold at the fast corner, where the advance shows
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    report_checks -path_delay min -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] \
      -corner fast -format full_clock_expanded -group_path_count 1
  }
}

repair_timing_helper
# The repair makes one pass over the hold misses, and a miss that needs several buffers
# keeps some of its miss. In run route-4 that pass left -91.7 ps and 33 ns of hold TNS
# over 11,038 endpoints, and a second pass on its database brought the worst to -16.6 ps
# with 1,341 more buffers.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
