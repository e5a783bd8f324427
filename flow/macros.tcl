# Macros by the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Row SRAM r and average SRAM s, by master and by the index in the instance name
set rows [dict create]
set averages [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram7_64x256 fakeram_256x128}} {
    continue
  }
  if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 901 "No SRAM index in the instance name [$inst getName]"
  }
  if {$master eq "fakeram7_64x256"} {
    dict set rows $index $inst
  } else {
    dict set averages $index $inst
  }
}
if {[lsort -integer [dict keys $rows]] ne {0 1 2 3 4 5} ||
    [lsort -integer [dict keys $averages]] ne {0 1 2}} {
  utl::error FLW 902 "Expected row SRAMs 0 to 5 and average SRAMs 0 to 2, found\
    [dict keys $rows] and [dict keys $averages]"
}

# Places a macro with its lower left corner on the row and site grid.
proc place_at {inst x y orientation} {
  global core_x0 core_y0
  set x [expr {$core_x0 + floor(($x - $core_x0) / 0.054 + 1e-6) * 0.054}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Row SRAMs: two columns of three around the store spine, pin edges facing it
set row_master [[dict get $rows 0] getMaster]
set row_width [expr {[$row_master getWidth] / double($dbu)}]
set row_height [expr {[$row_master getHeight] / double($dbu)}]
set west_region 34.0
set spine 34.0
set west_column [expr {$core_x0 + $west_region}]
set east_column [expr {$west_column + $row_width + $spine}]
set level [expr {ceil($row_height / 0.27) * 0.27}]
set column_bottom [expr {$core_y0 + floor(($core_y1 - $core_y0 - 3 * $level) / 0.54) * 0.27}]
dict for {index inst} $rows {
  set y [expr {$column_bottom + ($index % 3) * $level}]
  if {$index < 3} {
    place_at $inst $west_column $y MY
  } else {
    place_at $inst $east_column $y R0
  }
}

# Average SRAMs: side by side at the east edge, pins facing west to the averager
set average_master [[dict get $averages 0] getMaster]
set average_width [expr {[$average_master getWidth] / double($dbu)}]
set average_height [expr {[$average_master getHeight] / double($dbu)}]
set channel 20.0
set average_bottom [expr {($core_y0 + $core_y1 - $average_height) / 2}]
dict for {index inst} $averages {
  set x [expr {$core_x1 - (3 - $index) * $average_width - (2 - $index) * $channel}]
  place_at $inst $x $average_bottom R0
}

foreach inst [concat [dict values $rows] [dict values $averages]] {
  $inst setPlacementStatus FIRM
  utl::report "Macro [$inst getName]: [[$inst getMaster] getName] at\
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}]\
    [expr {[lindex [$inst getLocation] 1] / double($dbu)}] [$inst getOrient]"
}
