# LEF abstract and netlists of the final database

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

# Netlists
# Fill, decap, tap and antenna cells have no function and no timing view, so the
# logical netlist leaves them out, as the flow's own final netlist does. The physical
# netlist keeps every instance with its supply connections, for LVS.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST_OUT)

# Supply pins on M8
# The grid makes pins of its M9 straps only. The M8 straps below carry the same supplies
# across the block, so they become pins too and the chip may join either layer. Only
# this session's copy of the database is changed.
set m8 [[ord::get_db_tech] findLayer M8]
foreach supply {VDD VSS} {
  set bpin [odb::dbBPin_create [$block findBTerm $supply]]
  $bpin setPlacementStatus FIRM
  set added 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8} continue
      odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr added
    }
  }
  if {$added == 0} {
    error "$supply has no M8 strap"
  }
  puts "$supply: $added M8 straps made pins"
}

# Abstract
# Signals fill M1 to M7 and the supply straps cover M8 and M9, so nothing of the chip
# may pass over the block. Each used layer is obstructed whole, which keeps the LEF small.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
