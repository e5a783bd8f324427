# Read-back of one timing model in OpenSTA, and its probe figures against the full
# netlist's at the same mode and corner

set port $::env(HANDOFF_PROBE_PORT)
set output $::env(HANDOFF_PROBE_OUTPUT)
set clock $::env(HANDOFF_PROBE_CLOCK)
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set work $::env(HANDOFF_CHECK_WORK)
set run $::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)

proc fail {reason} {
  puts "FAIL: $reason"
  exit 1
}

if {[catch {read_liberty $::env(HANDOFF_LIB_FILE)} message]} {
  fail "model $run cannot be read: $message"
}
if {![llength [get_lib_cells -quiet */beam_selector]]} {
  fail "model $run has no cell beam_selector"
}

# Wrapper
# A module with the block's ports, taken from the netlist, around one instance of the
# model.
set netlist [open $::env(HANDOFF_NETLIST)]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
set model_pins [llength [get_lib_pins -quiet */beam_selector/*]]
set wrapper [open [file join $work $run.probe.v] w]
puts $wrapper "module handoff_probe ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  beam_selector block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
if {[catch {read_verilog [file join $work $run.probe.v]; link_design handoff_probe} message]} {
  fail "model $run does not take the netlist's ports: $message"
}
puts "Model $run: [llength $names] port groups, $model_pins Liberty pins"

# Figures of the full netlist
if {[catch {open $::env(HANDOFF_FIGURES_FILE)} figures]} {
  fail "no figures of the full netlist for $run: $figures"
}
set full [join [lsearch -all -inline -not [split [read $figures] \n] #*]]
close $figures
if {[catch {dict get $full plain output}] || [catch {dict get $full derated output}]} {
  fail "figures of the full netlist for $run cannot be read"
}

# Probe figures
# As in the full netlist, the probe ports have no driving cells and the probe output
# no load. The model's checks count from its clock pin, with the block's clock tree
# inside them. With an ideal clock OpenSTA would take that tree's delay off again, so
# the clock is propagated, as it is on a chip with its tree built.
create_clock -name $clock -period [dict get $full period] [get_ports $clock]
set_propagated_clock [get_clocks $clock]
set_input_delay 0 -clock $clock [get_ports $port]
set_output_delay 0 -clock $clock [get_ports $output]
source [file join [file dirname [info script]] probe_figures.tcl]
set model [probe_figures $port $output $clock]

set differences 0
foreach {name label} [list setup "setup of $port" hold "hold of $port" output "delay from $clock to $output"] {
  set figure [dict get $model $name]
  set plain [dict get $full plain $name]
  puts [format "%s at %s: model %.2f ps, full netlist %.2f ps without derates (%.2f ps with)" \
    [string totitle $label 0 0] $run $figure $plain [dict get $full derated $name]]
  if {abs($figure - $plain) > $tolerance} {
    puts [format "FAIL: model %s differs from the full netlist by %.2f ps in the %s" \
      $run [expr {$figure - $plain}] $label]
    incr differences
  }
}
if {$differences} {
  exit 1
}
puts "Model $run agrees within $tolerance ps"
