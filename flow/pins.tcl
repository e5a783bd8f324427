# Pins by edge, in the order of the data flow

# The pins are fixed here, so the flow's own pin placer after global placement leaves
# them where they are.

# Spreads the ports evenly over a stretch of one edge, given as fractions of its length
# from the south or west end, and alternates them between the edge's two layers.
proc place_edge {edge ports from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
  set die_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
  set layers [expr {$edge in {west east} ? {M4 M6} : {M5 M7}}]
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  set count [llength $ports]
  set step [expr {($to - $from) * $length / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$from * $length + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    set layer [lindex $layers [expr {$index % 2}]]
    set size [expr {$layer in {M4 M5} ? {0.024 0.024} : {0.032 0.032}}]
    if {$edge in {west east}} {
      set size [list 0.5 [lindex $size 1]]
    } else {
      set size [list [lindex $size 0] 0.5]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West: sample stream
place_edge west [concat [bus s_axis_tdata 256] [bus s_axis_tuser 7] \
  s_axis_tlast s_axis_tvalid s_axis_tready] 0.05 0.95

# East: test access port and APB below the average SRAMs, beam report above them
place_edge east [concat tap_tdo tap_tdi tap_tms tck trst_n] 0.04 0.10
place_edge east [concat presetn pclk [bus apb_paddr 12] apb_psel apb_penable apb_pwrite \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr] 0.12 0.27
place_edge east [concat [bus m_axis_tdata 64] m_axis_tlast m_axis_tvalid m_axis_tready] 0.73 0.96

# North: core clock and reset in the middle
place_edge north {rst_n clk} 0.48 0.52

# South: scan chains spread along the edge, test controls in the middle
place_edge south [concat [bus scan_in 8] [bus scan_out 8]] 0.04 0.46
place_edge south {scan_en test_mode} 0.48 0.52
place_edge south [concat [lrange [bus scan_in 16] 8 end] [lrange [bus scan_out 16] 8 end]] 0.54 0.96
