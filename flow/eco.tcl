# Timing ECO on the routed database: the repair

# Timing is read with parasitics extracted from the routed wires. Where setup or hold is
# missed, the repair runs on those parasitics, only new and resized cells move, and the
# nets whose pins changed lose their wires and get new guides. flow/eco_route.tcl routes
# them in a second session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_slack {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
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
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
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
eco_extract
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
foreach label [array names ::clock_arrival::chosen] {
  utl::report "ECO: ports count from $label"
}
lassign [eco_slack] setup hold
utl::report [format "ECO: routed slack before, setup %.1f ps, hold %.1f ps" $setup $hold]

set block [ord::get_db_block]
if {$setup < 0 || $hold < 0} {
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
  # scan inputs of ring registers), so the margin is 8 ps.
  repair_timing -setup_margin 0 -hold_margin 8 -verbose
  # One hold pass leaves part of each miss that needs several buffers: in run route-4
  # this pass ended at +2.2 ps against its 8 ps margin (RSZ-0064), as the tree stage's
  # first pass had ended at -91.7 ps before its second. So hold gets a second pass, and
  # the endpoints still under the margin are reported by name.
  repair_timing -hold -hold_margin 8 -verbose
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format end -slack_max 8
  report_checks -path_delay min -corner fast -group_path_count 1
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
  # overflow around repaired nets (GRT-0116). The router's own passes clear that at this
  # size of change, and its markers stand in the final report.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# The detailed route runs in a session of its own, since with the timing data still
# loaded it outgrew the machine's 47 GB.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repaired.sdc
