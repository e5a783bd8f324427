# Facts of the clk tree for the clock plan, as grep-able tables that judge nothing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LAYOUT_DB)
set spef_file $::env(CLOCK_SPEF)
if {$spef_file eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
proc plan_parasitics {} {
  if {$::spef_file eq ""} {
    estimate_parasitics -placement
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef_file
  }
}
plan_parasitics
set ::clock_tree_built 1
source $::env(BEAM_SDC_FILE)
set_propagated_clock [all_clocks]
plan_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners $::env(CORNERS)
sta::worst_slack_cmd max

proc plan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc plan_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [plan_driver $net]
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

proc plan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc plan_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc plan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc plan_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [plan_centre [$iterm getInst]]
  }
  return [list $x $y]
}

proc plan_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [plan_pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc plan_add {name key value} {
  upvar 1 $name sums
  if {[dict exists $sums $key]} {
    set value [expr {[dict get $sums $key] + $value}]
  }
  dict set sums $key $value
}

# Routed wire of one net: {layer um ...}, via count and the length under a rule, or
# empty when the net has no dbWire
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
proc plan_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set layers [dict create]
  set vias 0
  set ruled 0.0
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    set ruled_path [expr {[$::wire_path cget -rule] ne "NULL"}]
    while {[$::wire_paths getNextShape $::wire_shape]} {
      set shape [$::wire_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
        continue
      }
      set length [expr {[$shape getLength] / double($::dbu)}]
      plan_add layers [[$::wire_shape cget -layer] getName] $length
      if {$ruled_path} {
        set ruled [expr {$ruled + $length}]
      }
    }
  }
  return [list $layers $vias $ruled]
}

proc plan_stats {values} {
  if {![llength $values]} {
    return [list - - -]
  }
  return [list [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]]
}

proc plan_number {value {digits 1}} {
  if {$value eq "-"} {
    return -
  }
  return [format "%.${digits}f" $value]
}

# Clock arrival of a pin at each corner in ps, midway and late, rising and upright as
# the port budgets count it
proc plan_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set midway [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $midway clk]} {
    return ""
  }
  set found [dict create]
  dict for {corner seconds} [dict get $midway clk] {
    dict set found $corner midway [expr {$seconds * 1e12}]
  }
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$clock eq "clk" && $edge eq "rise"} {
      dict set found $corner late [expr {$seconds * 1e12}]
    }
  }
  return $found
}

puts "plan\tdatabase\t$::env(LAYOUT_DB)"
if {$spef_file eq ""} {
  puts "plan\tparasitics\tplacement estimate, clock wires at M5 resistance and capacitance"
} else {
  puts "plan\tparasitics\t$spef_file at corners $corners"
}
puts "plan\tunits\tum and ps; an arrival is midway between the early and late rising arrival of clk, and a late row takes the late one alone"
puts "plan\tpositions\tclock pin positions of the sinks, cell centres of the tree cells; distances are Manhattan"

