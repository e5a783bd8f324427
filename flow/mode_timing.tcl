# Timing of a placed database in one mode at the slow corner

# Usage, from the top Makefile: make mode-timing [CHECK_ODB=path]. The mode's own
# constraints are read, with parasitics estimated from the placement.
set mode $::env(TIMING_MODE)
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

puts "Mode $mode at the slow corner"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint -sort_by_slack -format short
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {fanout capacitance slew} -digits 1

# Threshold voltage mix
set total 0
set by_vt [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr by_vt $vt
    incr total
  }
}
dict for {vt count} $by_vt {
  puts [format "Cells %sVT: %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
