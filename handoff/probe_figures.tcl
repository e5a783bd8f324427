# Probe figures of a timing model or of the full netlist, in ps
# With the probe input's delay at 0 and no uncertainty, setup is the period less the
# setup slack and hold is the hold slack negated, so each is what the input needs before
# or after the clock edge at the clock pin. Output is the latest arrival at the probe
# output after that edge.

proc probe_figures {port output clock} {
  set period [get_property [get_clocks $clock] period]
  set figures {}
  foreach {name check} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $check]
    if {![llength $paths]} {
      fail "no $name path from $port"
    }
    set slack [get_property [lindex $paths 0] slack]
    dict set figures $name [expr {$name eq "setup" ? $period - $slack : -$slack}]
  }
  set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $output] -path_delay max]
  if {![llength $paths]} {
    fail "no path from $clock to $output"
  }
  dict set figures output [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
  return $figures
}
