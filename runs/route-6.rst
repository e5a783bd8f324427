Run route-6
===========

RTL of commit 50b4741 (unchanged since ``route-4``), flow scripts of commit
b9a5043. Synthesis, placement, the tree stage, global and detailed routing
are ``route-5``'s, whose inputs have not changed. This run changes the
ECO: ``route-5``'s sign-off (``pass4``) had missed setup by 29.6 ps and hold
by 15.7 ps on paths that the ECO had mended before its route of the whole
design moved them, and nothing timed the design after that route.

Why the router could not keep the wires
---------------------------------------

The ECO's route routes the whole design again because the router, given
the repaired database with its wires in place, laid new wires over the old
ones (2.7 million markers in ``route-3``). Two more tries here, on the
repair of the first pass (4,454 nets without wires, 113,652 with them):

- as the flow stood: 1,275,000 markers when the first batch of the
  router's first pass ended, at 45 GB of the machine's 47, stopped;
- with the guides of the wired nets removed for the route, so that the
  track assignment took only the 4,454 nets (26,000 wires against
  830,000): 1,275,412 markers at the same point, stopped.

So the markers came from the old wires. The router's own checker,
``drt::check_drc`` on a 40 um square (100 to 140 um in x and y), in four
sessions on the detailed route's database, each doing one thing first:

.. list-table::
   :header-rows: 1

   * - first step in the session
     - markers in the square
   * - nothing (the detailed route as it stands)
     - 2
   * - ``global_route -start_incremental``, ``-end_incremental``
     - 2
   * - every cell locked, ``detailed_placement``
     - 2
   * - ``extract_parasitics`` with the flow's rules
     - 15,473 (6,349 shorts, 5,213 rect-only, 2,224 minimum area)

The extraction rewrites each net's wire in the database, and the router
reads the rewritten wires with markers all over them. The repair's session
extracted, then wrote the database that the route read. Now
``flow/eco_extract.tcl`` extracts in a session of its own and keeps only
the SPEF; the repair's session reads it. Its readings equal the in-session
extraction's to 0.1 ps (setup +3.5 ps, hold -26.2 ps before the repair, as
in ``route-5``).

The incremental route
---------------------

With the extraction apart, the route of the repaired nets alone, every
other net keeping its wires (and, for the route, losing its guides):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5446.      (first pass, 24.5 min, peak 43.2 GB)
   [INFO DRT-0199]   Number of violations = 773.       (second pass)
   [ERROR DRT-1231] Pin accumulator.g_lane\[1\].g_position\[3\].sum_d\[100\]$_DFF_P_/D
                    does not have access point          (third pass, 51 min in)

The router's first three passes cover every tile of the die whatever the
size of the change, so the route took as long as a whole one, and it
stopped on a register that the repair had not touched (its pin has an
access point in the database). The route after a full repair therefore
stays whole (``flow/eco_route.tcl``), and what it moves is mended by the
passes after it, which need no route.

The ECO in passes
-----------------

``make route`` now runs the ECO in passes (``flow/flow.mk``,
``ECO_PASSES = 4``). Each pass extracts the routed database in one
session and times it in another, with the flow's constraints read after the
parasitics. The first pass repairs in full (SLVT port buffers, gate
delays, ``repair_design``, ``repair_timing`` with the margins of
``route-5``: setup 0 ps, hold 8 ps, at the slow and fast corners) and its
route is the whole design's. The later passes time the typical corner too,
as sign-off does, and swap threshold voltages on the paths that miss by
less than 6 ps (``flow/eco_swap.tcl``): ASAP7 draws each cell alike in RVT,
LVT and SLVT, so a swap needs no new wire. On a hold path a cell goes one
step slower where the setup slack through it keeps 21 ps; on a setup path
one step faster where the hold slack keeps 21 ps. A pass is met when setup
and hold are at least 4 ps at every corner; a pass with nothing to swap,
and the fourth, only read.

Pass 1 of this run is ``route-5``'s ECO, whose database was taken over:
the script is the same but for the separate extraction, which reads alike,
and its route was the whole design's as before. Passes 2 and 3 ran by the
committed scripts, by hand from pass 2 (the make target restarts the ECO
from pass 1, about 100 minutes, whenever its scripts change), and the
final stage after them; the stage stamps were then brought up to the
committed scripts.

.. list-table::
   :header-rows: 1

   * - reading (ps)
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup TT
     - hold TT
   * - sign-off ``pass4`` on ``route-5``
     - -29.6
     - +13.5
     - +118.8
     - -15.7
     - +71.2
     - -0.9
   * - ECO pass 2, before its swaps
     - -29.6
     - +13.5
     - +119.9
     - -15.7
     - +72.3
     - -0.9
   * - ECO pass 2, after 19 hold and 12 setup swaps
     - +6.7
     - +13.5
     - +131.8
     - -12.1
     - +93.8
     - +5.7
   * - ECO pass 3, on a new extraction
     - +6.7
     - +13.5
     - +131.8
     - -12.1
     - +93.8
     - +5.7

