# Timing ECO on the routed database: the route of a full repair

# The repair's session left the nets whose pins changed without wires and with new
# guides. This session clears every other signal wire too and routes the whole design
# again from the guides, then puts the fill back. An incremental route, in which every
# other net keeps its wires, was tried in run route-6: once the extraction no longer
# shared the repair's session (flow/eco_extract.tcl), its first passes routed 4,454 nets
# and left 773 markers, but its third pass stopped with DRT-1231 (a pin without an
# access point) on a register whose net the repair had not touched, 51 minutes in. So
# the route stays whole, and the passes after it mend what it moves by swaps that need
# no route (flow/eco_swap.tcl). The session reads the database alone, without Liberty or
# constraints, since with the timing views loaded it reached the machine's 47 GB.
source $::env(SCRIPTS_DIR)/util.tcl
set eco_pass $::env(ECO_PASS)
read_db $::env(RESULTS_DIR)/5_4_eco_${eco_pass}_repaired.odb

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
utl::report "ECO route: pass $eco_pass, wires of $cleared more nets cleared"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_${eco_pass}_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_5_eco_${eco_pass}.odb
