# Buffers on input ports that the flow holds by case analysis
#
# The flow's constraints hold test_mode at 0, so neither the port buffering of the
# floorplan nor any repair touches its net, and the port drove its five loads across
# 270 um of wire with a slew of 0.464 ns at the slow corner (sign-off of run route-3,
# against Liberty's 0.32 ns). Here each such port gets a chain of buffers from its pin
# towards the centre of its loads, at most port_buffer_step_um apart, and the last
# buffer drives the loads. Sourced from the clock-tree hook, ahead of its detailed
# placement, which legalizes the new cells. The flow sources hooks inside a procedure,
# so the settings are global.

set ::port_buffer_ports {test_mode}
set ::port_buffer_cell BUFx4f_ASAP7_75t_R
set ::port_buffer_step_um 60.0

proc port_buffer_chain {port_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port_buffers: no port $port_name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    error "port_buffers: port $port_name drives nothing"
  }

  # Pin and the centre of the loads, in um
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set cx 0.0
  set cy 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set cx [expr {$cx / [llength $loads]}]
  set cy [expr {$cy / [llength $loads]}]

  # Points along the L from the pin (first across the pin's edge, then along it) to
  # the centre, the last one at the centre. The pin sits on the die edge, so the
  # first buffer goes one step inside.
  set length [expr {abs($cx - $px) + abs($cy - $py)}]
  set count [expr {max(1, int(ceil($length / $::port_buffer_step_um)))}]
  set points {}
  for {set i $count} {$i >= 1} {incr i -1} {
    set along [expr {$length * $i / $count}]
    set leg1 [expr {abs($cy - $py)}]
    if {$along <= $leg1} {
      set x $px
      set y [expr {$py + ($cy > $py ? $along : -$along)}]
    } else {
      set x [expr {$px + ($cx > $px ? 1 : -1) * ($along - $leg1)}]
      set y $cy
    }
    lappend points [list $x $y]
  }

  # Insert from the loads back towards the port: each buffer takes over every load of
  # the port's net, so the first one inserted drives the loads and the last one sits
  # next to the pin.
  set index 0
  foreach point $points {
    set buffer_name "port_buffer_${port_name}_$index"
    # insert_buffer appends a number to the names that it is given
    set sta_inst [insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell \
      -location $point -buffer_name $buffer_name -net_name "${port_name}_buffered_$index"]
    if {$sta_inst eq "" || $sta_inst eq "NULL"} {
      error "port_buffers: $buffer_name was not inserted"
    }
    set net [$bterm getNet]
    puts [format "port_buffers: %s at (%.1f, %.1f) um" [get_full_name $sta_inst] {*}$point]
    incr index
  }

  # The port's net must now hold the pin and one buffer input only
  set port_loads [$net getITerms]
  if {[llength $port_loads] != 1} {
    error "port_buffers: port $port_name still drives [llength $port_loads] pins"
  }
  puts [format "port_buffers: %s, %d loads, %.1f um to their centre, %d buffers" \
    $port_name [llength $loads] $length $count]
}

foreach port_name $::port_buffer_ports {
  port_buffer_chain $port_name
}
