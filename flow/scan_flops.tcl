# Mission flip-flops to scan flip-flops

# The stock scan_replace fails on ASAP7, so each DFFHQN (and falling-edge DFFLQN) flop
# is replaced here by its SDFH (SDFL) twin of the same drive and Vt, with SE on scan_en.
# SI is tied to scan_en as well until the chains are stitched, which keeps the netlist
# legal and adds no cell. Flops with an asynchronous reset (the TAP and the reset
# synchronizers) have no scan twin and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} [list CLK $clock D $data QN $output SE $scan_enable SI $scan_enable] {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    dict incr swapped $master
  } elseif {[string match DFF* $master]} {
    dict incr kept $master
  }
}

set total 0
dict for {master count} $swapped {
  utl::report "Scan flops: $count $master replaced"
  incr total $count
}
dict for {master count} $kept {
  utl::report "Scan flops: $count $master kept off the chains"
}
utl::report "Scan flops: $total mission flip-flops replaced in all"
