# Patch on the routed database: slew limits and the port window

# The timing ECO (flow/eco.tcl) mends setup and hold. Two sign-off checks that it does not
# read are mended here, on its result and on that result's own extraction:
#
# - Slew. The ECO's repair_design reads no extraction (it falls back to wire-load
#   models, EST-0027), so a net whose routed wire is too long for its driver can pass it:
#   in run repair-1, the 230 um net from the test_mode inverter to the reset bypass
#   multiplexers stood at 0.75 ns against the limit of 0.32 ns. Each net over the limit
#   on the extraction gets the resizer's net repair (step 1 below).
# - The port window. Sign-off holds each register on a path from an input port or to an
#   output port within 5% of the period (44.4 ps) of the clock's mean arrival, at every
#   corner. The tree stage sets their clock by the placement's estimate of the clock
#   wires, and in run repair-1 the routed clock landed ten of them (sample port and SRAM
#   read registers) up to 47.4 ps ahead of the mean. Each port register more than
#   PATCH_WINDOW_PS ahead of the mean at any corner gets a clock buffer in front of it,
#   one for the registers of a clock net, until it is inside. A register late of the
#   window can't be mended by a buffer and is reported.
#
# The hold that a delayed capture loses is mended after: the sample port's inputs with
# SLVT buffers (flow/port_hold.tcl), the rest by repair_timing, both to the ECO's guard.
# Setup misses left after that get threshold-voltage swaps (flow/eco_swap.tcl). New and
# resized cells are legalised with every other cell held; the nets whose pins changed
# lose their wires and get guides, and flow/eco_patch_route.tcl routes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATCH_INPUT).odb $::env(PATCH_INPUT).sdc
utl::report "Patch: on $::env(PATCH_INPUT).odb"

set patch_guard $::env(ECO_GUARD_PS)
set patch_window $::env(PATCH_WINDOW_PS)
set patch_clock clk

proc patch_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_patch.spef
  }
}

# As in flow/eco.tcl: the port delays count from the register nearest the mean, so the
# constraints come after the extraction, and the SPEF is read again for their loads.
patch_read_parasitics
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
patch_read_parasitics

set block [ord::get_db_block]

# Pins of each net and masters of each cell before the edits. Fillers go first, since a
# locked filler stays where it is; every placed cell is then held, and only new and
# resized cells move.
proc patch_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
remove_fillers
set pins_before [patch_pins $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

proc patch_worst {delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

proc patch_report_corners {when} {
  foreach name [sta::scenes] {
    utl::report [format "Patch: %s, %s corner: setup %.1f ps, hold %.1f ps" $when $name \
      [patch_worst max -scenes $name] [patch_worst min -scenes $name]]
  }
}

proc patch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The database's terminal of a pin that the timer names; the timer's names drop the
# escapes that the database keeps around brackets.
proc patch_db_iterm {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "Patch: no pin $pin_name"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [$inst findITerm [lindex [split $pin_name /] end]]
}

# Pins over the slew limit, as the timer reports them at every corner
proc patch_slew_pins {} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators -no_line_splits} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "Patch: the slew report stopped: $message"
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "Patch: unread line of the slew report: $line"
    }
  }
  # Every pin that the timer counts over the limit must have been read.
  set count [sta::max_slew_violation_count]
  if {$count != [llength $pins]} {
    error "Patch: the timer counts $count pins over the slew limit and the report gave [llength $pins]"
  }
  return $pins
}

# Nets of the pins over the limit, by the database's net
proc patch_slew_nets {} {
  set nets [dict create]
  foreach pin [patch_slew_pins] {
    set net [[patch_db_iterm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# 1. Slew
# Each net over the limit on the extraction is repaired by the resizer's own net repair,
# which sizes the driver and puts repeaters along the wire, on the placement's estimate of
# its wire: the resizer does not read the extraction (EST-0027).
set slew_nets [patch_slew_nets]
puts "Patch: [dict size $slew_nets] nets over the slew limit on the extraction: [dict keys $slew_nets]"
if {[dict size $slew_nets]} {
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  set max_length [rsz::find_max_wire_length]
  dict for {name net} $slew_nets {
    set driver [patch_driver $net]
    if {$driver eq "NULL"} {
      error "Patch: net $name over the slew limit has no driving cell"
    }
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    set before [llength [$block getInsts]]
    rsz::repair_net_cmd [sta::find_net $name] $max_length 20 10
    set added [expr {[llength [$block getInsts]] - $before}]
    if {!$added && [[$inst getMaster] getName] eq $original} {
      error "Patch: the net repair left $name as it was"
    }
    puts [format "Patch: %s, driver %s %s to %s, %d buffers added" $name [$inst getName] $original \
      [[$inst getMaster] getName] $added]
  }
  set estimated [patch_slew_pins]
  puts "Patch: [llength $estimated] pins over the slew limit on the placement's estimate after the repair: $estimated"
  # The extraction again, for the nets that it holds; new nets keep the estimate.
  patch_read_parasitics
}
set left [patch_slew_pins]
puts "Patch: [llength $left] pins over the slew limit after the repair, extraction and estimate mixed: $left"

# 2. Port window
# Registers on port paths, as sign-off counts them: the captures of paths from the
# input ports that are not clocks, and the launches of paths to the output ports.
proc patch_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    lappend inputs $port
  }
  set registers [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set registers [sta::get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set registers [sta::get_full_name $pin] 1
    }
  }
  return [dict keys $registers]
}

# {pin {corner ps}} of the clock's register pins, and {corner ps} of their means, as the
# sign-off helper measures them
proc patch_arrivals {} {
  lassign [::clock_arrival::measure $::patch_clock] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set arrivals [sta::get_full_name $pin] $corner [expr {1e12 * $seconds}]
    }
  }
  return [list $arrivals [dict map {corner seconds} $means { expr {1e12 * $seconds} }]]
}

