route-2: grid, clock-tree and timing experiments, stopped at global route
=========================================================================

The second run took the RTL with the TLAST change (``m_axis_tlast`` loaded
only with a beat) from synthesis to global route, and tried the mends that
run ``route-1`` and sign-off run ``pass1`` called for. It was stopped at
global route, because setup there was 124 ps short on 914 endpoints, and
what it showed went into run ``route-3``.

Power grid
----------

Each grid was tried on the routed database of ``route-1``: a script took
off the grid (``pdngen -ripup``), laid the new one from ``flow/pdn.tcl``
and wrote the database, and ``signoff run --only ir -D results=...`` judged
it with ``signoff/bumps.toml`` written for that grid. Signal wires end on
M7, so only M8, M9 and their vias changed.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - one strap of each rail under each bump column and row, five columns
       (``pass1``)
     - 6.08%
     - 5.63%
   * - M8 and M9 covered with 1.6 um straps every 3.125 um, five columns
     - 2.19%
     - 2.05%
   * - the same with six bump columns, 16 um from each edge
     - 1.80%
     - 1.94%

With one strap of each rail every 50 um, M8 and M9 had about 12.5 ohms a
square for each rail, so each bump's current spread thinly and the column
module at the west edge, 40 um from the nearest bump column, dropped most.
The dense straps cut the sheet resistance to about 1.6 ohms a square, and
six columns fit the core with every 16 um pad over it. The map of the last
grid peaks at 12 to 15 mV in two places in the core, and is 4 to 8 mV
elsewhere.

Clock tree
----------

``make cts`` was run three times on one placement, with the tree buffers
left where the builder put them (a), all moved to the centre of their
loads (b), or only those with two loads or more (c). The figures are the
flow's own after the tree, at the slow corner with placement parasitics.

.. list-table::
   :header-rows: 1

   * - variant
     - ungated register arrivals (ps)
     - setup after repair (ps)
     - hold buffers
   * - (a) no moves
     - 465.3 to 582.3
     - -108.3 on 57 endpoints
     - 14,759
   * - (b) every buffer
     - 483.2 to 564.5
     - -117.7 on 58 endpoints
     - 13,538
   * - (c) two loads or more
     - 477.2 to 559.2
     - -113.1 on 53 endpoints
     - 13,049

Variant (c) stays: it shortens the spread as much as (b), and a buffer
with one load only moves its long wire onto its parent's net. Every
variant also has the ``BUFx6f`` beside each SRAM clock pin, moved here from
the ECO, since the SRAM gates' nets were 77 to 87 um long.

A hold margin of 10 ps in the tree's repair (``HOLD_SLACK_MARGIN``), tried
on the placement of ``route-1``, took 14,252 hold buffers, and the margin
went back to 5 ps.

Setup
-----

Two groups of paths missed after the tree, and neither is mended by the
repair:

- ``lanes[0].squarer.beam[0].total[0]`` to
  ``accumulator.handover_sum[368]``, -96.2 ps after the tree and -123.7 ps
  after the repair at global route: 888 ps of logic in the 21-bit upper
  part of the band-sum adder, and a launch clock 66 ps after the capture
  clock. At equal clocks it would still miss by about 40 ps, so the adder
  is split into three parts of 14, 14 and 13 bits. The same path family
  was the worst after the tree in ``route-1`` too (-9.6 ps). Run
  ``route-3`` showed that the split did not shorten the path.
- ``averager.g_sram[0].memory.rdata[122]`` to
  ``averager.g_update[4].update.stored_q[19]``, -56.5 ps: the read
  register was clocked at 633 ps and the capture register at 466 ps, while
  the path from the macro into the read register had 626 ps to spare. The
  read registers' gates now aim 60 ps ahead of the registers' mean.

Not checked
-----------

The run did not reach detailed routing, so none of its figures is
sign-off's. The three clock-tree variants ran on a placement made with the
five-column grid, which the tree does not see.