# Tree walk from the clk port
# Each level's nets are those that the cells of that level drive, the port's own net
# being level 0. A clkload cell is the builder's dummy load; any other tree cell that
# drives nothing is counted as unloaded.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock-plan: the block has no clk port with a net"
}
set queue [list [list [$port getNet] 0]]
set seen [dict create]
set level_nets [dict create]
set tree_cells {}
set sink_level [dict create]
set other_loads [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  dict lappend level_nets $level $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[string match ICG* $master_name] && $pin_name eq "CLK"} {
      set kind gate
    } elseif {[string match BUF* $master_name] && $pin_name eq "A"} {
      set kind buffer
    } elseif {[regexp {^(CK)?INV} $master_name] && $pin_name eq "A"} {
      set kind inverter
    } elseif {([$master isBlock] && $pin_name eq "clk") || ([$master isSequential] && $pin_name eq "CLK")} {
      dict set sink_level "[$inst getName]/$pin_name" [list $level [$master isBlock]]
      continue
    } else {
      dict incr other_loads [list $master_name $pin_name $level]
      continue
    }
    set output [plan_output $inst]
    if {$output eq "NULL" || [plan_loads $output] == 0} {
      set kind [expr {[string match clkload* [$inst getName]] ? "dummy" : "unloaded"}]
    }
    lappend tree_cells [list $inst [expr {$level + 1}] $kind]
    if {$kind ni {dummy unloaded}} {
      lappend queue [list $output [expr {$level + 1}]]
    }
  }
}
if {![dict size $sink_level]} {
  error "clock-plan: the walk from the clk port reaches no register or macro clock pin"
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

# Sinks by group and by clock gate
# The groups are those of make clock-groups. A sink joins its group when it has a clk
# arrival, as there; a sink that the walk reaches without one is counted apart.
set members [dict create]
set unclocked [dict create]
set off_tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group "SRAM clock pins"
    set pin_name clk
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    continue
  }
  set gate [plan_gate $iterm]
  if {![$master isBlock]} {
    if {[dict exists $port_registers [$inst getName]]} {
      set group "sample port registers"
    } elseif {$gate eq ""} {
      set group ungated
    } elseif {[string match *read_gate* $gate]} {
      set group "read registers"
    } else {
      set group gated
    }
  }
  set sink "[$inst getName]/$pin_name"
  set arrival [plan_arrival $sink]
  if {$arrival eq ""} {
    if {[dict exists $sink_level $sink]} {
      dict incr unclocked [list group $group]
      if {$gate ne ""} {
        dict incr unclocked [list gate $gate]
      }
    }
    continue
  }
  if {![dict exists $sink_level $sink]} {
    incr off_tree
  }
  set record [list $sink [$master isBlock] {*}[plan_pin_xy $iterm] $arrival]
  dict lappend members [list group $group] $record
  if {$gate ne ""} {
    dict lappend members [list gate $gate] $record
  }
}
if {![dict size $members]} {
  error "clock-plan: no register on clk has a clock arrival"
}

