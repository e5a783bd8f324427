# Constraints of one mode at one corner as sign-off applies them

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] corner_liberty.tcl]

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints as sign-off applies them
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints find only with the tree built and the parasitics read. The SPEF is read
# again afterwards because the arrival search leaves each net's reduced model in place,
# and a load set after it would otherwise be missed.
set ::clock_tree_built 1
source [file join $::env(HANDOFF_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

puts "Mode $mode at the $corner corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
