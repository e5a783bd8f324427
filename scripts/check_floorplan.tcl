# Floorplan check of a placed beam selector database

# Usage, from the top Makefile: make check-floorplan [CHECK_ODB=path]. The flow's
# settings come from the environment that ORFS exports.
set odb_file $::env(CHECK_ODB)
set failures {}
proc fail {reason} {
  global failures
  lappend failures $reason
  puts "FAIL: $reason"
}

if {![file exists $odb_file]} {
  puts "FAIL: no database at $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Die and utilization
# The core holds standard cells, taps and macros at 53% after scan replacement. Port
# buffers and placement repair may add a few points, so the placed design must lie
# between 50% and 62%.
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.4) > 0.005} {
  fail [format "die aspect ratio %.3f, not 1.4" $aspect]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "Utilization: %.1f%% (%.0f um2 of cells, taps and macros in %.0f um2 of core)" \
  $utilization $cell_area $core_area]
if {$utilization < 50.0 || $utilization > 62.0} {
  fail [format "utilization %.1f%% is outside 50%% to 62%%" $utilization]
}

# Keep-outs
# No standard cell may come within the rows' halo of a macro, no macro may overlap
# another or leave the core, and no row segment may be shorter than 14 um.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$macro getName] leaves the core"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] &&
        [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      fail "macros [$macro getName] and [$other getName] overlap"
    }
  }
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      if {[incr intruders] <= 5} {
        fail "cell [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie within a macro halo"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < 14.0} {
    fail [format "row %s is %.2f um long, under 14 um" [$row getName] [um [$box dx]]]
  }
}

# Pin channels
# Rows must run up to the pin edge of every macro along at least 90% of its height, so
# that its pins have room for their registers and hold buffers.
foreach macro $macros {
  set box [$macro getBBox]
  set pins_west [expr {[$macro getOrient] in {R0 MX}}]
  set covered 0
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMin] < [$box yMin] || [$span yMax] > [$box yMax]} {
      continue
    }
    if {$pins_west} {
      set gap [expr {[$box xMin] - [$span xMax]}]
    } else {
      set gap [expr {[$span xMin] - [$box xMax]}]
    }
    if {$gap >= 0 && $gap <= $halo_x + $dbu} {
      incr covered [$span dy]
    }
  }
  if {$covered < 0.9 * [$box getDY]} {
    fail [format "macro %s has rows along %.0f%% of its pin edge" [$macro getName] \
      [expr {100.0 * $covered / [$box getDY]}]]
  }
}

# Unplaced cells
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# Ports by edge
set edges {
  west {M4 M6} {s_axis_*}
  east {M4 M6} {m_axis_* apb_* pclk presetn tap_* tck trst_n}
  north {M5 M7} {clk rst_n}
  south {M5 M7} {scan_en test_mode scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted {}
  foreach {edge layers patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted [list $edge $layers]
      }
    }
  }
  if {$wanted eq {}} {
    fail "port $name has no edge in the plan"
    continue
  }
  lassign $wanted edge layers
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set pin [lindex $pins 0]
  if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "port $name is not placed"
    continue
  }
  foreach box [$pin getBoxes] {
    set layer [[$box getTechLayer] getName]
    set on_edge [dict get {
      west {[$box xMin] == [$die xMin]}
      east {[$box xMax] == [$die xMax]}
      south {[$box yMin] == [$die yMin]}
      north {[$box yMax] == [$die yMax]}
    } $edge]
    if {![expr $on_edge]} {
      fail "port $name is not on the $edge edge"
    }
    if {$layer ni $layers} {
      fail "port $name is on $layer, not on [join $layers { or }]"
    }
  }
}

# Macro orientations
# Row SRAMs 0 to 2 are mirrored so that their pins face east to the spine, row SRAMs 3
# to 5 face west to it, and the average SRAMs face west to the averager.
set west_x {}
set east_x {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set name [$macro getName]
  if {![regexp {\[([0-9]+)\\?\]} $name -> index]} {
    fail "macro $name has no index in its name"
    continue
  }
  set orient [$macro getOrient]
  set x [um [[$macro getBBox] xMin]]
  if {$master eq "fakeram7_64x256"} {
    set wanted [expr {$index < 3 ? "MY" : "R0"}]
    if {$index < 3} {
      lappend west_x $x
    } else {
      lappend east_x $x
    }
  } elseif {$master eq "fakeram_256x128"} {
    set wanted R0
  } else {
    fail "macro $name of $master is not in the plan"
    continue
  }
  if {$orient ne $wanted} {
    fail "macro $name is $orient, the plan has $wanted"
  }
}
if {[llength $west_x] != 3 || [llength $east_x] != 3} {
  fail "expected three row SRAMs in each column"
} elseif {[llength [lsort -unique $west_x]] != 1 || [llength [lsort -unique $east_x]] != 1 ||
          [lindex $west_x 0] >= [lindex $east_x 0]} {
  fail "row SRAMs 0 to 2 and 3 to 5 do not form a west and an east column"
}

# Scan flops
# Every flip-flop without an asynchronous reset must be a scan flop whose SE comes from
# scan_en through buffers at most, and so must every clock gate's SE.
set scan_enable_net [[$block findBTerm scan_en] getNet]
proc from_scan_enable {net} {
  global scan_enable_net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $scan_enable_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set scan_flops 0
set kept_flops 0
set loose 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    if {[string match SDF* $master]} {
      incr scan_flops
    }
    if {![from_scan_enable [[$inst findITerm SE] getNet]] && [incr loose] <= 5} {
      fail "SE of [$inst getName] ($master) does not come from scan_en"
    }
  } elseif {[string match DFFASRHQN* $master]} {
    incr kept_flops
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
if {$loose > 5} {
  fail "$loose scan flops and clock gates in all have SE away from scan_en"
}
puts "Scan flops: $scan_flops, asynchronous-reset flops off the chains: $kept_flops"
if {$scan_flops == 0} {
  fail "the design has no scan flop"
}

# Routing layers
# Signals route on M1 to M7 and supply straps reach M9.
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), not M7"
}
set top_signal [[$tech findLayer M7] getRoutingLevel]
set top_supply [[$tech findLayer M9] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_signal} {
  fail "the database routes signals up to routing level [$block getMaxRoutingLayer], not M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fail "port [$bterm getName] is above M7"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "there is no $name net"
    continue
  }
  set top 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        set top [$layer getRoutingLevel]
      }
    }
  }
  if {$top != $top_supply} {
    fail "the $name grid tops out at routing level $top, not on M9"
  }
}

if {[llength $failures]} {
  puts "Floorplan check failed: [llength $failures] findings"
  exit 1
}
puts "Floorplan check passed"
