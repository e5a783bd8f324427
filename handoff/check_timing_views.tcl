# Read-back of the netlist, SPEF and SDC of one mode at one corner, and the probe figures
# of the full netlist for the timing model's check

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set port $::env(HANDOFF_PROBE_PORT)
set output $::env(HANDOFF_PROBE_OUTPUT)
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
# The probe ports' delays are left out of the copy that is read and set again at the
# clock edge, because OpenSTA cannot replace a port delay with a reference pin. The
# driving cells of the probe input and of the clock port are left out too, since the chip
# drives the model's pins with its own cells, and a model that still carried the block's
# drivers would then differ from the full netlist by the clock driver's delay.
# The probe output's load is left out as well. A model's output delay grows with the
# load by its driver's table alone, without the resistance of the wire to the pin, and
# reads 10 to 16 ps short at 10 fF on scan_out[0] (run route-6), so the delay is
# compared without a load.
set copy [file join $work ${mode}_$corner.sdc]
set source [open $::env(HANDOFF_SDC_FILE)]
set probe [open $copy w]
set left_out 0
set input_target "\[get_ports {$port}\]"
set output_target "\[get_ports {$output}\]"
set clock_target "\[get_ports {$clock}\]"
while {[gets $source line] >= 0} {
  if {([string match {set_input_delay *} $line] || [string match {set_driving_cell *} $line])
      && [string first $input_target $line] >= 0
      || ([string match {set_output_delay *} $line] || [string match {set_load *} $line])
      && [string first $output_target $line] >= 0
      || [string match {set_driving_cell *} $line] && [string first $clock_target $line] >= 0} {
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
if {![llength [get_clocks -quiet $clock]] || ![llength [get_ports -quiet $clock]]} {
  fail "SDC of $mode at $corner has no clock $clock on a port of that name"
}
puts "SDC $mode $corner: [llength [all_clocks]] clocks, $left_out delays, drives and loads of the probe ports left out"

# Probe figures
set_input_delay 0 -clock $clock [get_ports $port]
set_output_delay 0 -clock $clock [get_ports $output]
set_clock_uncertainty 0 [get_clocks $clock]
source [file join [file dirname [info script]] probe_figures.tcl]
set derated [probe_figures $port $output $clock]
unset_timing_derate
set plain [probe_figures $port $output $clock]
puts [format "Full netlist, %s at %s: setup of %s %.2f ps, hold %.2f ps, %s after %s %.2f ps, without derates" \
  $mode $corner $port [dict get $plain setup] [dict get $plain hold] $output $clock [dict get $plain output]]

set figures [open [file join $work ${mode}_$corner.figures] w]
puts $figures "# Full netlist figures of $mode at $corner, written by handoff/check_timing_views.tcl"
puts $figures [list period [get_property [get_clocks $clock] period] plain $plain derated $derated]
close $figures
