Run route-7
===========

RTL of commit 50b4741 (unchanged since ``route-4``), flow scripts of commit
64b5bbe, hand-off scripts of commit c9bccad. Synthesis, placement, the tree
stage, global and detailed routing and the ECO's first pass are
``route-5``'s, as in ``route-6``. This run changes the ECO's later passes,
which in ``route-6`` left hold 12.1 ps short at the fast corner on three
endpoints.

The stages before the route
---------------------------

A clean clone of commit 0f0544c, built with ``make grt`` in a folder of its
own (44 minutes), gave the netlist and the databases of synthesis,
floorplan, placement, the tree stage and global route, and the route
guides, byte for byte as the build that this run continues. In a second clone,
of commit c9bccad, given that global route and ``route-5``'s detailed
route, the ECO's first pass ran as ``flow/flow.mk`` runs it, up to the
repaired database (extraction and repair, 9 minutes, 4 threads; not its
route): 6,321 nets to route again, as in ``route-5``, and the repaired
database's cells, placement and connectivity equal, line for line,
those of the repair that ``route-5``'s route took. The detailed route and
the ECO's route of the whole design were not rebuilt.

The hold that was left
----------------------

With the swap script's lookup fixed (commit 47829f4), a trial session on
``route-6``'s final ECO database made 23 launching registers RVT and read
hold at -4.2 ps on ``accumulator.g_lane[1].g_position[4].sum_q[62]``, every
other endpoint at 6.0 ps or more. On that path every cell is now RVT, the
slowest variant: the register ``lanes[1].squarer.beam[4].total[21]``, the
buffer ``place8758`` and the gate ``_115274_``. The capture clock comes
98 ps after the launch clock (347.2 against 248.8 ps at the fast corner).
The clock pin ``clk`` feeds two trees, the register tree that the launch
takes and the main tree with the clock gates that the capture takes, so
the paths part at the port.

A probe with the ``clk``, ``pclk`` and ``tck`` ports given a 50 ps input
transition in place of their ``BUFx2_ASAP7_75t_R`` read the same path at
0.0 ps: 4.2 ps of the miss comes from the spread between the early and
late delay of the driving cell at the port, which the reconvergence credit
does not cover where the trees part at the port itself. The locked limits
require that driver on every port, clocks included, so the constraints
stay as they are; a root buffer behind the port, so that the trees part
after it, is a change of the tree stage for a later run.

Clock cells in the swap passes
------------------------------

The later ECO passes now swap clock cells too (``flow/eco_swap.tcl``,
``eco_swap::clock_repair``), after the swaps of gates and registers: for
each path that still misses hold by less than the 6 ps margin, the clock
cells of the launching register (up to three levels above its clock pin)
one step slower, or those of the capturing register one step faster. Each
swap is timed at once at all three corners and kept only if the sum of the
hold misses under the margin falls by 0.5 ps or more and the worst setup
stays at or above the lower of its value before and the floor of 10 ps
(guard and margin); otherwise it is undone. Port paths are among the paths
that both figures cover.

Pass 2 of this run, as its log reads it:

.. code-block:: text

   ECO clock swap: clkbuf_leaf_336_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R,
       hold misses 10.2 to 6.8 ps, setup 6.7 to 6.7 ps
   ECO clock swap refused: clkbuf_6_53__f_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R,
       hold misses 6.8 to 4.0 ps, setup 6.7 to -1.3 ps
   ECO clock swap: clkbuf_leaf_19_accumulator.g_lane[1].g_position[4].position_clk
       BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, hold misses 6.8 to 5.2 ps
   ECO clock swap refused: clkbuf_1_0__f_accumulator.g_lane[1].g_position[4].position_clk
       BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, hold misses 5.2 to 15.0 ps
   ECO clock swap: clkbuf_leaf_19_accumulator.g_lane[1].g_position[3].position_clk
       BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, hold misses 5.2 to 4.7 ps
   ECO clock swap: clkbuf_leaf_21_accumulator.g_lane[1].g_position[3].position_clk
       BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, hold misses 4.7 to 4.1 ps

Four clock leaves changed: one that clocks the launching squarer registers
(LVT to RVT) and three of the capturing accumulator positions (LVT to
SLVT). Nine more were tried and undone, two of them because setup fell to
-1.3 and +0.7 ps, the rest because the misses grew or fell by less than
0.5 ps.

The passes
----------

Pass 1 is ``route-5``'s, taken over as in ``route-6``. Passes 2 to 4 ran by
hand with the committed scripts (the make target restarts the ECO from
pass 1, about 100 minutes, whenever its scripts change), 30 minutes in all,
then the final stage (fill, report, GDS, 11 minutes); the stage stamps were
then brought up to the committed scripts.

.. list-table::
   :header-rows: 1

   * - reading (ps)
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup TT
     - hold TT
   * - ECO pass 2, before its swaps
     - -29.6
     - +13.5
     - +119.9
     - -15.7
     - +72.3
     - -0.9
   * - ECO pass 2, after 41 hold, 13 setup and 4 clock swaps
     - +6.7
     - +13.5
     - +131.8
     - +2.2
     - +93.8
     - +11.4
   * - ECO pass 3, after 2 more hold swaps
     - +6.7
     - +13.5
     - +131.8
     - +2.2
     - +93.8
     - +11.4
   * - ECO pass 4 (reads only)
     - +6.7
     - +13.5
     - +131.8
     - +2.2
     - +93.8
     - +11.4
   * - sign-off ``pass6``, every mode but ``shift``
     - +6.7
     - +13.5
     - +130.7
     - +2.2
     - +94.1
     - +11.4

