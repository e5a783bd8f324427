# Read-back of the LEF abstract against the final database, and the database's instance
# counts for the netlist check

set work $::env(HANDOFF_CHECK_WORK)
set failures 0
proc problem {reason} {
  global failures
  puts "FAIL: $reason"
  incr failures
}
proc shapes {pins method} {
  set found {}
  foreach pin $pins {
    foreach box [$pin $method] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $found]
}

# A DEF, such as the self-test's, is read over the platform's LEFs
if {[file extension $::env(HANDOFF_ODB)] eq ".def"} {
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(HANDOFF_ODB)
} else {
  read_db $::env(HANDOFF_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Instance counts
set physical 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
  }
}
set all [llength [$block getInsts]]
set counts [open [file join $work instances.txt] w]
puts $counts "$all $physical"
close $counts
puts "Database: $all instances, $physical of them physical only"

# Die against the floorplan
lassign $::env(HANDOFF_DIE) x0 y0 x1 y1
if {[$die dx] != round(($x1 - $x0) * $dbu) || [$die dy] != round(($y1 - $y0) * $dbu)} {
  problem "database die [$die dx] by [$die dy] is not the floorplan's $::env(HANDOFF_DIE)"
}

# Abstract
if {[catch {read_lef -library $::env(HANDOFF_LEF_FILE)} message]} {
  puts "FAIL: LEF cannot be read: $message"
  exit 1
}
set master NULL
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findMaster beam_selector]] ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  puts "FAIL: LEF has no macro beam_selector"
  exit 1
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  problem "LEF size [$master getWidth] by [$master getHeight] differs from the die [$die dx] by [$die dy]"
}

# Pins
# Signal pins must have the database's shapes exactly. Supply pins must have the
# database's M9 shapes and M8 shapes besides.
set bterms [$block getBTerms]
set mterms [$master getMTerms]
if {[llength $mterms] != [llength $bterms]} {
  problem "LEF has [llength $mterms] pins, the database [llength $bterms]"
}
foreach bterm $bterms {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    problem "pin $name is not in the LEF"
    continue
  }
  set expected [shapes [$bterm getBPins] getBoxes]
  set written [shapes [$mterm getMPins] getGeometry]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $expected {
      if {$shape ni $written} {
        problem "supply pin $name lacks $shape"
      }
    }
    if {[lsearch -index 0 $written M8] < 0} {
      problem "supply pin $name has no M8 shape"
    }
  } elseif {$written ne $expected} {
    problem "pin $name has shapes $written, the database $expected"
  } elseif {[$mterm getIoType] ne [$bterm getIoType]} {
    problem "pin $name is [$mterm getIoType] in the LEF, [$bterm getIoType] in the database"
  }
}

# Obstructions
# Each layer that the block uses must be obstructed, M1 to M9 on the final database.
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
foreach layer $::env(HANDOFF_USED_LAYERS) {
  if {$layer ni $obstructed} {
    problem "LEF has no obstruction on $layer"
  }
}

puts [format "LEF: %d pins, %.3f by %.3f um, obstructions on %s" [llength $mterms] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [lsort -unique $obstructed]]

if {$failures} {
  puts "LEF check failed: $failures problems"
  exit 1
}
