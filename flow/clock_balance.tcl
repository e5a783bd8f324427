# Clock gate branches balanced against the register tree

# The tree builder hangs the 54 clock gates on a tree of their own and balances it
# against the ungated registers by an estimate, which left whole gated branches 100 to
# 200 ps off the registers around them. Here each gate's branch is measured against the
# mean rising arrival at the ungated registers. A late gate's clock input moves up the
# tree by as many levels as come nearest, and an early one gets clock buffers ahead of
# it. An SRAM's gate aims ahead of the mean instead, because the macro inputs need hold
# and the read path has room, and so does each SRAM read register's gate. Timing must be
# loaded, with the built tree propagated.
set block [ord::get_db_block]
set sram_advance_ps 80.0
# The SRAM read registers take the macro output with over 600 ps to spare at the slow
# corner, while their paths into the averager's decode missed by 56 ps when clocked at
# the mean, so their gates aim ahead of it too.
set read_advance_ps 60.0
set least_move_ps 10.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# Delay of one such buffer driving a clock gate at the slow corner, from the tree's
# own report
set delay_step_ps 18.0

proc balance_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return ""
  }
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      return [expr {[$path arrival] * 1e12}]
    }
  }
  return ""
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock gate above each register, or none
proc balance_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [balance_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Clock port at the root of a clock net
proc balance_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [balance_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc balance_mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tree buffers off their loads
# The builder legalizes some tree buffers beside the SRAM columns, up to 70 um from the
# loads that they drive, so their nets cross a column and the far registers get slow and
# late edges (68 ps of slew at a sample-stream register, whose input hold then failed).
# Each such buffer moves to the centre of its loads, with its dummy loads, unless that
# centre lies on a macro. Parents follow their moved children in the next pass.
set dbu [$block getDbUnitsPerMicron]
set least_distance [expr {20 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 3 * $dbu}] [expr {[$box yMin] - 3 * $dbu}] \
      [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]]
  }
}
set recentred 0
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    # A buffer with one load would only move its long wire to its parent's net.
    if {$count < 2} {
      continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$distance < $least_distance} {
      continue
    }
    set blocked 0
    foreach macro $macro_boxes {
      lassign $macro x0 y0 x1 y1
      if {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set x [expr {$centre_x - [$box getDX] / 2}]
    set y [expr {$centre_y - [$box getDY] / 2}]
    foreach moving [list $inst {*}$dummies] {
      $moving setLocation $x $y
    }
    utl::report [format "Clock balance: %s moved %.1f um to the centre of its %d loads" \
      [$inst getName] [expr {$distance / double($dbu)}] $count]
    incr moved
  }
  incr recentred $moved
  if {!$moved} {
    break
  }
}
utl::report "Clock balance: $recentred tree buffer moves"

# SRAM clock drivers
# An SRAM's clock gate stands by its wrapper registers, up to 85 um from the macro's clock
# pin, and drove it at 0.40 ns of slew at the slow corner, over Liberty's 0.32 ns. A clock
# buffer beside the macro pin now drives it, and the gate drives only the buffer.
set clock_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set gate_net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $clock_master "[$inst getName]_clock_buffer"]
  set buffered [odb::dbNet_create $block "[$inst getName]_clock"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $buffered
  $clock_pin disconnect
  $clock_pin connect $buffered
  lassign [$clock_pin getAvgXY] found x y
  set box [$inst getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "Clock balance: clock buffer beside [$inst getName]"
}
# Registers beside tree buffers
# The builder leaves a few registers on a net that also drives the next level's
# buffers, so they skip that level and clock 50 to 80 ps before their neighbours (a
# band-sum register missed setup by 86 ps so). Each moves to the output of the nearest
# buffer on its net.
set regrouped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[string match BUF* [$master getName]] && ![string match clkload* [$load getName]]} {
      lappend buffers $load
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers]} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best_distance ""
    foreach buffer $buffers {
      set box [$buffer getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set nearest $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr regrouped
  }
}
utl::report "Clock balance: $regrouped registers moved from a tree net to its nearest buffer's output"
estimate_parasitics -placement

sta::worst_slack_cmd max

# Arrivals at the sinks
set ungated {}
set branches [dict create]
set macro_gates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match fakeram* $name]} {
    set gate [balance_gate_of [$inst findITerm clk]]
    dict set macro_gates $gate [balance_arrival "[$inst getName]/clk"]
    continue
  }
  if {![$master isSequential] || [string match ICG* $name]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [balance_root [$clock_pin getNet]] ne "clk"} {
    continue
  }
  set arrival [balance_arrival "[$inst getName]/CLK"]
  if {$arrival eq ""} {
    continue
  }
  set gate [balance_gate_of $clock_pin]
  if {$gate eq ""} {
    lappend ungated $arrival
  } else {
    dict lappend branches $gate $arrival
  }
}
set reference [balance_mean $ungated]
if {$reference eq ""} {
  utl::error FLW 930 "Clock balance: no ungated register has a clock arrival"
}
utl::report [format "Clock balance: %d ungated clk registers, mean arrival %.1f ps" [llength $ungated] $reference]

# Moves of the gates
set targets [dict create]
dict for {gate arrivals} $branches {
  set advance [expr {[string match *read_gate* [$gate getName]] ? $read_advance_ps : 0.0}]
  dict set targets $gate [expr {[balance_mean $arrivals] - $reference + $advance}]
}
dict for {gate arrival} $macro_gates {
  dict set targets $gate [expr {$arrival - $reference + $sram_advance_ps}]
}
set delayed 0