# Offsets from the mean at the worst corner of each side: {pin {early late}}
proc patch_offsets {registers} {
  lassign [patch_arrivals] arrivals means
  set offsets [dict create]
  foreach pin $registers {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set early 0.0
    set late 0.0
    dict for {corner time} [dict get $arrivals $pin] {
      set off [expr {$time - [dict get $means $corner]}]
      set early [expr {min($early, $off)}]
      set late [expr {max($late, $off)}]
    }
    dict set offsets $pin [list $early $late]
  }
  return $offsets
}

set port_registers [patch_port_registers]
utl::report "Patch: [llength $port_registers] port registers"
set window_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set window_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set offsets [patch_offsets $port_registers]
  set early [dict create]
  set worst_early 0.0
  set worst_late 0.0
  dict for {pin pair} $offsets {
    lassign $pair off_early off_late
    set worst_early [expr {min($worst_early, $off_early)}]
    set worst_late [expr {max($worst_late, $off_late)}]
    if {$off_early < -$patch_window} {
      set iterm [patch_db_iterm $pin]
      dict lappend early [[$iterm getNet] getName] $iterm
      utl::report [format "Patch: round %d, %s %.1f ps ahead of the mean" $round $pin [expr {-$off_early}]]
    }
  }
  utl::report [format "Patch: round %d, port registers from %.1f to %.1f ps of the mean, %d clock nets to delay" \
    $round $worst_early $worst_late [dict size $early]]
  if {![dict size $early]} {
    break
  }
  dict for {net_name iterms} $early {
    set net [$block findNet $net_name]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block $window_master "patch_window_buffer_$window_buffers"]
    set output [odb::dbNet_create $block "patch_window_buffer_${window_buffers}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    set box [$buffer getBBox]
    $buffer setLocation [expr {$sum_x / [llength $iterms] - [$box getDX] / 2}] \
      [expr {$sum_y / [llength $iterms] - [$box getDY] / 2}]
    $buffer setPlacementStatus PLACED
    incr window_buffers
  }
}
set late_registers [dict size [dict filter [patch_offsets $port_registers] script {pin pair} {
  expr {[lindex $pair 1] > $patch_window}
}]]
utl::report "Patch: $window_buffers clock buffers for the port window; $late_registers port registers late of it"

# 3. Hold lost at the delayed captures, then setup
patch_report_corners "after the edits"
source [file join [file dirname [info script]] port_hold.tcl]
set port_buffers [port_hold_insert $block [expr {$patch_guard + 3.0}] patch_port_hold]
utl::report "Patch: $port_buffers SLVT buffers at the sample port"
set_dont_use $::env(DONT_USE_CELLS)
if {[patch_worst min] < $patch_guard} {
  repair_timing -hold -hold_margin $patch_guard -verbose
}
if {[patch_worst max] < $patch_guard} {
  source [file join [file dirname [info script]] eco_swap.tcl]
  set setup_swaps [eco_swap::repair max $::env(ECO_SWAP_MARGIN_PS) 1000]
  utl::report "Patch: $setup_swaps threshold-voltage swaps for setup"
}
patch_report_corners "after the patch, by this session's estimate"

# 4. Placement and guides
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Nets whose pins changed or moved lose their wires and get new guides
set pins_after [patch_pins $block]
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}
puts "Patch: [llength $changed] nets to route again: $changed"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt

orfs_write_db $::env(RESULTS_DIR)/5_6_patch_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_patch.sdc
