# Scan chains in clock-tree order

# The chains were stitched by placement before the tree existed, so neighbours on a
# chain often hang on branches that part near the clock port. Their shift paths then
# carry the 5% derates of almost the whole tree as hold pessimism, which took some
# 8,000 hold buffers on scan inputs in run route-4. Each chain keeps its flops, ports
# and lockup latch, and its clk flops are put in the order of a walk down the built
# tree, so that neighbours share as much of their clock path as they can. Children are
# walked south to north, and flops under one leaf likewise.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Tree path of a flop, root first: the y and name of each clock cell above it
proc scan_order_key {inst} {
  set key {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [scan_order_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    lassign [$driver getLocation] x y
    set key [linsert $key 0 [format "%09d/%s" $y [$driver getName]]]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  lassign [$inst getLocation] x y
  lappend key [format "%09d/%09d" $y $x]
  return [join $key " "]
}

# Chains as stitched
set scandef_file [file join $::env(RESULTS_DIR) scan_chains.def]
set channel [open $scandef_file]
set scandef [split [read $channel] "\n"]
close $channel
set chain_cells [dict create]
set chain ""
foreach line $scandef {
  if {[regexp {^\s+- (chain_\d+)} $line -> chain]} {
    dict set chain_cells $chain {}
  } elseif {$chain ne "" && [regexp {^\s+(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $line -> name in out]} {
    dict lappend chain_cells $chain [list $name $in $out]
  }
}
if {[dict size $chain_cells] == 0} {
  utl::error FLW 940 "Scan order: no chains in $scandef_file"
}

set reordered 0
dict for {chain cells} $chain_cells {
  # The clk part ends at the lockup latch, if there is one
  set clk_part {}
  set tail {}
  foreach cell $cells {
    if {[llength $tail] || [string match scan_lockup* [lindex $cell 0]]} {
      lappend tail $cell
    } else {
      lappend clk_part $cell
    }
  }

  # A synchronizer's second stage stays behind its first, so the pair moves as one
  set units {}
  set skip {}
  foreach cell $clk_part {
    set name [lindex $cell 0]
    if {[dict exists $skip $name]} {
      continue
    }
    set unit [list $cell]
    if {[string match {*_sync.first_stage*} $name]} {
      regsub {first_stage} $name q partner
      foreach other $clk_part {
        if {[lindex $other 0] eq $partner} {
          lappend unit $other
          dict set skip $partner 1
        }
      }
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 941 "Scan order: $name of $chain is not in the design"
    }
    lappend units [list [scan_order_key $inst] $unit]
  }
  set ordered {}
  foreach unit [lsort -index 0 $units] {
    lappend ordered {*}[lindex $unit 1]
  }

  # No chain ends on a synchronizer stage ahead of its scan-out buffer
  if {![llength $tail]} {
    set last [expr {[llength $ordered] - 1}]
    set index $last
    while {$index > 0 && [string match {*sync*} [lindex [lindex $ordered $index] 0]]} {
      incr index -1
    }
    if {$index != $last} {
      set member [lindex $ordered $index]
      set ordered [concat [lreplace $ordered $index $index] [list $member]]
    }
  }

  # Relink: each scan input moves to the output of its new predecessor
  set first_inst [$block findInst [lindex [lindex $clk_part 0] 0]]
  set net [[$first_inst findITerm SI] getNet]
  foreach cell $ordered {
    lassign $cell name in out
    set inst [$block findInst $name]
    set iterm [$inst findITerm $in]
    $iterm disconnect
    $iterm connect $net
    set output [$inst findITerm $out]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out"]
      $output connect $net
    }
  }
  # What followed the old last clk flop now follows the new one
  set old_last [$block findInst [lindex [lindex $clk_part end] 0]]
  set old_net [[$old_last findITerm [lindex [lindex $clk_part end] 2]] getNet]
  if {$old_net ne $net} {
    set followers {}
    foreach iterm [$old_net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([string match scan_out_buffer* [$load getName]] && $pin eq "A")
          || ([string match scan_lockup* [$load getName]] && $pin eq "D")} {
        lappend followers $iterm
      }
    }
    foreach iterm $followers {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict set chain_cells $chain [concat $ordered $tail]
  incr reordered
}

# ScanDEF in the new order
set lines {}
set chain ""
foreach line $scandef {
  if {[regexp {^\s+- (chain_\d+)} $line -> chain]} {
    lappend lines $line
    continue
  }
  if {$chain ne "" && [regexp {^\s+\+ ORDERED} $line]} {
    lappend lines $line
    foreach cell [dict get $chain_cells $chain] {
      lassign $cell name in out
      lappend lines "      $name ( IN $in ) ( OUT $out )"
    }
    continue
  }
  if {$chain ne "" && [regexp {^\s+\S+ \( IN \S+ \) \( OUT \S+ \)} $line]} {
    continue
  }
  lappend lines $line
}
set channel [open $scandef_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
utl::report "Scan order: $reordered chains put in clock-tree order, $scandef_file rewritten"