lassign [::clock_arrival::measure clk] clock_name measured_pins measured_means
set header "sinks\tkind\tname\tcount\tno_arrival\tregisters\tmacros\tcentroid_x\tcentroid_y\tx_min\ty_min\tx_max\ty_max"
foreach corner $corners {
  append header "\t${corner}_mean_ps\t${corner}_min_ps\t${corner}_max_ps\t${corner}_spread_ps\t${corner}_mean_minus_registers_ps"
}
puts $header
set group_names [list ungated gated "SRAM clock pins" "read registers" "sample port registers"]
set gates {}
foreach entry $tree_cells {
  lassign $entry inst level kind
  if {$kind eq "gate"} {
    lappend gates [list [$inst getName] $inst $level]
  }
}
set gates [lsort -index 0 $gates]
set centroids [dict create]
foreach key [concat [lmap name $group_names {list group $name}] [lmap entry $gates {list gate [lindex $entry 0]}]] {
  set records [expr {[dict exists $members $key] ? [dict get $members $key] : {}}]
  set missing [expr {[dict exists $unclocked $key] ? [dict get $unclocked $key] : 0}]
  set macros 0
  set xs {}
  set ys {}
  foreach record $records {
    lassign $record sink is_macro x y
    incr macros $is_macro
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set count [llength $records]
  lassign [plan_stats $xs] x_min centroid_x x_max
  lassign [plan_stats $ys] y_min centroid_y y_max
  dict set centroids $key [list $centroid_x $centroid_y]
  set line [join [list sinks {*}$key $count $missing [expr {$count - $macros}] $macros \
    [plan_number $centroid_x 2] [plan_number $centroid_y 2] [plan_number $x_min 2] [plan_number $y_min 2] \
    [plan_number $x_max 2] [plan_number $y_max 2]] \t]
  foreach corner $corners {
    set values [lmap record $records {dict get [lindex $record 4] $corner midway}]
    lassign [plan_stats $values] minimum mean maximum
    set spread [expr {$count ? $maximum - $minimum : "-"}]
    set offset [expr {$count ? $mean - [dict get $measured_means $corner] * 1e12 : "-"}]
    append line "\t[plan_number $mean]\t[plan_number $minimum]\t[plan_number $maximum]\t[plan_number $spread]\t[plan_number $offset]"
  }
  puts $line
}

# Clock gates
set header "gate\tname\tmaster\tlevel\tx\ty\tsinks\tregisters\tmacros\tcentroid_distance_um\tfarthest_sink_um\tclock_net\tdriver\tdriver_master\tgate_above"
foreach corner $corners {
  append header "\t${corner}_clk_pin_ps"
}
puts $header
foreach entry $gates {
  lassign $entry name inst level
  lassign [plan_centre $inst] gate_x gate_y
  set gate_x [expr {$gate_x / $dbu}]
  set gate_y [expr {$gate_y / $dbu}]
  set records [expr {[dict exists $members [list gate $name]] ? [dict get $members [list gate $name]] : {}}]
  set macros 0
  set farthest -
  foreach record $records {
    lassign $record sink is_macro x y
    incr macros $is_macro
    set distance [expr {abs($x / double($dbu) - $gate_x) + abs($y / double($dbu) - $gate_y)}]
    if {$farthest eq "-" || $distance > $farthest} {
      set farthest $distance
    }
  }
  lassign [dict get $centroids [list gate $name]] centroid_x centroid_y
  set distance [expr {[llength $records] ? abs($centroid_x - $gate_x) + abs($centroid_y - $gate_y) : "-"}]
  set clock_pin [$inst findITerm CLK]
  set driver [plan_driver [$clock_pin getNet]]
  set driver_name [expr {$driver eq "NULL" ? "-" : [$driver getName]}]
  set driver_master [expr {$driver eq "NULL" ? "-" : [[$driver getMaster] getName]}]
  set above [plan_gate $clock_pin]
  set line [join [list gate $name [[$inst getMaster] getName] $level [plan_number $gate_x 2] [plan_number $gate_y 2] \
    [llength $records] [expr {[llength $records] - $macros}] $macros [plan_number $distance] [plan_number $farthest] \
    [[$clock_pin getNet] getName] $driver_name $driver_master [expr {$above eq "" ? "-" : $above}]] \t]
  set arrival [plan_arrival "$name/CLK"]
  foreach corner $corners {
    append line "\t[expr {$arrival eq "" ? "-" : [plan_number [dict get $arrival $corner midway]]}]"
  }
  puts $line
}

# Wires of the tree nets
set routed_any 0
set net_wires [dict create]
dict for {level nets} $level_nets {
  foreach net $nets {
    set wire [plan_wire $net]
    dict set net_wires [$net getName] $wire
    if {$wire ne ""} {
      set routed_any 1
    }
  }
}
if {!$routed_any} {
  puts "plan\twires\tno clk tree net has a routed wire in this database, so the wire columns read '-' and hpwl_um stands alone"
}

# Tree levels
puts "level\tlevel\tcells\tbuffers\tinverters\tgates\tdummies\tunloaded\tcell_area_um2\tnets\trouted_nets\twire_um\tmean_wire_um\tndr_wire_um\tvias\thpwl_um\tmean_hpwl_um\tfanout_min\tfanout_mean\tfanout_max\tregister_sinks\tmacro_sinks\tndr_nets"
set level_masters [dict create]
set level_kinds [dict create]
foreach entry $tree_cells {
  lassign $entry inst level kind
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict lappend level_kinds $level [list $kind $area]
  dict lappend level_masters [list $level $kind [$master getName]] $area
}
set level_sinks [dict create]
dict for {sink entry} $sink_level {
  lassign $entry level macro
  dict lappend level_sinks $level $macro
}
set layer_totals [dict create]
set level_lengths [dict create]
set ndr_rows {}
set last_level [tcl::mathfunc::max {*}[dict keys $level_nets] {*}[dict keys $level_kinds]]
for {set level 0} {$level <= $last_level} {incr level} {
  set kinds [dict create buffer 0 inverter 0 gate 0 dummy 0 unloaded 0]
  set area 0.0
  if {[dict exists $level_kinds $level]} {
    foreach cell [dict get $level_kinds $level] {
      lassign $cell kind cell_area
      dict incr kinds $kind
      set area [expr {$area + $cell_area}]
    }
  }
  set nets [expr {[dict exists $level_nets $level] ? [dict get $level_nets $level] : {}}]
  set routed 0
  set wire_length 0.0
  set ruled_length 0.0
  set vias 0
  set hpwl 0.0
  set fanouts {}
  set ndr_nets 0
  foreach net $nets {
    set wire [dict get $net_wires [$net getName]]
    if {$wire ne ""} {
      lassign $wire layers net_vias ruled
      incr routed
      incr vias $net_vias
      set ruled_length [expr {$ruled_length + $ruled}]
      dict for {layer length} $layers {
        set wire_length [expr {$wire_length + $length}]
        plan_add layer_totals [list $level $layer] $length
        plan_add level_lengths $level $length
      }
    }
    set hpwl [expr {$hpwl + [plan_hpwl $net]}]
    lappend fanouts [plan_loads $net]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      incr ndr_nets
      set driver [plan_driver $net]
      set net_length [expr {$wire eq "" ? "-" : [tcl::mathop::+ 0.0 {*}[dict values [lindex $wire 0]]]}]
      lappend ndr_rows [join [list ndr [$net getName] $level [$rule getName] \
        [expr {$driver eq "NULL" ? "clk port" : [$driver getName]}] \
        [expr {$driver eq "NULL" ? "-" : [[$driver getMaster] getName]}] [plan_number $net_length] [plan_loads $net]] \t]
    }
  }
  set registers 0
  set macros 0
  if {[dict exists $level_sinks $level]} {
    foreach macro [dict get $level_sinks $level] {
      incr macros $macro
      incr registers [expr {!$macro}]
    }
  }
  lassign [plan_stats $fanouts] fanout_min fanout_mean fanout_max
  set cells [tcl::mathop::+ {*}[dict values $kinds]]
  set count [llength $nets]
  if {$routed_any && $count} {
    set wire_columns [list [plan_number $wire_length] [plan_number [expr {$routed ? $wire_length / $routed : "-"}]] \
      [plan_number $ruled_length] $vias]
  } else {
    set wire_columns [list - - - -]
  }
  puts [join [list level $level $cells {*}[dict values $kinds] [plan_number $area 2] $count $routed {*}$wire_columns \
    [expr {$count ? [plan_number $hpwl] : "-"}] [plan_number [expr {$count ? $hpwl / $count : "-"}]] \
    $fanout_min [plan_number $fanout_mean] $fanout_max $registers $macros $ndr_nets] \t]
}

