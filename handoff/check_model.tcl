# Read-back of one timing model in OpenSTA, and its setup figure for the probe port
# against the full netlist's at the same mode and corner

set port $::env(HANDOFF_PROBE_PORT)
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

# Setup figure
set figures [open [file join $work $run.figures]]
lassign [gets $figures] period derated plain
close $figures
# The model's checks count from its clock pin, with the block's clock tree inside them.
# With an ideal clock OpenSTA would take that tree's delay off again, so the clock is
# propagated, as it is on a chip with its tree built.
create_clock -name $clock -period $period [get_ports $clock]
set_propagated_clock [get_clocks $clock]
set_input_delay 0 -clock $clock [get_ports $port]
set paths [find_timing_paths -from [get_ports $port] -path_delay max]
if {![llength $paths]} {
  fail "model $run has no setup arc from $port"
}
set figure [expr {$period - [get_property [lindex $paths 0] slack]}]
puts [format "Setup of %s at %s: model %.2f ps, full netlist %.2f ps without derates (%.2f ps with)" \
  $port $run $figure $plain $derated]
if {abs($figure - $plain) > $tolerance} {
  fail [format "model %s differs from the full netlist by %.2f ps on %s" $run [expr {$figure - $plain}] $port]
}
puts "Model $run agrees within $tolerance ps"
