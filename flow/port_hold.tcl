# Sample port hold with SLVT buffers

# The port's fast-corner hold is mended with SLVT buffers. A BUFx2 in SLVT is 1.67 times
# slower at the slow corner than at the fast one, against 1.90 in RVT, so the same hold
# costs the port's setup less. The general repair leaves these paths alone at the tree
# stage, where the estimate of the routed clock is too rough to fix hold to a few ps.

# Register inputs fed from the sample port through buffers
proc port_data_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {![string match s_axis_t* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[$master isSequential]} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

# Nets from the port to each of those inputs
proc port_data_nets {block} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {![string match s_axis_t* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
  }
  return $nets
}

# Buffers ahead of each input whose hold slack at the fast corner is under target_ps
proc port_hold_insert {block target_ps prefix} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  # Fast-corner delay of one such buffer driving the next, from the tree stage's report
  set step_ps 9.0
  set added 0
  foreach data_pin [port_data_pins $block] {
    set inst [$data_pin getInst]
    set pin [sta::find_pin "[$inst getName]/[[$data_pin getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set needed [expr {$target_ps - $slack}]
    if {$needed <= 0} {
      continue
    }
    set count [expr {min(10, int(ceil($needed / $step_ps)))}]
    set net [$data_pin getNet]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master "${prefix}_$added"]
      set output [odb::dbNet_create $block "${prefix}_${added}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
      incr added
    }
    $data_pin disconnect
    $data_pin connect $net
  }
  return $added
}