puts "level_master\tlevel\tkind\tmaster\tcount\tarea_um2"
foreach key [lsort -dictionary [dict keys $level_masters]] {
  set areas [dict get $level_masters $key]
  puts [join [list level_master {*}$key [llength $areas] [plan_number [tcl::mathop::+ {*}$areas] 2]] \t]
}

if {$routed_any} {
  puts "level_layer\tlevel\tlayer\twire_um\tshare_of_level"
  foreach key [lsort -dictionary [dict keys $layer_totals]] {
    lassign $key level layer
    set length [dict get $layer_totals $key]
    puts [join [list level_layer $level $layer [plan_number $length] \
      [format "%.1f%%" [expr {100.0 * $length / [dict get $level_lengths $level]}]]] \t]
  }
}

# Non-default rules
puts "ndr_rule\trule\tnets_on_clk\tlayers (width/spacing um)"
set rule_nets [dict create]
foreach row $ndr_rows {
  dict incr rule_nets [lindex [split $row \t] 3]
}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
set layers {}
foreach layer $routing_layers {
  lappend layers [format "%s %.3f/%.3f" [$layer getName] \
    [expr {[$layer getWidth] / double($dbu)}] [expr {[$layer getSpacing] / double($dbu)}]]
}
puts [join [list ndr_rule "default" - [join $layers ", "]] \t]
foreach rule [$block getNonDefaultRules] {
  set name [$rule getName]
  set layers {}
  foreach layer $routing_layers {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      lappend layers [format "%s %.3f/%.3f" [$layer getName] \
        [expr {[$layer_rule getWidth] / double($dbu)}] [expr {[$layer_rule getSpacing] / double($dbu)}]]
    }
  }
  puts [join [list ndr_rule $name [expr {[dict exists $rule_nets $name] ? [dict get $rule_nets $name] : 0}] [join $layers ", "]] \t]
}
puts "ndr\tnet\tlevel\trule\tdriver\tdriver_master\twire_um\tfanout"
foreach row $ndr_rows {
  puts $row
}