Of the 41 hold swaps of pass 2, 39 made registers RVT (from LVT) and two
made gates one step slower (``_104084_``, XNOR2x2, SLVT to LVT;
``place8758``, BUFx5, LVT to RVT). The 13 setup swaps made eight buffers
faster in eleven steps (six of them hold buffers, three going from RVT to
SLVT in two steps), an AO221 and an OA31. Pass 3 made two more registers RVT. Pass 4 found the guard of 4 ps
unmet at the fast corner (+2.2 ps) and only read, as it must; hold is met.
``shift`` reads setup at +579.3 ps (slow corner), its hold as the others.

The swaps change no wire: the router's result of ``route-5`` stands, 0
violations.

Sign-off pass6
--------------

``make handoff`` (with the models now built without the port drives and
loads) and ``make handoff-commit``, then ``signoff run
signoff/beam_selector.toml -j 8 --record --out build/signoff/pass6``, 63
minutes. Verdict: SIGNOFF FAIL, 28 checks pass, and ``slack`` fails on one
item only:

.. code-block:: text

   FAIL  slack        90 of 91 items passed, 1977 s
           fail pending/*: nothing fails under the pending row beam_selector:slack: remove the row

Setup and hold are met in every mode at every corner: setup +6.7 ps (slow
corner), hold +2.2 ps (fast corner). The row was removed from
``signoff/pending`` and the same database signed off again (``pass7``,
below). The other figures: power 104.29 mW at the workload, IR drop 1.83%
of VDD (12.8 mV), 117,127 cells placed and 106,018 synthesized, SLVT share
14.35%, die 58,485 um2.

The project's own checks on this run: ``make handoff-check``,
``netlist-xprop``, ``netlist-scan``, ``netlist-bist``, ``chain-balance``,
``slvt-share``, ``utilization``, ``hold-buffers``, ``clock-groups`` and
``port-clock`` pass. ``make clock-tree`` fails as before: register skew of
``clk`` 110.4 ps at the slow corner and 102.1 ps at the fast one (``route-6``:
110.2 and 101.9 ps), over the 100 ps budget. Hold buffers: 10,294 of 117,136
cells (8.8%), as in ``route-6``.

Sign-off pass7
--------------

With the ``slack`` row taken out of ``signoff/pending``, the same command
on the same database and views (``--out build/signoff/pass7``, 62
minutes):

.. code-block:: text

   PASS  slack        90 of 90 items passed, 1712 s
   SIGNOFF PASS beam_selector: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal ``pass6``'s: setup +6.7 ps (slow corner), hold +2.2 ps
(fast corner) in every mode, power 104.29 mW, IR drop 1.83%. ``--record``
wrote them to ``runs/signoff.csv``.

A trial at the tree stage
-------------------------

A root buffer behind the ``clk`` port, so that the register tree and the
gate tree part after it, was tried at the tree stage in a clone of its own
(``BUFx24_ASAP7_75t_L`` beside the port, every load of ``clk`` moved behind
it in ``flow/pre_cts.tcl`` of the clone, 8,747 loads). The tree builder then
built the register tree and the macro and gate tree below the buffer, but
longer, and with more delay buffers to balance them:

.. list-table::
   :header-rows: 1

   * - tree stage, slow corner, placement parasitics
     - ``route-5`` (flow)
     - root buffer
   * - delay buffers from the tree builder
     - 34
     - 54
   * - register mean arrival
     - 539.8 ps
     - 626.0 ps
   * - ungated registers' spread
     - 507.1 to 591.3 ps
     - 591.3 to 691.5 ps
   * - SLVT buffers for the sample port's hold
     - 1,342
     - 1,704

The insertion delay went past the 600 ps of the design specification and
the sample port needed more hold buffers, so the trial was stopped during
the tree stage's timing repair and is not in the flow. A root buffer needs
the tree builder's balance of the two trees to be planned with it (for
example by building the trees from the buffer's output net by name).

This comparison does not hold. The trial's tree stage ran at 4 threads
(``FLOW_CORES=4``) and the flow's at 8, and the tree builder's result
depends on the thread count. The flow's own tree stage without a root
buffer, run later at 4 threads on the same placement (run ``cts-3``), gave
an ungated mean of 640.7 ps and the same spread of 591.3 to 691.5 ps as the
trial. The root buffer's effect is therefore unknown until the trial is run
at 8 threads.

What is next
------------

The clean-checkout ``make signoff`` that rebuilds synthesis to GDS with
these scripts has not been run: the stages up to global route repeat byte
for byte, and the ECO's first repair repeats in cells, placement and
connectivity; the two routes of the whole design are ``route-5``'s. The register skew over the budget and the hold buffers over
the aim of a few percent need the tree stage: a root buffer behind the
``clk`` port, and buffers at the clock gates that long nets feed.
