# Timing ECO on the routed database: threshold-voltage swaps

# ASAP7 draws each cell alike in its three threshold voltages: the same outline and the
# same pin shapes, only the implant differs. A cell swapped between them needs no new
# wire, so a pass that only swaps needs no route, and the next pass reads its result on
# the same parasitics. On a path that misses hold, a cell is made one step slower (SLVT to
# LVT, LVT to RVT) where the setup slack through it leaves room; on a path that misses
# setup, one step faster (RVT to LVT, LVT to SLVT) where the hold slack through it leaves
# room. Registers, clock gates and the clock tree are left alone.

namespace eval eco_swap {
  variable slower {_SL _L _L _R}
  variable faster {_R _L _L _SL}
  # Room that a swap must leave on the other check, in ps: a step of threshold voltage
  # moves a gate's delay by a few ps at the fast corner and up to about 10 ps at the slow
  # one.
  variable room_ps 15.0
}

# The same cell in the next threshold voltage, or "" where there is none
proc eco_swap::variant {master_name steps} {
  foreach {from to} $steps {
    set suffix "_ASAP7_75t${from}"
    if {[string match "*${suffix}" $master_name]} {
      set name "[string range $master_name 0 end-[string length $suffix]]_ASAP7_75t${to}"
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
      return ""
    }
  }
  return ""
}

# Cells on the data path of a path end that may be swapped, as pairs of the instance's
# name and its output pin. No path is kept, since a swap frees the timer's paths: a path
# end found before it must not be read after it.
proc eco_swap::path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    # The timer's name of an instance drops the escapes that the database keeps in
    # names with brackets, so the instance is found through the timer.
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    # The launching register counts: its clock-to-output moves with its threshold
    # voltage as a gate's delay does, and the room is read on its output. Clock gates
    # stay, since they are part of the clock tree.
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    lappend cells [list $name $pin]
  }
  return $cells
}

# Swaps on the paths that miss min (hold) or max (setup) by the margin: in each round, on
# each such path, the first cell along it that has a variant and room. Returns the number
# of swaps.
proc eco_swap::repair {delay margin_ps max_swaps} {
  variable slower
  variable faster
  variable room_ps
  if {$delay eq "min"} {
    set steps $slower
    set other slack_max
  } else {
    set steps $faster
    set other slack_min
  }
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < 20 && $swaps < $max_swaps} {incr round} {
    set plan {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin_ps \
                        -group_path_count 1000 -endpoint_path_count 1] {
      lappend plan [path_cells $path_end]
    }
    if {![llength $plan]} {
      break
    }
    set changed 0
    foreach cells $plan {
      foreach cell $cells {
        lassign $cell name pin
        # A cell may take a second step in a later round, but a step that was refused for
        # want of room is not tried again.
        set inst [[ord::get_db_block] findInst $name]
        set key "$name [[$inst getMaster] getName]"
        if {[dict exists $tried $key]} {
          continue
        }
        dict set tried $key 1
        set target [variant [[$inst getMaster] getName] $steps]
        if {$target eq ""} {
          continue
        }
        # Slacks read here are in the constraints' unit, ps
        set room [get_property $pin $other]
        if {![string is double -strict $room] || $room < $room_ps + $margin_ps} {
          continue
        }
        utl::report [format "ECO swap (%s): %s %s to %s, %.1f ps of room" $delay $name \
          [[$inst getMaster] getName] $target $room]
        $inst swapMaster [[ord::get_db] findMaster $target]
        incr swaps
        incr changed
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  return $swaps
}

# Clock cells on the paths that still miss hold
# Where a path still misses hold after the swaps above, the launching register's clock
# cells may be made one step slower, or the capturing register's one step faster. Such a swap moves every register below the cell, so it is kept only if
# the misses under the margin shrink and the worst setup stays above its floor at every
# corner loaded, and undone otherwise. Port paths count among both, so the ports keep
# their slack too.

# The clock cells that feed a register's clock pin, nearest first, up to the given depth
proc eco_swap::clock_cells {register_pin depth} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $register_pin]]]
  set iterm [$inst findITerm CLK]
  set cells {}
  if {$iterm eq "NULL"} {
    return $cells
  }
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $cells] < $depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      break
    }
    lappend cells [$driver getName]
    set net [[$driver findITerm $input] getNet]
  }
  return $cells
}

# Hold misses under the margin (endpoint, startpoint, slack) and their total shortfall
proc eco_swap::hold_misses {margin_ps} {
  set misses {}
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    lappend misses [list $end $start $slack]
    set total [expr {$total + $margin_ps - $slack}]
  }
  return [list $misses $total]
}

proc eco_swap::worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

proc eco_swap::clock_repair {margin_ps setup_floor_ps max_swaps} {
  variable slower
  variable faster
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < 10 && $swaps < $max_swaps} {incr round} {
    lassign [hold_misses $margin_ps] misses total
    if {![llength $misses]} {
      break
    }
    set changed 0
    foreach miss $misses {
      lassign $miss end start slack
      set candidates {}
      if {[string first / $start] >= 0} {
        foreach name [clock_cells $start 3] {
          lappend candidates [list $name $slower]
        }
      }
      foreach name [clock_cells $end 3] {
        lappend candidates [list $name $faster]
      }
      foreach candidate $candidates {
        lassign $candidate name steps
        set inst [[ord::get_db_block] findInst $name]
        set from [[$inst getMaster] getName]
        set key "$name $from"
        if {[dict exists $tried $key]} {
          continue
        }
        dict set tried $key 1
        set target [variant $from $steps]
        if {$target eq ""} {
          continue
        }
        set setup_before [worst_setup]
        $inst swapMaster [[ord::get_db] findMaster $target]
        lassign [hold_misses $margin_ps] after_misses after_total
        set setup_after [worst_setup]
        set floor [expr {min($setup_before, $setup_floor_ps)}]
        if {$after_total < $total - 0.5 && $setup_after >= $floor} {
          utl::report [format "ECO clock swap: %s %s to %s, hold misses %.1f to %.1f ps, setup %.1f to %.1f ps" \
            $name $from $target $total $after_total $setup_before $setup_after]
          incr swaps
          incr changed
          set total $after_total
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $from]
        utl::report [format "ECO clock swap refused: %s %s to %s, hold misses %.1f to %.1f ps, setup %.1f to %.1f ps" \
          $name $from $target $total $after_total $setup_before $setup_after]
      }
    }
    if {!$changed} {
      break
    }
  }
  return $swaps
}