# Insertion
# Registers are every group but the SRAM clock pins; the read registers' gates are set
# ahead of the mean on purpose, so they are also left out in a row of their own.
puts "insertion\tcorner\tsinks\tarrival\tcount\tmin_ps\tmean_ps\tmax_ps\tspread_ps"
set sets [dict create]
dict for {key records} $members {
  lassign $key kind name
  if {$kind ne "group"} {
    continue
  }
  foreach record $records {
    if {$name eq "SRAM clock pins"} {
      dict lappend sets "SRAM clock pins" $record
      continue
    }
    dict lappend sets registers $record
    if {$name ne "read registers"} {
      dict lappend sets "registers less read registers" $record
    }
  }
}
foreach corner $corners {
  foreach set_name {registers "registers less read registers" "SRAM clock pins"} {
    set records [expr {[dict exists $sets $set_name] ? [dict get $sets $set_name] : {}}]
    foreach side {midway late} {
      set values {}
      foreach record $records {
        set arrival [lindex $record 4]
        if {[dict exists $arrival $corner $side]} {
          lappend values [dict get $arrival $corner $side]
        }
      }
      lassign [plan_stats $values] minimum mean maximum
      puts [join [list insertion $corner $set_name $side [llength $values] [plan_number $minimum] [plan_number $mean] \
        [plan_number $maximum] [plan_number [expr {[llength $values] ? $maximum - $minimum : "-"}]]] \t]
    }
  }
  set values {}
  dict for {pin pin_corners} $measured_pins {
    if {[dict exists $pin_corners $corner]} {
      lappend values [expr {[dict get $pin_corners $corner] * 1e12}]
    }
  }
  lassign [plan_stats $values] minimum mean maximum
  puts [join [list insertion $corner "port budget registers" midway [llength $values] [plan_number $minimum] \
    [plan_number $mean] [plan_number $maximum] [plan_number [expr {[llength $values] ? $maximum - $minimum : "-"}]]] \t]
}

# Tree drivers without parasitics
set tree_drivers [dict create clk 1]
foreach entry $tree_cells {
  lassign $entry inst level kind
  if {$kind in {dummy unloaded}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree_drivers [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
    }
  }
}
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
  error "clock-plan: the parasitic annotation report cannot be read: $annotation"
}
set bare_drivers 0
foreach line [split $annotation \n] {
  if {[dict exists $tree_drivers [string map {\\ {}} [string trim $line]]]} {
    incr bare_drivers
  }
}

