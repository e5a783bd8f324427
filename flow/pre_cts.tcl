# Scan chains and port buffers, then the clock tree's wire model

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose

# The platform's clock wire model is 51 ohm/um, near M2. The tree routes on M4 and up,
# whose resistance is under half of that, so the builder sizes it for M5.
set_wire_rc -clock -layer M5
