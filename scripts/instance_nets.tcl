# Instances of a database with their boxes and signal nets, one a line

read_db $::env(UNITS_ODB)
set block [ord::get_db_block]
set out [open $::env(UNITS_TSV) w]
puts $out [join [list dbu [$block getDbUnitsPerMicron]] "\t"]

set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] "\t"]

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [$net getName]
    } else {
      lappend inputs [$net getName]
    }
  }
  set master [$inst getMaster]
  puts $out [join [list inst [$inst getName] [$master getName] [$master isBlock] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $outputs " "] [join $inputs " "]] "\t"]
}
close $out
