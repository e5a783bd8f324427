# Hold buffers by class: where each chain of hold buffers starts and what it feeds

# Usage, from the top Makefile: make hold-buffers [HOLD_ODB=path]. A hold buffer is one
# that the repair named hold*, or that the port hold steps of the tree stage and the ECO
# named port_hold* and eco_port_hold*. Each chain is followed through buffers down to
# the pins that it feeds and up to the cell that drives it. This is a report for
# reading: it judges nothing.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  set name [$inst getName]
  return [expr {[string match hold* $name] || [string match *port_hold* $name]}]
}

proc read_gated {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return 0
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [string match *read_gate* [$driver getName]]
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Source of a chain: the first cell above it that is not a buffer
proc source_class {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return SRAM
    }
    if {[string match BUF* [$master getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {[$master isSequential]} {
      if {[read_gated $driver]} {
        return "read register"
      }
      return register
    }
    return logic
  }
}

set chains [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  # Count each chain once, at its first buffer
  set input [[$inst findITerm A] getNet]
  set first 1
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set first 0
    }
  }
  if {!$first} {
    continue
  }
  set length 0
  set sinks {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set frontier [lassign $frontier buffer]
    if {[is_hold $buffer]} {
      incr length
    }
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend frontier [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set sink_class functional
  foreach iterm $sinks {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set sink_class "SRAM input"
    } elseif {$pin eq "SI"} {
      set sink_class "scan input"
    } elseif {![[$load getMaster] isSequential]} {
      set sink_class "logic"
    }
  }
  set key "[source_class $input] -> $sink_class"
  if {![dict exists $chains $key]} {
    dict set chains $key {0 0}
  }
  lassign [dict get $chains $key] count buffers
  dict set chains $key [list [expr {$count + 1}] [expr {$buffers + $length}]]
}

set instances 0
foreach inst [$block getInsts] {
  if {![string match {*FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]
      && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
    incr instances
  }
}
puts [format "Hold buffers: %d of %d cells without fill, taps and decaps (%.1f%%)" $total $instances [expr {100.0 * $total / $instances}]]
puts [format "%-40s %8s %8s" "source -> load" chains buffers]
foreach key [lsort [dict keys $chains]] {
  lassign [dict get $chains $key] count buffers
  puts [format "%-40s %8d %8d" $key $count $buffers]
}
