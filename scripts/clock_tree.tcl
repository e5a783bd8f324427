# Clock tree of one mode at one corner: insertion delay, skew and slew

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set layout_file $::env(LAYOUT_DB)
set sdc_file [file join $::env(CLOCK_SDC_DIR) $mode.sdc]
set spef_file $::env(CLOCK_SPEF)
set work $::env(CLOCK_WORK)
set run_name ${mode}_$corner
file mkdir $work

set failures {}
proc fail {reason} {
  global failures
  lappend failures $reason
  puts "FAIL: $reason"
}
proc stop {reason} {
  global run_name work
  puts "FAIL: $reason"
  set summary [open [file join $work $run_name.summary.tsv] w]
  puts $summary "$run_name\t-\tcannot be read\tFAIL"
  close $summary
  puts "Clock tree check failed ($run_name)"
  exit 1
}

# Limits
foreach name {CLOCK_MAX_INSERTION_PS CLOCK_MAX_SKEW_PS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    stop "no numeric limit in $name"
  }
}
set max_insertion $::env(CLOCK_MAX_INSERTION_PS)
set max_skew $::env(CLOCK_MAX_SKEW_PS)

# Liberty of the corner
set libraries_name "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libraries_name)] || $::env($libraries_name) eq ""} {
  stop "corner $corner has no Liberty list ($libraries_name)"
}
foreach library $::env($libraries_name) {
  if {[catch {read_liberty $library} message]} {
    stop "corner $corner: $library cannot be read: $message"
  }
}

# Layout
if {![file exists $layout_file]} {
  stop "no database at $layout_file"
}
if {[file extension $layout_file] eq ".def"} {
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout_file
} else {
  read_db $layout_file
}

# Parasitics
# Extraction writes a SPEF that the later sessions of the same run read, and the
# extractor leaves a total-capacitance file in the working folder, which is removed.
if {$spef_file eq ""} {
  set spef_file [file join $work extracted.spef]
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
    stop "extraction failed: $message"
  }
  write_spef $spef_file
  file delete [[ord::get_db_block] getName].totCap
  if {![file exists $spef_file]} {
    stop "extraction gave no parasitics, so the layout has no routed wires"
  }
  set parasitics "extracted with [file tail $::env(RCX_RULES)]"
} else {
  set parasitics "read from $spef_file"
}
if {![file exists $spef_file] || [catch {read_spef $spef_file} message]} {
  stop "parasitics cannot be read from $spef_file"
}

# Constraints
# A later set_load is timed wrongly until the SPEF is read again, so it is read once
# more after the mode's constraints.
if {![file exists $sdc_file]} {
  stop "mode $mode has no constraints at $sdc_file"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "mode $mode: $sdc_file cannot be read: $message"
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would
# leave every register behind the 54 gates without a clock in shift mode. The gates'
# clock arcs do not depend on SE, so the scan enable is left free here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "Note: scan_en is left free in shift mode, so the clock passes the clock gates"
}
read_spef $spef_file

# The sign-off times every clock propagated, and so does this check.
set clocks {}
foreach clock [sta::all_clocks] {
  if {[$clock is_virtual]} {
    puts "Note: [get_name $clock] is virtual and has no tree"
    continue
  }
  if {![$clock is_propagated]} {
    puts "Note: the SDC leaves [get_name $clock] ideal, so it is propagated here"
    sta::set_propagated_clock $clock
  }
  lappend clocks $clock
}
if {![llength $clocks]} {
  stop "mode $mode defines no clock"
}

# The walk below reads arrivals from the timing graph, which holds them only after a
# full update.
sta::worst_slack_cmd max

# Clock-path slew limits
# The SDC's limits are read back from the timer, so that every form of
# set_max_transition -clock_path counts.
set sdc_out [file join $work $run_name.sdc]
write_sdc $sdc_out
set slew_limit [dict create]
set stream [open $sdc_out]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_max_transition\s+-clock_path\s.*?([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
    set value [expr {[sta::time_ui_sta $value] * 1e12}]
    foreach name $names {
      if {![dict exists $slew_limit $name] || $value < [dict get $slew_limit $name]} {
        dict set slew_limit $name $value
      }
    }
  }
}
close $stream

# Unannotated drivers
set unannotated [dict create]
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} {
  stop "the parasitic annotation report cannot be read: $text"
}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}

