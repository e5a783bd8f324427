# Timing ECO on the routed database: the route

# The router here does not keep the wires already in the database: it routed every net
# from its guide over its old wires and stopped at 2.7 million markers. So every signal
# wire goes, the guides stay, and the whole design is routed again, then the fill goes
# back in. The session reads the database alone, without Liberty or constraints, since
# with the timing views loaded it reached the machine's 47 GB.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::report "ECO route: wires of $cleared nets cleared"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_repaired.sdc $::env(RESULTS_DIR)/5_route.sdc
