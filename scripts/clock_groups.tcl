# Clock arrival by group of registers at each corner: ungated, gated, SRAM read registers,
# SRAM clock pins and the sample port's input registers

# Usage, from the top Makefile: make clock-groups [LAYOUT_ODB=path] [GROUPS_SPEF=path].
# The latency of each register is midway between its early and late arrival, as the
# port budgets count it. This is a report for reading: it judges nothing. With
# GROUPS_SPEF= (empty) the wires are estimated from the placement with the tree stage's
# clock wire model, so that a tree can be read before routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_DB)
set spef_file $::env(CLOCK_SPEF)
if {$spef_file eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
proc groups_parasitics {} {
  if {$::spef_file eq ""} {
    estimate_parasitics -placement
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef_file
  }
}
groups_parasitics
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
groups_parasitics
set block [ord::get_db_block]
sta::worst_slack_cmd max

proc group_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc group_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [group_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Sample port registers
set port_registers [dict create]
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
        dict set port_registers [[$iterm getInst] getName] 1
      }
    }
  }
}

set latencies [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group "SRAM clock pins"
    set pin_name clk
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin_name CLK
    set gate [group_gate [$inst findITerm CLK]]
    if {[dict exists $port_registers [$inst getName]]} {
      set group "sample port registers"
    } elseif {$gate eq ""} {
      set group ungated
    } elseif {[string match *read_gate* $gate]} {
      set group "read registers"
    } else {
      set group gated
    }
  } else {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  if {$pin eq "NULL"} {
    continue
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} {
    continue
  }
  dict for {corner seconds} [dict get $arrivals clk] {
    dict lappend latencies [list $group $corner] [expr {$seconds * 1e12}]
  }
}
if {![dict size $latencies]} {
  error "clock-groups: no register on clk has a clock arrival"
}

lassign [::clock_arrival::measure clk] name pins means
puts [format "%-24s %-6s %7s %9s %9s %9s %9s %10s" group corner count "min ps" "mean ps" "max ps" "skew ps" "mean-all"]
foreach key [lsort [dict keys $latencies]] {
  lassign $key group corner
  set values [dict get $latencies $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  puts [format "%-24s %-6s %7d %9.1f %9.1f %9.1f %9.1f %+10.1f" $group $corner [llength $values] \
    $minimum $mean $maximum [expr {$maximum - $minimum}] [expr {$mean - [dict get $means $corner] * 1e12}]]
}