set emptied {}
dict for {gate late} $targets {
  set clock_pin [$gate findITerm CLK]
  set gate_arrival [balance_arrival "[$gate getName]/CLK"]
  set net [$clock_pin getNet]
  set best_net $net
  set best_error [expr {abs($late)}]
  set best_advance 0.0
  while 1 {
    set driver [balance_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set upstream [balance_driver $net]
    if {$upstream eq "NULL"} {
      break
    }
    set advance [expr {$gate_arrival - [balance_arrival "[$upstream getName]/Y"]}]
    set error [expr {abs($late - $advance)}]
    if {$error < $best_error} {
      set best_net $net
      set best_error $error
      set best_advance $advance
    }
  }
  if {$late < -$delay_step_ps / 2} {
    set count [expr {int(round(-$late / $delay_step_ps))}]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master "clock_delay_${delayed}"]
      set output [odb::dbNet_create $block "clock_delay_${delayed}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      [$buffer findITerm Y] connect $output
      $clock_pin disconnect
      $clock_pin connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr delayed
    }
    utl::report [format "Clock balance: %s %.1f ps early, %d clock buffers ahead of it" \
      [$gate getName] [expr {-$late}] $count]
  } elseif {$best_net ne [$clock_pin getNet] && $best_advance >= $least_move_ps} {
    lappend emptied [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best_net
    utl::report [format "Clock balance: %s %.1f ps late, moved to %s, %.1f ps earlier" \
      [$gate getName] $late [$best_net getName] $best_advance]
  } else {
    utl::report [format "Clock balance: %s %.1f ps late, left in place" [$gate getName] $late]
  }
}

# Sample port registers
# The sample port's budgets count from the mean arrival over every register, and its
# paths split from the reference register's at the clock port, so the 5% derates
# cost the window about a tenth of the insertion delay on each side. The builder left
# these registers some 40 ps after the mean, so the fast corner's hold needed five
# buffers that the slow corner's setup could not carry. Each leaf that clocks them gets
# a twin of its own, fed from the tree level whose arrival comes nearest the mean less
# port_advance_ps, and the port registers move to it.
set port_advance_ps 10.0
set all_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [balance_root [$clock_pin getNet]] ne "clk"} {
    continue
  }
  set arrival [balance_arrival "[$inst getName]/CLK"]
  if {$arrival ne ""} {
    lappend all_arrivals $arrival
  }
}
set register_mean [balance_mean $all_arrivals]

set port_leaves [dict create]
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
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        set clock_pin [$inst findITerm CLK]
        set leaf [balance_driver [$clock_pin getNet]]
        if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
          dict set port_leaves $leaf $clock_pin 1
        }
      }
    }
  }
}

set port_target [expr {$register_mean - $port_advance_ps}]
set twins 0
set port_registers 0
dict for {leaf pins} $port_leaves {
  set pins [dict keys $pins]
  set arrivals {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lappend arrivals [balance_arrival "[[$pin getInst] getName]/CLK"]
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_arrival [balance_mean $arrivals]
  set leaf_input [balance_arrival "[$leaf getName]/A"]
  set net [[$leaf findITerm A] getNet]
  set best_net $net
  set best_estimate $group_arrival
  while 1 {
    set driver [balance_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set upstream [balance_driver $net]
    if {$upstream eq "NULL"} {
      break
    }
    set estimate [expr {$group_arrival - ($leaf_input - [balance_arrival "[$upstream getName]/Y"])}]
    if {abs($estimate - $port_target) < abs($best_estimate - $port_target)} {
      set best_net $net
      set best_estimate $estimate
    }
  }
  set twin [odb::dbInst_create $block [$leaf getMaster] "port_clock_buffer_$twins"]
  set output [odb::dbNet_create $block "port_clock_$twins"]
  $output setSigType CLOCK
  [$twin findITerm A] connect $best_net
  [$twin findITerm Y] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  set count [llength $pins]
  set box [$twin getBBox]
  $twin setLocation [expr {$sum_x / $count - [$box getDX] / 2}] [expr {$sum_y / $count - [$box getDY] / 2}]
  $twin setPlacementStatus PLACED
  utl::report [format "Clock balance: %d port registers of %s, %.1f ps from the register mean, to a twin on %s, estimated %.1f ps" \
    $count [$leaf getName] [expr {$group_arrival - $register_mean}] [$best_net getName] [expr {$best_estimate - $register_mean}]]

  # A leaf left with only its dummy loads goes
  set loads 0
  set dummies {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads} {
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    set input [[$leaf findITerm A] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    lappend emptied $input
  }
  incr twins
  incr port_registers $count
}
utl::report [format "Clock balance: register mean %.1f ps, %d sample port registers on %d twin leaves" \
  $register_mean $port_registers $twins]

# Tree buffers that lost their last load
set removed 0
foreach net $emptied {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [balance_driver $net]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
utl::report "Clock balance: $removed tree buffers without loads removed, $delayed clock buffers added"

# Branches after the moves
estimate_parasitics -placement
sta::worst_slack_cmd max
set ungated {}
set offsets {}
dict for {gate arrivals} $branches {
  dict set offsets $gate {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [balance_root [$clock_pin getNet]] ne "clk"} {
    continue
  }
  set arrival [balance_arrival "[$inst getName]/CLK"]
  if {$arrival eq ""} {
    continue
  }
  set gate [balance_gate_of $clock_pin]
  if {$gate eq ""} {
    lappend ungated $arrival
  } elseif {[dict exists $offsets $gate]} {
    dict lappend offsets $gate $arrival
  }
}
set reference [balance_mean $ungated]
set worst 0.0
dict for {gate arrivals} $offsets {
  set offset [expr {[balance_mean $arrivals] - $reference}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
utl::report [format "Clock balance: ungated mean %.1f ps, ungated spread %.1f to %.1f ps, worst branch offset %.1f ps" \
  $reference [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated] $worst]
