# Liberty of one corner, with the sequential libraries taken from HANDOFF_LIBERTY

set corner_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  set edited [file join $::env(HANDOFF_LIBERTY) [file tail $library]]
  if {[file exists $edited]} {
    set library $edited
  }
  read_liberty $library
}