# Other cells on the tree nets
puts "other_load\tmaster\tpin\tnet_level\tcount"
foreach key [lsort -dictionary [dict keys $other_loads]] {
  puts [join [list other_load {*}$key [dict get $other_loads $key]] \t]
}

# Totals
puts "total\titem\tvalue\tunit"
set kind_totals [dict create buffer {} inverter {} gate {} dummy {} unloaded {}]
foreach entry $tree_cells {
  lassign $entry inst level kind
  set master [$inst getMaster]
  dict lappend kind_totals $kind [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {kind areas} $kind_totals {
  puts "total\t$kind cells on clk\t[llength $areas]\tcells"
  puts "total\t$kind area on clk\t[plan_number [tcl::mathop::+ 0.0 {*}$areas] 2]\tum2"
}
puts "total\ttree levels below the clk port\t$last_level\tlevels"
set tree_length 0.0
set tree_ruled 0.0
set tree_vias 0
set tree_routed 0
set tree_hpwl 0.0
set tree_nets 0
dict for {level nets} $level_nets {
  foreach net $nets {
    incr tree_nets
    set tree_hpwl [expr {$tree_hpwl + [plan_hpwl $net]}]
    set wire [dict get $net_wires [$net getName]]
    if {$wire eq ""} {
      continue
    }
    lassign $wire layers vias ruled
    incr tree_routed
    incr tree_vias $vias
    set tree_ruled [expr {$tree_ruled + $ruled}]
    set tree_length [expr {$tree_length + [tcl::mathop::+ 0.0 {*}[dict values $layers]]}]
  }
}
puts "total\tclk tree nets\t$tree_nets\tnets"
puts "total\tclk tree nets with a routed wire\t$tree_routed\tnets"
if {$routed_any} {
  puts "total\tclk tree wire\t[plan_number $tree_length]\tum"
  puts "total\tclk tree wire on paths under a non-default rule\t[plan_number $tree_ruled]\tum"
  puts "total\tclk tree vias\t$tree_vias\tvias"
} else {
  puts "total\tclk tree wire\t-\tum"
}
puts "total\tclk tree hpwl\t[plan_number $tree_hpwl]\tum"
set clock_nets 0
set clock_length 0.0
set clock_routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set wire [plan_wire $net]
  if {$wire ne ""} {
    incr clock_routed
    set clock_length [expr {$clock_length + [tcl::mathop::+ 0.0 {*}[dict values [lindex $wire 0]]]}]
  }
}
puts "total\tnets of signal type CLOCK (clk, pclk, tck)\t$clock_nets\tnets"
puts "total\tnets of signal type CLOCK with a routed wire\t$clock_routed\tnets"
puts "total\twire of signal type CLOCK nets\t[expr {$clock_routed ? [plan_number $clock_length] : "-"}]\tum"
set register_sinks 0
set macro_sinks 0
dict for {sink entry} $sink_level {
  lassign $entry level macro
  incr macro_sinks $macro
  incr register_sinks [expr {!$macro}]
}
puts "total\tregister clock pins reached from the clk port\t$register_sinks\tpins"
puts "total\tmacro clock pins reached from the clk port\t$macro_sinks\tpins"
puts "total\tunannotated drivers in the design\t$unannotated_drivers\tdrivers"
puts "total\tunannotated drivers on the clk tree\t$bare_drivers\tdrivers"
puts "total\tother cell inputs on clk tree nets\t[tcl::mathop::+ 0 {*}[dict values $other_loads]]\tpins"
set missing 0
foreach name $group_names {
  if {[dict exists $unclocked [list group $name]]} {
    incr missing [dict get $unclocked [list group $name]]
  }
}
puts "total\treached sinks without a clk arrival\t$missing\tpins"
puts "total\tsinks with a clk arrival off the walked tree\t$off_tree\tpins"
foreach corner $corners {
  puts "total\tport budget register mean at $corner\t[plan_number [expr {[dict get $measured_means $corner] * 1e12}]]\tps"
}
