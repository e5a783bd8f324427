# Timing ECO on the routed database: one pass of the repair

# The stage runs in passes (flow/flow.mk). Each pass reads the routed database that the
# one before it left (the detailed route's at the first), reads its parasitics as
# flow/eco_extract.tcl extracted them, and times it with the flow's constraints, read
# after the parasitics as sign-off reads them: the first pass at the slow and fast
# corners, the later ones at the typical corner too. If setup and hold hold the guard at
# every corner, the pass writes "met" and the stage ends. Otherwise, after the first
# pass, the pass swaps threshold voltages on the paths that miss (flow/eco_swap.tcl) and
# writes the database with its wires ("swapped"), and the next pass reads it. At the
# first pass the full repair runs on those parasitics instead: only new and resized cells
# move, the nets whose pins changed lose their wires and get new guides, and
# flow/eco_route.tcl routes the design in a session of its own ("repaired"). A pass with
# nothing to swap, and the last pass, only read: they write "unmet" if the guard is not
# held, and the final report and sign-off then show the miss.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_pass $::env(ECO_PASS)
set eco_last [expr {$eco_pass >= $::env(ECO_PASSES)}]
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
utl::report "ECO: pass $eco_pass of $::env(ECO_PASSES) on $::env(ECO_INPUT).odb"

# Guard and margins, in ps. Sign-off reads the same extraction and constraints, but it
# loads one corner a session, so the sample port's delays count there from the register
# nearest the mean arrival at that corner, and here from the one nearest the mean at all
# three: on run route-5 the two readings of the port stood 3.3 ps apart. A pass counts as
# met only with the guard held, and the swaps aim at a margin above it. The full repair
# keeps its own margins, for the route of the whole design that follows it.
set eco_guard $::env(ECO_GUARD_PS)
set eco_setup_margin $::env(ECO_SETUP_MARGIN_PS)
set eco_hold_margin $::env(ECO_HOLD_MARGIN_PS)
set eco_swap_margin $::env(ECO_SWAP_MARGIN_PS)

# The SPEF comes from flow/eco_extract.tcl, in a session of its own (see there).
proc eco_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_${::eco_pass}.spef
  }
}

