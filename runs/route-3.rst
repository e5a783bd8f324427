route-3: the mended flow from synthesis to GDS, with the ECO
=============================================================

The third run took the RTL of this commit (the TLAST change and the band-sum
adder in three parts) through every stage in ``build/flow`` (``make final``):
the dense M8 and M9 grid under six bump columns, the clock tree with its
buffers moved onto their loads, a clock buffer beside each SRAM clock pin,
the read registers' lead and the registers taken off upper tree nets, the
repair at global route with slew and load margins, detailed routing, and
the ECO on extracted parasitics.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 106,022 cells
   * - floorplan and placement
     - 53.2% starting utilization (``make check-floorplan``); with ideal
       clocks at the slow corner (``make mode-timing``) setup -104.3 ps in
       ``func`` and ``bist`` (TNS -2,922.3 ps), -104.3 ps in ``capture``
       (TNS -3,135.2 ps), met in ``shift``; hold +12.1 ps; 6.0% SLVT of
       112,548 cells
   * - scan stitching and clock tree
     - 74 tree buffers moved onto their loads, 10 registers taken off upper
       tree nets, 9 SRAM clock buffers, the SRAM gates 67 to 104 ps and the
       read gates up to 60 ps ahead; ungated registers at 475.5 to 519.7 ps
       (slow corner, placement parasitics); 13,522 hold buffers; setup
       -67.4 ps on 45 endpoints, hold -2.1 ps after the repair
   * - global route
     - no overflow, 15.51% of the tracks; setup -67.1 ps (TNS -1,292.7 ps),
       hold -21.6 ps on global-route parasitics after the repair
   * - detailed route
     - 0 markers after 7 passes (33,590 after the first), 64 minutes at 8
       threads, 44.8 GB at the peak
   * - ECO repair
     - on extracted parasitics: setup -55.1 ps and hold -19.4 ps before;
       no clock gate branch had room for a delay (the hand-over captures
       had 6 ps of hold or less); 1 slew buffer, 753 hold buffers, 45 pin
       swaps; setup -12.4 ps on 3 endpoints and hold met (2 ps margin) in
       the repair's own estimate; 1,586 nets lost their wires
   * - ECO route
     - the whole design from its guides, 0 markers after 7 passes, 61
       minutes at 8 threads
   * - fill, final report, GDS
     - 5 minutes

The first try of the global route stopped in its repair with ``GRT-0116``
(global routing finished with congestion) at the incremental route after
the repair, which keeps every other net in place. The hook now closes the
incremental route with ``-allow_congestion`` and routes the design again
whole, with the flow's own overflow iterations; that route ended with no
overflow.

Setup on the band-sum adder
---------------------------

The worst paths, from the squarers and the ring head into the ring tail
and the hand-over register, are the 41-bit band-sum add. Its placed path
was 935.0 ps in ``route-2`` (two parts) and 937.5 ps here (three parts),
against 833 ps allowed, so the split did not shorten it. Synthesis maps the
add as a carry chain through the parts: the path runs through 18 to 20
cells, MAJ and OR chains among them. Three trials on the synthesized
netlist with ideal clocks and no wires (``make mode-timing`` on
``1_synth.odb``) found the same:

.. list-table::
   :header-rows: 1

   * - netlist
     - worst path, slow corner, no wires
   * - this RTL
     - 712.8 ps
   * - this RTL, mapped for 600 ps instead of the period
     - 712.8 ps (the same netlist)
   * - the adder written as a Kogge-Stone prefix tree
     - 742.8 ps, again with a chain of five MAJ cells

The placed database of ``route-1`` had -10.5 ps on the same path family,
so the mapping of this add changes from one synthesis to the next. Mapping
the adder as a module of its own (hierarchical synthesis) is the next step.
None of these trials is in the flow.

ECO route, first try
--------------------

The ECO's route first ran in a session that loaded the timing views and
routed from the database with the old wires in place. The router routed
every net from its guide over its old wires: its first pass reported
2,723,608 markers, and the session reached 47.8 GB of the machine's 47 GB
before it was stopped. ``flow/eco_route.tcl`` now reads only the database,
clears every signal wire and routes the whole design from the guides,
which took 61 minutes and ended with no marker.

Sign-off run pass2
------------------

``signoff run signoff/beam_selector.toml -j 6 --record --out
build/signoff/pass2`` on the final database, 47 minutes. It ended in
SIGNOFF FAIL: 24 checks pass, ``slack`` and ``electrical`` stay open
under their pending rows, and ``ir`` and ``clocks`` failed only on their
pending rows of ``pass1``, which nothing fails under any more and which
are removed with this record.

.. list-table::
   :header-rows: 1

   * - check
     - before (``pass1``, ``route-1`` without ECO)
     - after (``pass2``, ``route-3``)
   * - setup, slow corner, ``func``
     - -8.0 ps on 6 endpoints
     - -71.0 ps on 40 endpoints (TNS -1,007 ps), the band-sum adder
   * - hold, every mode
     - -45.7 ps (slow), 457 endpoints at the fast corner
     - -2.4 ps on 13 endpoints at the fast corner
   * - slew over 0.32 ns
     - 60 pins at the slow corner, SRAM clock gates at 0.40 ns
     - 6 pins, all on the ``test_mode`` net, worst 0.464 ns
   * - clock-pin slew, typical corner (at most 60 ps)
     - 68.1 ps
     - 29.9 ps
   * - static drop at the workload (at most 2.4%)
     - 6.08% VDD, 5.63% VSS
     - 1.53% VDD, 1.45% VSS
   * - power at the workload, typical corner
     - 102.4 mW
     - 102.2 mW (SRAMs 24.0 mW, clock 26.1 mW)
   * - cells placed, utilization
     - 120,240, 56.19%
     - 122,197, 56.85% with taps
   * - DRC, LVS, routing, gate-level bench, equivalence
     - pass
     - pass

The project's own checks on the final database all pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make netlist-xprop``
     - pass: no control output unknown in the 600 ``clk`` cycles after
       reset (``m_axis_tlast`` was unknown in ``route-1``)
   * - ``make netlist-scan``
     - pass, 16 chains at their ScanDEF lengths
   * - ``make netlist-bist``
     - pass on clean models, and each of the nine stuck macros named
   * - ``make chain-balance``
     - 16 chains of 1,250 or 1,251 flops (0.08%), one lockup latch
   * - ``make slvt-share``
     - 6.19% of 122,197 cells
   * - ``make utilization``
     - starting 52.82% (53.21% with taps), final 56.46%
   * - ``make clock-tree``
     - slow corner: insertion 494.5 ps, register skew 77.0 ps, SRAM clocks
       25 to 57 ps and read registers 31 to 66 ps ahead of the mean; fast
       corner 304.3 ps and 59.6 ps; every mode passes

What is still open
------------------

- Setup on the band-sum adder (above). The next step is a mapping that
  keeps the carry-select structure, such as hierarchical synthesis of the
  adder.
- Hold of 2.4 ps on 13 scan inputs at the fast corner: the ECO repaired
  hold to a 2 ps margin on the parasitics before its whole-design route,
  which then moved the wires.
- The slew on the ``test_mode`` net: it needs a buffer tree put in by hand
  (``insert_buffer``), since the flow's repair skips a net held by case
  analysis.
- The ECO's setup estimate (-12.4 ps) was 59 ps better than sign-off's
  figure: the whole-design route after the repair gave other wires, and
  the adder paths are the first to show it.