The ECO's reading now equals sign-off's to the 0.1 ps on the worst paths
(setup differs by 1.1 ps at the fast corner, where the port counts from
another reference register). The 19 hold swaps slowed 13 cells (ten from SLVT to
LVT, six of those on to RVT, and three from LVT to RVT). The 12
setup swaps made six hold buffers faster (RVT to LVT, three of them on to
SLVT), two more buffers (``input400`` and ``place8760``, LVT to SLVT) and one
gate (``_115285_``, OA31x2, RVT to LVT). Pass 3 found nothing more to swap.

The timer's own worst-slack figures went stale after the swaps
(-1,232.6 ps of setup at the slow corner where a path search read +6.7 ps);
the ECO now reads every slack from a path search (review row 19).

The hold that is left
---------------------

Three endpoints miss hold at the fast corner after the swaps: -12.1 ps at
``accumulator.g_lane[1].g_position[4].sum_q[62]``, -3.0 ps and -1.1 ps at
two registers of ``g_position[0]``. The worst path (fast corner, ECO pass 2
after its swaps):

.. code-block:: text

   launch  lanes[1].squarer.beam[4].total[21]/CLK                    248.8 ps
           QN 28.7, place8758 (BUFx5, now RVT) 20.6, wire 21.9,
           _115274_ (XNOR2x2, RVT) 28.5                        ->   348.6 ps
   capture delaybuf_9_clk/Y (BUFx24) 177.7 ps, then a wire of 51.4 ps
           with a slew of 155.3 ps at the input of
           accumulator.g_lane[1].g_position[4].ring_gate, the gate 26.0,
           two levels of buffers                               ->   347.2 ps
           plus uncertainty 8.0 and hold time 5.4              ->   360.7 ps

Both gates on the data path are RVT, the slowest variant. The launching
register was never a candidate: the swap script looked instances up by the
timer's name, which drops the escapes that the database keeps in names with
brackets, so every instance with a bracket in its name (registers of the
lanes and the accumulator among them) was passed over without a word. The
capture branch is late because the net
from ``delaybuf_9_clk`` to this clock gate carries 68 fF over a long wire:
that net's wire alone costs 51 ps. This is the gated branches' lateness
that ``make clock-groups`` shows (+15.8 ps at the slow corner in
``route-5``), and it needs a buffer at the gate, that is a change of the
tree and a route. It is open in ``signoff/pending``.

Fill, final report and GDS
--------------------------

The final stage (fill, report, GDS) ran on the ECO's result, 8 minutes.
The swaps change no wire, so the router's result of ``route-5`` stands: 0
violations.

Sign-off run pass5
------------------

``make handoff`` and ``make handoff-commit`` (so ``rebuilt`` compares this
run's views), then ``signoff run signoff/beam_selector.toml -j 8 --record
--out build/signoff/pass5``, 61 minutes, while the landing checks ran from
a clean clone beside it. Verdict: SIGNOFF OPEN, 28 checks pass, ``slack``
open; ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` had
nothing to judge (``--record`` wrote 17 figures to ``runs/signoff.csv``:
setup +0.00668 ns, hold -0.012079 ns, power 104.26 mW, die 58,485 um2).
The lines that failed:

.. code-block:: text

   OPEN  slack        86 of 90 items passed, 1639 s
   fail hold/func/FF: -0.012079 ns (at least 0),
     lanes[1].squarer.beam[4].total[21]$_DFF_P_/QN to
     accumulator.g_lane[1].g_position[4].sum_q[62]$_DFF_P_/D;
     3 of 42158 endpoints miss, by 0.01613 ns in all

and the same in ``shift``, ``capture`` and ``bist``. Sign-off reads the
worst hold exactly as the ECO's last pass did (-12.1 ps), and setup at
+6.7 ps, as the ECO did. The other figures: IR drop
1.83% VDD and 1.58% VSS (``route-5``: 1.59%), power 104.26 mW, 117,127
cells, SLVT share 14.34% (``make slvt-share``).

Hold buffers (``make hold-buffers``): 10,294 of 117,136 cells (8.8%), as
in ``route-5``: the later passes add none. ``make clock-tree``: 110.2 ps of
register skew at the slow corner and 101.9 ps at the fast one, as in
``route-5`` (the tree did not change), over the 100 ps budget.

A trial after the sign-off
--------------------------

The swap script now finds each instance through the timer
(``sta::sta_to_db_inst``). A trial session on this run's final ECO
database and SPEF, with that script and the same margins: 23 hold swaps,
all of them launching registers moved from LVT to RVT, the first being
``lanes[1].squarer.beam[4].total[21]`` (65.7 ps of setup room), and no
setup swap; hold at the fast corner went from -12.1 to -4.2 ps (still at
``sum_q[62]``), setup stayed at +6.7 ps at the slow corner, and the typical
corner's hold rose to +11.4 ps. The same trial then made the gated branch
itself faster (the clock gate from RVT to SLVT and its three buffers from
LVT to SLVT): setup fell to -19.1 ps at the slow corner and hold to -6.3 ps
on another position of the accumulator, so the branch's registers feed and
take paths from the other positions too closely for that. Neither change is
in this run's database; the script's fix is in the flow from the commit
after this record, for the next run.

What is next
------------

The hold that is left and the skew have one cause that this run read: a
gated branch fed over a long net. A buffer placed at each such clock gate,
in the tree stage, is the fix; it changes the tree and needs the stages
from the tree on (about three hours), then the ECO's passes.
