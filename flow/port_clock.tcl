# Report: clock arrival at the sample port's input registers against the port's reference
# register, and their hold and setup paths, at the fast and slow corners

# Usage, from the top Makefile: make port-clock [CHECK_ODB=path]. The flow's constraints
# are read with the tree built, so the ports count from the register nearest the mean
# clock arrival, and parasitics are estimated from the placement with the clock wires on
# M5, as in the clock-tree stage, or read from CHECK_SPEF for both corners on a routed
# database. This is a report for reading: it judges nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The port delays count from the register nearest the mean arrival, which is chosen
# when the constraints are read, so the parasitics come first. A load set by the
# constraints is timed only once the parasitics are read again.
proc port_clock_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(CHECK_SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}
port_clock_parasitics
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
port_clock_parasitics
foreach label [array names ::clock_arrival::chosen] {
  puts "Reference register: $label"
}

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {ingest.pin_[du]*_q*} [$inst getName]]} {
    set pin [sta::find_pin "[$inst getName]/D"]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
}
if {![llength $pins]} {
  error "port-clock: no input register of the sample port found"
}
puts "Sample port input registers: [llength $pins]"
report_checks -path_delay min -corner fast -to $pins -group_path_count 8 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -corner slow -to $pins -group_path_count 8 -endpoint_path_count 1 \
  -format end -digits 1
set paths [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 1]
set endpoint [get_property [lindex $paths 0] endpoint]
foreach {delay corner} {min fast max slow} {
  report_checks -path_delay $delay -corner $corner -to $endpoint -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
}