# Tree walk
# From each source the walk follows wires and the combinational arcs of buffers,
# inverters and clock gates. A pin that clocks a register, latch or macro ends it.
# Every pin the clock reaches is recorded with its depth in tree cells.
proc carries {pin name} {
  foreach arriving [get_property $pin clocks] {
    if {[get_name $arriving] eq $name} {
      return 1
    }
  }
  return 0
}
proc out_edges {vertex} {
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    lappend found [$edges next]
  }
  $edges finish
  return $found
}
proc wire_edges {vertex} {
  set found {}
  foreach edge [out_edges $vertex] {
    if {[$edge role] eq "wire"} {
      lappend found $edge
    }
  }
  return $found
}
proc has_loads {vertices} {
  foreach vertex $vertices {
    if {[llength [wire_edges $vertex]]} {
      return 1
    }
  }
  return 0
}
proc active_edge {vertex} {
  foreach edge [out_edges $vertex] {
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      return [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}
proc late_latency {vertex edge clock} {
  set name [get_name $clock]
  set worst ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock_name mark]} {
      continue
    }
    if {$clock_name ne $name} {
      continue
    }
    set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}
proc worst_slew_at {vertex} {
  return [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
}

set summary [open [file join $work $run_name.summary.tsv] w]
set pins_file [open [file join $work $run_name.pins.tsv] w]
puts $pins_file "clock\tpin\tkind\tdepth\tslew_ps\tlatency_ps"
puts "Clock tree in mode $mode at the $corner corner"
puts "Database: $layout_file"
puts "Parasitics: $parasitics"
puts [format "Limits: insertion delay %.1f ps, skew %.1f ps" $max_insertion $max_skew]
puts [format "%-6s %6s %6s %5s %5s %5s %5s %5s %6s %8s %8s %8s %7s %7s" clock sinks macros buf inv gate other dummy \
  levels min_ps mean_ps max_ps skew_ps slew_ps]

foreach clock $clocks {
  set name [get_name $clock]
  set cells [dict create buffer 0 inverter 0 gate 0 other 0 dummy 0]
  set levels 0
  set sinks {}
  set macros 0
  set direct 0
  set data_loads 0
  set bare {}
  set tree_pins {}
  set sink_latency [dict create]
  set queue {}
  foreach source [$clock sources] {
    set vertex [lindex [$source vertices] 0]
    lappend queue [list $vertex 0 0]
    lappend tree_pins [list $source source 0]
  }
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] vertex depth lead
    set queue [lrange $queue 1 end]
    set wires [wire_edges $vertex]
    set driver [get_full_name [$vertex pin]]
    if {[llength $wires] && [dict exists $unannotated [string map {\\ {}} $driver]]} {
      lappend bare $driver
    }
    foreach edge $wires {
      set load [$edge to_pin]
      set key [get_full_name $load]
      if {[dict exists $seen $key] || ![carries $load $name]} {
        continue
      }
      dict set seen $key 1
      set load_vertex [$edge to]
      set outputs {}
      foreach arc [out_edges $load_vertex] {
        if {[$arc role] eq "combinational" && [carries [$arc to_pin] $name]} {
          lappend outputs [$arc to]
        }
      }
      if {[llength $outputs]} {
        set instance [$load instance]
        set cell [$instance liberty_cell]
        if {$cell eq "NULL"} {
          fail "$name: tree cell [get_full_name $instance] has no Liberty view at the $corner corner"
          set kind other
        } elseif {[$cell is_buffer]} {
          set kind buffer
        } elseif {[$cell is_inverter]} {
          set kind inverter
        } elseif {[string match ICG* [get_name $cell]]} {
          set kind gate
        } else {
          set kind other
        }
        # A cell that drives nothing is a dummy load of the tree builder.
        if {![has_loads $outputs]} {
          set kind dummy
        }
        dict incr cells $kind
        lappend tree_pins [list $load $kind [expr {$depth + 1}]]
        if {$kind eq "dummy"} {
          continue
        }
        foreach output [lsort -unique $outputs] {
          lappend tree_pins [list [$output pin] $kind [expr {$depth + 1}]]
          lappend queue [list $output [expr {$depth + 1}] [expr {$lead || $kind eq "gate" && [string match *read_gate* [get_full_name $instance]]}]]
        }
        set levels [expr {max($levels, $depth + 1)}]
        continue
      }
      set edge_name [active_edge $load_vertex]
      if {$edge_name eq ""} {
        incr data_loads
        continue
      }
      set is_macro [[[sta::sta_to_db_inst [$load instance]] getMaster] isBlock]
      incr macros $is_macro
      if {$depth == 0} {
        incr direct
      }
      set kind [expr {$is_macro ? "macro" : "register"}]
      lappend sinks [list $load $load_vertex $edge_name $lead]
      lappend tree_pins [list $load $kind $depth]
    }
  }

  # Latency at the sinks
  # The SRAM clocks and the SRAM read registers behind the read gates are meant to lead
  # the other registers, so skew is taken over those and each lead is reported beside it.
  set latencies {}
  set register_latencies {}
  set macro_latencies {}
  set lead_latencies {}
  set unclocked 0
  foreach sink $sinks {
    lassign $sink pin vertex edge_name lead
    set time [late_latency $vertex $edge_name $clock]
    if {$time eq ""} {
      if {[incr unclocked] == 1} {
        set first_unclocked [get_full_name $pin]
      }
      dict set sink_latency [get_full_name $pin] ""
    } else {
      lappend latencies [expr {1e12 * $time}]
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_latencies [expr {1e12 * $time}]
      } elseif {$lead} {
        lappend lead_latencies [expr {1e12 * $time}]
      } else {
        lappend register_latencies [expr {1e12 * $time}]
      }
      dict set sink_latency [get_full_name $pin] [expr {1e12 * $time}]
    }
  }

  # Slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin ""
  set slews {}
  foreach entry $tree_pins {
    lassign $entry pin kind depth
    set value [worst_slew_at [lindex [$pin vertices] 0]]
    lappend slews [list $value [get_full_name $pin]]
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin [get_full_name $pin]
    }
    set time ""
    if {[dict exists $sink_latency [get_full_name $pin]]} {
      set time [dict get $sink_latency [get_full_name $pin]]
      if {$time ne ""} {
        set time [format %.2f $time]
      }
    }
    puts $pins_file [format "%s\t%s\t%s\t%d\t%.2f\t%s" $name [get_full_name $pin] $kind $depth $value $time]
  }

  # Figures and judgement
  set verdict PASS
  set count [llength $sinks]
  if {$count == 0} {
    fail "$name reaches no register or macro clock pin, so it has no propagated tree"
    set verdict FAIL
    puts $summary "$run_name\t$name\tno sinks\tFAIL"
    continue
  }
  if {[llength $latencies]} {
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  } else {
    lassign {0 0 0} low high mean
  }
  set skew [expr {$high - $low}]
  if {[llength $register_latencies]} {
    set skew [expr {[tcl::mathfunc::max {*}$register_latencies] - [tcl::mathfunc::min {*}$register_latencies]}]
  }
  puts [format "%-6s %6d %6d %5d %5d %5d %5d %5d %6d %8.1f %8.1f %8.1f %7.1f %7.1f" $name $count $macros \
    {*}[dict values $cells] $levels $low $mean $high $skew $worst_slew]
  puts "  worst slew at $worst_pin"
  if {[llength $register_latencies]} {
    set register_mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
    foreach {label group} [list macros $macro_latencies "read registers" $lead_latencies] {
      if {[llength $group]} {
        puts [format "  %s: %d, latency %.1f to %.1f ps, %.1f to %.1f ps ahead of the registers' mean (skew is over the other registers)" \
          $label [llength $group] [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group] \
          [expr {$register_mean - [tcl::mathfunc::max {*}$group]}] \
          [expr {$register_mean - [tcl::mathfunc::min {*}$group]}]]
      }
    }
    # A planned lead must not turn into a lag behind the other registers.
    foreach value $lead_latencies {
      if {$value > [tcl::mathfunc::max {*}$register_latencies]} {
        fail [format "%s: a read register's latency %.1f ps is after every other register" $name $value]
        set verdict FAIL
        break
      }
    }
  }

  if {$unclocked} {
    fail "$name: $unclocked of $count sinks have no propagated arrival at their active edge (first $first_unclocked)"
    set verdict FAIL
  }
  if {$direct > 1} {
    fail "$name: the source drives $direct sinks with no buffer between, so no tree is built"
    set verdict FAIL
  }
  if {[llength $bare]} {
    fail "$name: [llength $bare] tree nets have no parasitics (first [lindex $bare 0])"
    set verdict FAIL
  }
  if {$high > $max_insertion} {
    fail [format "%s: insertion delay %.1f ps is over %.1f ps" $name $high $max_insertion]
    set verdict FAIL
  }
  if {$skew > $max_skew} {
    fail [format "%s: skew %.1f ps is over %.1f ps" $name $skew $max_skew]
    set verdict FAIL
  }
  if {[dict exists $slew_limit $name]} {
    set limit [dict get $slew_limit $name]
    set over 0
    foreach entry $slews {
      if {[lindex $entry 0] > $limit} {
        incr over
      }
    }
    puts [format "  clock-path slew limit %.1f ps from the SDC" $limit]
    if {$over} {
      fail [format "%s: slew over the clock-path limit of %.1f ps at %d pins, worst %.1f ps at %s" \
        $name $limit $over $worst_slew $worst_pin]
      set verdict FAIL
    }
  } else {
    puts "  no set_max_transition -clock_path for $name in the SDC, so its slew is reported, not judged"
  }
  if {$data_loads} {
    puts "  $data_loads pins take $name as data"
  }
  puts $summary [format "%s\t%s\t%d sinks, latency %.1f/%.1f/%.1f ps, skew %.1f ps, slew %.1f ps\t%s" \
    $run_name $name $count $low $mean $high $skew $worst_slew $verdict]
}
close $summary
close $pins_file

if {[llength $failures]} {
  puts "Clock tree check failed ($run_name): [llength $failures] findings"
  exit 1
}
puts "Clock tree check passed ($run_name)"
