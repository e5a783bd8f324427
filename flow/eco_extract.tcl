# Timing ECO on the routed database: the extraction of one pass

# The routed database is extracted with the rules and via resistances that sign-off uses,
# and only the SPEF is kept. The extraction reorders each net's wire in the database, and
# the detailed router then read the reordered wires with markers all over them (15,473
# in a 40 um square where the route had left 2, and 1,275,000 a third of the way through
# its first pass): so the session that repairs and writes the database reads this SPEF
# and never extracts.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_pass $::env(ECO_PASS)
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_${eco_pass}.spef
