# Read-back of one netlist in Yosys: it parses, and holds the expected instances

set netlist $::env(HANDOFF_NETLIST)
yosys read_verilog $netlist
yosys select -assert-count $::env(HANDOFF_CELLS) beam_selector/t:*
yosys select -assert-count $::env(HANDOFF_PHYSICAL_CELLS) \
  beam_selector/t:FILLER* beam_selector/t:DECAP* beam_selector/t:TAPCELL*
puts "Netlist [file tail $netlist]: $::env(HANDOFF_CELLS) instances, $::env(HANDOFF_PHYSICAL_CELLS) physical only"
