# Port budgets against the built tree, then timing repair

# The constraints count port delays from the tree's mean arrival, which exists only
# now, so they are read again before the repair that the clock tree step skips.
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
