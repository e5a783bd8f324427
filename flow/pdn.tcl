# Power grid from the M1 and M2 rails to the M9 bump straps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bump straps
# Bumps stand on a 50 um checkerboard of VDD and VSS, centred on the core, in as many
# columns and rows as keep each 16 um pad over the core (six by four). M8 and M9 carry
# no signals, so both are covered with alternating VSS and VDD straps, 1.6 um wide and
# 3.125 um apart (eight pairs a bump pitch). A strap every 50 um alone spread each bump's
# current too thinly and dropped 6%, most of it at the west edge, 40 um from the five
# columns then laid. The VDD strap runs 0.8 um east of each bump column,
# so a 16 um pad covers three straps of VDD or two of VSS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set bump_pitch 50.0
set strap_pitch [expr {$bump_pitch / 8}]
set pad_width 16.0
set first_column [expr {($core_width - floor(($core_width - $pad_width) / $bump_pitch) * $bump_pitch) / 2}]
set first_row [expr {($core_height - floor(($core_height - $pad_width) / $bump_pitch) * $bump_pitch) / 2}]
set strap_offset [expr {fmod($first_column + 0.8 - $strap_pitch / 2, $strap_pitch)}]
set row_offset [expr {fmod($first_row + 0.8 - $strap_pitch / 2, $strap_pitch)}]
if {$strap_offset < 0.8} { set strap_offset [expr {$strap_offset + $strap_pitch}] }
if {$row_offset < 0.8} { set row_offset [expr {$row_offset + $strap_pitch}] }

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch $strap_pitch \
  -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart where the deck wants 45, and stock V8 arrays break
# the GDS wire check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
# The macros' VDD and VSS run on M4 across their width and are joined to the M5 straps
# that pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram_256x128} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# Bump places for the drop analysis
# The flow runs pdngen right after this script.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
for {set column 0} {$first_column + $column * $bump_pitch < $core_width} {incr column} {
  for {set row 0} {$first_row + $row * $bump_pitch < $core_height} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$core_x0 + $first_column + $column * $bump_pitch}]
    set y [expr {$core_y0 + $first_row + $row * $bump_pitch}]
    utl::report [format "Bump %s M9 %.3f %.3f" $net $x $y]
  }
}
