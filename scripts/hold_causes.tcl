# Hold checks behind the hold buffers: the timed hold path into each register fed by a chain

# Usage, from the top Makefile: make hold-causes [LAYOUT_ODB=path] [GROUPS_SPEF=path]. Every
# register data pin that a chain of hold buffers feeds, directly or through one gate, gets
# its worst hold path at one corner (CAUSE_CORNER, fast unless named), with the clock paths
# written out, in the log.
# scripts/hold_causes.py reads the log and splits each path's hold requirement into its
# parts. This is a report for reading: it judges nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_DB)
# With GROUPS_SPEF= (empty) the wires are estimated from the placement with the tree
# stage's clock wire model, as make clock-groups does, so that a tree can be read before
# routing.
set spef_file $::env(CLOCK_SPEF)
if {$spef_file eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
if {$spef_file eq ""} {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc is_hold {inst} {
  set name [$inst getName]
  return [expr {[string match hold* $name] || [string match *port_hold* $name]}]
}

proc register_data_pin {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"}]
}

set endpoints [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  # Each chain once, from its first buffer down through buffers
  set first 1
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set first 0
    }
  }
  if {!$first} {
    continue
  }
  set frontier [list $inst]
  while {[llength $frontier]} {
    set frontier [lassign $frontier buffer]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_hold $load] || [string match BUF* [$master getName]]} {
        lappend frontier $load
      } elseif {[register_data_pin $iterm]} {
        dict set endpoints "[$load getName]/D" 1
      } elseif {![$master isSequential] && ![$master isBlock]} {
        # Through one gate to the registers that it feeds
        foreach output [$load getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach sink [[$output getNet] getITerms] {
            if {![$sink isOutputSignal] && [register_data_pin $sink]} {
              dict set endpoints "[[$sink getInst] getName]/D" 1
            }
          }
        }
      }
    }
  }
}

set stride $::env(CAUSE_STRIDE)
set corner $::env(CAUSE_CORNER)
puts "hold-causes: [dict size $endpoints] register data pins behind hold buffers, one in $stride timed at the $corner corner"
set count 0
set timed 0
foreach name [lsort [dict keys $endpoints]] {
  incr count
  if {$count % $stride != 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "hold-causes: no pin $name in the timing graph"
  }
  incr timed
  puts "hold-causes: endpoint $name"
  report_checks -path_delay min -to $pin -corner $corner -format full_clock_expanded -digits 1
  puts "hold-causes: end"
}
puts "hold-causes: $timed paths timed"