# Worst slack, in ps, from a path search. The timer's own worst-slack figures went stale
# after cell swaps in run route-6 (-1,232.6 ps of setup where the paths read +6.7 ps), so
# every reading here searches the paths. A search frees the paths of the one before it,
# so the slack is read at once.
proc eco_worst {delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

proc eco_slack {} {
  return [list [eco_worst max] [eco_worst min]]
}

proc eco_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # A resized cell keeps its place but not its pin shapes, so the master counts too.
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# The port delays count from the register nearest the mean arrival at each corner,
# chosen when the constraints are read. Read before the parasitics, as in run
# route-4, they counted from an averager register 18 ps ahead of the routed mean at
# the slow corner and 12 ps at the fast one, so this session read the sample port's
# setup 16.5 ps better and its hold that much worse than sign-off. So the
# constraints come after the extraction, and the SPEF is read once more for the
# loads that they set.
eco_read_parasitics
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
eco_read_parasitics
foreach label [array names ::clock_arrival::chosen] {
  utl::report "ECO: ports count from $label"
}
proc eco_report_corners {when} {
  foreach name [sta::scenes] {
    set setup [eco_worst max -scenes $name]
    set hold [eco_worst min -scenes $name]
    utl::report [format "ECO: %s, %s corner: setup %.1f ps, hold %.1f ps" $when $name $setup $hold]
  }
}
eco_report_corners "routed slack before"
lassign [eco_slack] setup hold
utl::report [format "ECO: routed slack before, setup %.1f ps, hold %.1f ps" $setup $hold]

set block [ord::get_db_block]
if {$setup >= $eco_guard && $hold >= $eco_guard} {
  utl::report "ECO: pass $eco_pass met the guard of $eco_guard ps"
  set eco_status met
} elseif {$eco_last} {
  utl::report "ECO: pass $eco_pass is the last and reads only: the guard of $eco_guard ps is not met"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -slack_max $eco_guard
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -slack_max $eco_guard
  report_checks -path_delay max -group_path_count 1
  report_checks -path_delay min -group_path_count 1
  set eco_status unmet
} elseif {$eco_pass > 1} {
  # After the first route, a pass only swaps threshold voltages, which needs no new wire
  # (flow/eco_swap.tcl): a second full repair would be followed by another route of the
  # whole design, which moves the paths again. Clock cells are swapped last, on the
  # hold misses that the swaps of gates and registers leave. The database is written as it stands,
  # with its wires, and the next pass reads it. A pass that finds nothing to swap ends
  # the stage, and what is left stands in the final report and sign-off.
  source [file join [file dirname [info script]] eco_swap.tcl]
  set hold_swaps [eco_swap::repair min $eco_swap_margin 1000]
  set setup_swaps [eco_swap::repair max $eco_swap_margin 1000]
  set clock_swaps [eco_swap::clock_repair $eco_swap_margin [expr {$eco_guard + $eco_swap_margin}] 20]
  utl::report "ECO: $hold_swaps swaps for hold, $setup_swaps for setup, $clock_swaps of clock cells"
  eco_report_corners "after the swaps"
  if {$hold_swaps + $setup_swaps + $clock_swaps > 0} {
    set eco_status swapped
  } else {
    utl::report "ECO: pass $eco_pass found nothing to swap: the guard of $eco_guard ps is not met"
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -slack_max $eco_guard
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -slack_max $eco_guard
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
    set eco_status unmet
  }
} else {
  set eco_status repaired
}
if {$eco_status eq "swapped"} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_${eco_pass}.odb
} elseif {$eco_status eq "repaired"} {
  # Fillers go first, since a locked filler stays where it is.
  remove_fillers
  set before [eco_pins $block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)

  # Register skew: the early clock branches get delay buffers (flow/eco_skew.tcl),
  # before the port buffers and the repair, which then time the new tree.
  source [file join [file dirname [info script]] eco_skew.tcl]
  set skew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set skew_buffers [eco_skew::repair $block $::env(ECO_SKEW_TARGET_PS) $skew_master \
    [dict create slow 25.0 fast 15.0] 4]
  utl::report "ECO: $skew_buffers clock buffers for the register skew"
  lassign [eco_slack] setup hold
  utl::report [format "ECO: slack after the skew buffers, setup %.1f ps, hold %.1f ps" $setup $hold]

  # Sample port hold, left 15 ps short of the margin at the tree stage
  source [file join [file dirname [info script]] port_hold.tcl]
  set added [port_hold_insert $block 10.0 eco_port_hold]
  utl::report "ECO: $added SLVT buffers at the sample port"

  # Gate branch delays
  # A clock gate branch is balanced on its mean arrival, but after routing some
  # branches still capture paths that miss setup while their own launches have room.
  # Such a branch gets clock buffers ahead of its gate, as far as its launches and the
  # hold slack of its captures allow.
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set delay_step_ps 18.0
  set branches [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set driver_master [[$driver getMaster] getName]
      if {[string match ICG* $driver_master]} {
        set gate $driver
        break
      }
      if {![string match BUF* $driver_master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$gate ne ""} {
      dict lappend branches $gate [$inst getName]
    }
  }
  set delayed 0
  dict for {gate names} $branches {
    set inputs {}
    set clocks {}
    foreach name $names {
      foreach pin_name {D SI} {
        set pin [sta::find_pin "$name/$pin_name"]
        if {$pin ne "NULL"} {
          lappend inputs $pin
        }
      }
      lappend clocks [sta::find_pin "$name/CLK"]
    }
    # A search frees the paths of the one before it, so each slack is read at once.
    set slacks {}
    foreach {delay direction pins} [list max -to $inputs max -from $clocks min -to $inputs] {
      set paths [find_timing_paths -path_delay $delay $direction $pins -group_path_count 1]
      if {[llength $paths]} {
        lappend slacks [get_property [lindex $paths 0] slack]
      }
    }
    if {[llength $slacks] < 3} {
      continue
    }
    lassign $slacks capture_slack launch_slack hold_slack
    if {$capture_slack >= 0} {
      continue
    }
    set room [tcl::mathfunc::min [expr {5 - $capture_slack}] [expr {$launch_slack - 15}] [expr {$hold_slack + 5}]]
    set count [expr {int(floor($room / $delay_step_ps))}]
    utl::report [format "ECO: %s captures at %.1f ps, launches at %.1f ps, hold %.1f ps: %d clock buffers" \
      [$gate getName] $capture_slack $launch_slack $hold_slack [expr {max($count, 0)}]]
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master "eco_clock_delay_${delayed}"]
      set output [odb::dbNet_create $block "eco_clock_delay_${delayed}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      [$buffer findITerm Y] connect $output
      $clock_pin disconnect
      $clock_pin connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr delayed
    }
  }
  utl::report "ECO: $delayed clock buffers ahead of clock gates"
  lassign [eco_slack] setup hold
  utl::report [format "ECO: slack after the gate delays, setup %.1f ps, hold %.1f ps" $setup $hold]

  repair_design -slew_margin 10 -cap_margin 5 -verbose
  # The parasitics are the routed layout's own here, but the ECO route then routes the
  # whole design again from its guides: with a 2 ps margin, sign-off pass2 of run
  # route-3 found 4.4 ps less hold than this estimate (-2.4 ps at the fast corner, on
  # scan inputs of ring registers), so the hold margin is 8 ps. The route moved some
  # paths further in run route-5 (up to 33 ps of setup), which the passes after it mend.
  repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -verbose
  # One hold pass leaves part of each miss that needs several buffers: in run route-4
  # this pass ended at +2.2 ps against its 8 ps margin (RSZ-0064), as the tree stage's
  # first pass had ended at -91.7 ps before its second. So hold gets a second pass, and
  # the endpoints still under the margin are reported by name.
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end -slack_max $eco_hold_margin
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end -slack_max $eco_setup_margin
  report_checks -path_delay min -group_path_count 1
  report_checks -path_delay max -group_path_count 1
  eco_report_corners "repair's estimate"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets whose pins changed or moved lose their wires
  set after [eco_pins $block]
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  utl::report "ECO: $changed nets to route again"
  # The incremental route keeps every other net in place, and at global route it left
  # overflow around repaired nets (GRT-0116). The detailed router's own passes clear that
  # at this size of change, and its markers stand in the final report.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${eco_pass}.rpt

  # The detailed route runs in a session of its own, since with the timing data still
  # loaded it outgrew the machine's 47 GB.
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_${eco_pass}_repaired.odb
}
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_${eco_pass}.sdc
# The status goes last, so that a session that stops early leaves none and the stage fails.
set status_file [open $::env(RESULTS_DIR)/5_4_eco_${eco_pass}.status w]
puts $status_file $eco_status
close $status_file
