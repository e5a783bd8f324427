# Timing model of one mode at one corner, from the constraints that timing_views.tcl wrote

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] corner_liberty.tcl]

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints without the port drives and loads
# The chip drives and loads the model's pins with its own cells and wires and times
# them itself. write_timing_model keeps the driving cells, so the clock port's driver
# would sit in every arc and be counted again by the chip. It sets the loads aside, but
# the nets reduced with them keep them, so each clock-to-output arc would carry its
# load twice. Both are left out of the constraints the model is built from.
set copy_name $::env(HANDOFF_MODEL_SDC)
set source [open $::env(HANDOFF_SDC_FILE)]
set copy [open $copy_name w]
set left_out 0
while {[gets $source line] >= 0} {
  if {[string match {set_driving_cell *} $line] || [string match {set_load *} $line]} {
    incr left_out
    continue
  }
  puts $copy $line
}
close $source
close $copy
read_sdc $copy_name
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
puts "Model of $mode at the $corner corner: $left_out port drives and loads left out"

# Timing model
# OpenSTA sets the port delays and derates aside while it builds the model, so the model
# holds the block's own delays, without the 5% derates.
write_timing_model -library_name beam_selector_${mode}_$corner -cell_name beam_selector \
  $::env(HANDOFF_LIB_OUT)
