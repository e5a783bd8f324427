# Read-back of the netlist, SPEF and SDC of one mode at one corner, and the setup figure
# of one port in the full netlist, for the timing model's check

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set port $::env(HANDOFF_PROBE_PORT)
set clock $::env(HANDOFF_PROBE_CLOCK)
set work $::env(HANDOFF_CHECK_WORK)

proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

source [file join [file dirname [info script]] corner_liberty.tcl]
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Netlist
if {[catch {read_verilog $::env(HANDOFF_NETLIST)} message]} {
  fail "netlist cannot be read: $message"
}
if {[catch {link_design beam_selector} message]} {
  fail "netlist does not link: $message"
}

# Parasitics
# Unused inputs and the clock tree's dummy loads drive nothing and have no wire. Every
# other driver must be annotated.
if {[catch {read_spef $::env(HANDOFF_SPEF_FILE)} message]} {
  fail "SPEF cannot be read: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} {
  fail "no parasitic annotation report"
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[llength [get_ports -quiet $name]]} {
    set driver [get_ports $name]
    set net [get_nets -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $driver]
  }
  if {![llength $driver] || ($net ni {"" NULL}
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
         + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    puts "  no parasitics: $name"
    incr bare
  }
}
if {$bare} {
  fail "SPEF $corner leaves $bare loaded nets without parasitics"
}
puts "SPEF $corner: every loaded net annotated"

# Constraints
# The probe port's input delays are left out of the copy that is read and set again at
# the clock edge, because OpenSTA cannot replace an input delay with a reference pin.
set copy [file join $work ${mode}_$corner.sdc]
set source [open $::env(HANDOFF_SDC_FILE)]
set probe [open $copy w]
set left_out 0
set target "\[get_ports {$port}\]"
while {[gets $source line] >= 0} {
  if {[string match {set_input_delay *} $line] && [string first $target $line] >= 0} {
    incr left_out
    continue
  }
  puts $probe $line
}
close $source
close $probe
if {[catch {read_sdc $copy} message]} {
  fail "SDC of $mode at $corner cannot be read: $message"
}
if {![llength [get_clocks -quiet $clock]]} {
  fail "SDC of $mode at $corner has no clock $clock"
}
puts "SDC $mode $corner: [llength [all_clocks]] clocks, $left_out input delays of $port set again"

# Setup figure of the probe port
# The figure is the data delay from the port less the capture clock's latency, plus the
# setup time. For an input delay of 0 and no uncertainty it is the period less the slack.
set_input_delay 0 -clock $clock [get_ports $port]
set_clock_uncertainty -setup 0 [get_clocks $clock]
set period [get_property [get_clocks $clock] period]
proc setup_figure {} {
  global port period
  set paths [find_timing_paths -from [get_ports $port] -path_delay max]
  if {![llength $paths]} {
    fail "no setup path from $port"
  }
  return [expr {$period - [get_property [lindex $paths 0] slack]}]
}
set derated [setup_figure]
unset_timing_derate
set plain [setup_figure]
puts [format "Full netlist, %s at %s, %s: setup %.2f ps with derates, %.2f ps without" \
  $mode $corner $port $derated $plain]

set figures [open [file join $work ${mode}_$corner.figures] w]
puts $figures "$period $derated $plain"
close $figures
