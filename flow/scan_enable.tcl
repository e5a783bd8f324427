# Report: scan_en to the scan flip-flops and clock gates in the shift mode, slow and fast corners

# Usage, from the top Makefile: make scan-enable [CHECK_ODB=path CHECK_SPEF=path]. The
# settle time is how long before a capture's launch edge scan_en must have changed at its
# pin: the shift period less the latest change that still meets setup at every load.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

proc scan_enable_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(CHECK_SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}
scan_enable_parasitics
set ::clock_tree_built 1
source constraints/shift.sdc
set_propagated_clock [all_clocks]
scan_enable_parasitics

# Loads
set loads [llength [sta::find_timing_paths -from [get_ports scan_en] -path_delay max -corner slow \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
if {$loads == 0} {
  error "scan-enable: no timed path from scan_en in the shift mode"
}
puts "Timed endpoints from scan_en: $loads"

# Worst paths
foreach {delay corner} {max slow min fast} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner \
    -group_path_count 1]
  if {![llength $paths]} {
    error "scan-enable: no $delay path from scan_en at the $corner corner"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "Worst %s slack from scan_en at the %s corner: %.1f ps" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
  if {$delay eq "max"} {
    set settle [expr {$clk_period - $scan_budget - $slack}]
  }
  report_checks -from [get_ports scan_en] -path_delay $delay -corner $corner \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}
puts [format "scan_en settle time before a capture launch edge: %.1f ps (shift period %.0f ps, input budget %.0f ps)" \
  $settle $clk_period $scan_budget]
