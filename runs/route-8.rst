Run route-8
===========

RTL of commit 50b4741 (unchanged since ``route-4``). Synthesis, placement, the
tree stage, global route and the detailed route are ``route-5``'s, which
run ``release-1`` rebuilt byte for byte from a clean checkout. This run
changes the ECO's first pass: a step before the repair gives the early clock
branches delay buffers (``flow/eco_skew.tcl``), aimed at the register skew
that ``make clock-tree`` judges. ``make final`` ran the ECO's four passes
and the final stage from ``5_3_fillcell.odb`` at 8 threads, then ``make
handoff``, ``make handoff-commit`` and ``make signoff`` (sign-off
``pass8``).

What the routed tree of route-7 showed
--------------------------------------

``make clock-tree`` on ``route-7`` read a register skew of 110.4 ps at the
slow corner (412.3 to 549.6 ps of insertion, the read registers' planned
lead aside) and 102.1 ps at the fast one, over the 100 ps of the design
specification (Clock tree). A session on the routed database and its SPEF
listed each register's late arrival at both corners, and each clock gate's
input arrival, its own delay and the delay below it (slow corner):

.. list-table::
   :header-rows: 1

   * - branches
     - registers
     - gate input (ps)
     - gate delay (ps)
     - below the gate (ps)
     - registers (ps)
   * - accumulator, 16 gates (6 hand-over, 10 ring)
     - 4,971
     - 334.7 to 344.6
     - 51.6 to 57.8
     - 123.4 to 137.5
     - 504.4 to 549.6
   * - top-k lists and result, 6 gates
     - 1,523
     - 318.3 to 352.8
     - 34.1 to 40.9
     - 104.7 to 116.0
     - 461.5 to 501.8
   * - ingest, 3 gates (two skid entries, row)
     - 769
     - 224.7 to 225.5
     - 69.9 to 76.9
     - 152.5 to 161.4
     - 441.0 to 499.6
   * - sample port valid and last (leaf ``port_clock_30``)
     - 2
     - (ungated)
     -
     -
     - 439.2

All other registers lay between 457.5 and 508 ps. The two ends are of
different kinds:

- The accumulator's sixteen gates hang on one net (``delaybuf_9_clk``,
  20 loads across the accumulator), whose slew makes each gate 52 to 58 ps
  slow against 34 to 37 for the other gates, and their subtrees of 246 or
  410 registers are a level deeper. That lateness is used: the worst setup
  paths of the design, from the row lanes' squarers into the accumulator's
  band sums, had +6.7 ps at the slow corner in ``route-7`` with it. Moving
  these branches earlier would take that slack first.
- The ingest's three gates hang three levels below the root
  (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, a leaf buffer and one delay
  buffer), and the sample port's valid and last registers sit on a twin
  leaf of their own. The tree stage's estimate had read them balanced; once
  routed they came 25 to 45 ps before the other registers. Their launches
  have 63 to 574 ps of setup slack.

So the early end is raised and the late end stays.

The step
--------

``flow/eco_skew.tcl`` runs in the ECO's first pass, after the routed
database's SPEF and the constraints are read and before the sample port's
hold buffers and the repair, which then time the new branches. It takes a
branch as the clock gate that a register hangs below or, for an ungated
register, the leaf net that clocks it, and leaves out the read-gate
branches and the SRAM clocks, as ``make clock-tree`` does. Each round
times every register at both corners of the session, takes the latest as
the top, and gives each branch whose earliest register lies more than
``ECO_SKEW_TARGET_PS`` (94 ps, in ``flow/config.mk``) below the top one
``BUFx4_ASAP7_75t_L``: ahead of the gate's clock pin, or, on a leaf, ahead
of the early registers' clock pins alone. A branch moves only while its
latest register stays below the top by the buffer's delay (25 ps slow,
15 ps fast, as a trial session measured) and its launches keep that delay
plus 10 ps of setup slack. The ECO's pass-1 log:

.. code-block:: text

   ECO skew: round 1, 795 branches, register skew slow 106.8 ps (439.6 to 546.4), fast 100.9 ps (252.9 to 353.8)
   ECO skew: ingest.row_gate.gate (259 registers; slow 443.1 to 467.4 ps, fast 252.9 to 274.2 ps; launch slack 63.0 ps) delayed by eco_skew_delay_0
   ECO skew: ingest.g_skid\[1\].entry_gate.gate (255 registers; slow 450.4 to 497.3 ps, fast 258.9 to 299.7 ps; launch slack 574.3 ps) delayed by eco_skew_delay_1
   ECO skew: ingest.g_skid\[0\].entry_gate.gate (255 registers; slow 439.7 to 483.0 ps, fast 254.6 to 292.4 ps; launch slack 224.5 ps) delayed by eco_skew_delay_2
   ECO skew: leaf port_clock_30 (2 registers; slow 439.6 to 439.7 ps, fast 272.0 to 272.1 ps; launch slack 252.9 ps) delayed by eco_skew_delay_3
   ECO skew: round 2, 795 branches, register skew slow 90.0 ps (456.4 to 546.4), fast 86.2 ps (267.5 to 353.8)
   ECO: 4 clock buffers for the register skew

The first trial session found that the timer's arrivals are not brought
up to date by a path search at one pin after an edit, so the step now
updates the timing before each round's reading.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - ECO pass, reading (ps)
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup TT
     - hold TT
   * - 1, routed, before the repair
     - +3.5
     - -4.3
     - +135.0
     - -26.2
     -
     -
   * - 1, repair's estimate
     - +2.2
     - +8.1
     - +140.5
     - +8.0
     -
     -
   * - 2, after the route of the whole design
     - -27.4
     - +6.0
     - +126.0
     - -18.4
     - +79.9
     - -3.6
   * - 2, after 64 hold, 11 setup and 11 clock-cell swaps
     - +5.2
     - +5.7
     - +129.2
     - -0.5
     - +85.2
     - +11.1
   * - 3, after 2 hold swaps and 1 clock-cell swap
     - +5.2
     - +6.8
     - +129.3
     - +1.4
     - +85.2
     - +11.1
   * - 4, reads only
     - +5.2
     - +6.8
     - +129.3
     - +1.4
     - +85.3
     - +11.1

The first pass's repair inserted 2,755 hold buffers (2,637 endpoints) and
96 SLVT buffers at the sample port, and left 5,579 nets to route again
(``route-7``: 6,321). The route of the whole design took 80 minutes and
ended with no violation. The fourth pass reads the 4 ps guard as not met,
since hold at the fast corner is +1.4 ps; the stage then goes on, and
sign-off judges the result. The ECO took 1 h 46 min (14:26 to 16:12), the final stage 6 min.

The tree after the ECO
----------------------

``make clock-tree`` (``func``, every mode reads alike):

.. list-table::
   :header-rows: 1

   * - clk, routed and extracted
     - route-7
     - route-8
   * - insertion, slow corner (min / mean / max, ps)
     - 412.3 / 485.8 / 549.6
     - 412.1 / 486.7 / 543.4
   * - register skew, slow corner
     - 110.4 ps (FAIL)
     - 85.7 ps (PASS)
   * - insertion, fast corner
     - 241.1 / 299.8 / 356.6
     - 241.2 / 300.4 / 355.1
   * - register skew, fast corner
     - 102.1 ps (FAIL)
     - 87.0 ps (PASS)
   * - SRAM clocks ahead of the registers' mean, slow
     - 33.2 to 75.2 ps
     - 34.9 to 76.1 ps
   * - read registers ahead of the mean, slow
     - 26.6 to 79.0 ps
     - 27.6 to 80.4 ps

``make clock-groups`` (latency midway between early and late arrival, as
the port budgets count it):

.. list-table::
   :header-rows: 1

   * - group, corner
     - route-7 min / mean / max (ps)
     - route-8 min / mean / max (ps)
   * - gated, slow
     - 409.6 / 466.5 / 504.4
     - 426.6 / 468.4 / 498.9
   * - gated, fast
     - 236.5 / 289.2 / 326.8
     - 249.4 / 290.3 / 325.4
   * - ungated, slow
     - 428.0 / 444.6 / 474.6
     - 427.8 / 444.5 / 474.7
   * - ungated, fast
     - 261.0 / 274.5 / 302.8
     - 261.3 / 274.6 / 302.9
   * - SRAM clock pins, slow
     - 388.8 / 406.5 / 428.4
     - 388.8 / 406.6 / 427.8
   * - read registers, slow
     - 382.3 / 398.6 / 429.9
     - 382.1 / 398.4 / 429.9
   * - sample port registers, slow
     - 411.4 / 443.3 / 460.7
     - 428.6 / 443.2 / 461.3
   * - sample port registers, fast
     - 254.6 / 277.7 / 288.4
     - 269.4 / 277.8 / 288.6

The gated registers' spread fell from 94.8 to 72.3 ps (slow) and from
90.3 to 76.0 ps (fast). The sample port's registers now lie from 23.0 ps
before to 9.7 ps after the mean of all registers at the slow corner, and
from 9.5 ps before to 9.7 ps after it at the fast one (``route-7``: -39.3
to +10.0 and -23.8 to +10.0 ps), within the port window's 44.4 ps.

``make hold-buffers``: 9,895 of 116,741 cells (8.5%), against 10,294
(8.8%) in ``route-7``. By source and load: register to logic 5,417,
ports to logic 1,444, logic to logic 728, logic to registers 1,261,
read registers to logic 771, scan inputs 314, SRAM inputs 9.

What the hold buffers are for
-----------------------------

``make hold-causes`` (``scripts/hold_causes.tcl`` and ``.py``, added after
this run and run on its routed database and SPEF) times the worst hold
path into every register data pin that a chain of hold buffers feeds,
directly or through one gate: 4,992 pins, 4,745 of them launched by a
register and 247 by an input port. For each path it takes the skew that
the check sees (the capture clock's late arrival, less the reconvergence
credit, less the launch clock's early arrival), the fixed part (hold
uncertainty and hold time) and the budget (clock-to-output and logic
without the buffers). At the fast corner:

.. code-block:: text

   Medians (ps): skew 33.9 (reconvergence credit 22.9), hold uncertainty and hold time 12.9,
     clock-to-output 33.6, logic 6.5, hold buffers 24.7, lacking without them 5.2, slack 16.3
     skew: would meet at zero skew: 3405
     meets at this corner without its buffers: 1340
   launch                             capture                             paths   skew budget lacking
   accumulator sum_d                  accumulator handover_sum             1642   30.1   39.8     2.4
   accumulator sum_d                  accumulator sum_d                    1166   31.7   39.8     4.7
   accumulator sum_d                  accumulator sum_q                     476   37.3   39.8    10.1
   accumulator sum_q                  accumulator handover_sum              254   33.3   43.5     1.7
   store read_data                    crossbar lane_data                    218   68.9   58.0    22.2
   ingest pin_data_q                  ingest entry_q                        187   26.0   39.2    -0.9
   lanes[1] total                     accumulator sum_d                     126   85.4   70.1    26.5
   lanes[0] total                     accumulator sum_d                     120   82.4   68.4    26.0

No path lacks delay at zero skew: a register's clock-to-output delay
alone (33.6 ps) covers the fixed part (12.9 ps). Every hold buffer on a
register's path is there for clock skew.

- 3,579 of the 4,745 paths (75%) stay inside the accumulator: the ring's
  shifts from one position to the next, and the copy of the ring into the
  hand-over register. They carry almost no logic (a median budget of 40.0
  ps against a fixed part of 12.9 ps), so they meet up to about 27 ps of
  skew, and they see a median of 32.0 ps. Each ring position
  and each hand-over group has its own clock gate, an ICGx1 that drives the
  BUFx24 at the head of its subtree. Its delay follows the wire to that
  buffer. On the ring-to-hand-over path read in full, the ring gate takes
  54.5 ps and the hand-over gate 80.6 ps (fast corner, derated), 26 of the
  path's 35.6 ps of skew.
- 366 paths from the row lanes' outputs into the ring (medians of 82 to
  91 ps of skew) and 369 from the row SRAMs' read side into the crossbar
  and the BIST compare (69 to 82 ps) cross from early branches to late
  gated ones.
- At the slow corner 4,105 of the paths meet without their buffers, so
  the fast corner sets them. 1,247 paths meet at both corners without
  their buffers (a median of 4.9 ps left at the fast corner): the tree
  stage's margin (5 ps) and the ECO's (8 ps) put buffers on them.

So the count is set at the tree stage, by the spread of the accumulator's
gated branches and by how late they are against the ungated ones. The
next tree should give the ring and hand-over gates one balanced subtree
each lane, or a gate strong enough that its wire does not set its delay,
and bring the gated branches to the mean. That has not been run.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record --out build/signoff/pass8"`` after
``make handoff`` and ``make handoff-commit`` (38 minutes, with the own
checks beside it):

.. code-block:: text

   PASS  slack        90 of 90 items passed, 898 s
   PASS  drc          3 of 3 items passed, 1610 s
   PASS  mutants      2 of 2 items passed, 1853 s
   SIGNOFF PASS beam_selector: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make`` exited 0: every own check passed (``netlist-scan``,
``netlist-xprop``, ``netlist-bist`` 10 of 10, ``chain-balance``,
``slvt-share`` 14.40% of 116,732 cells, ``utilization`` 52.79% at the
start and 55.70% routed, ``clock-tree``), so the ``clock-tree`` row left
``signoff/pending``, which is now empty.

.. list-table::
   :header-rows: 1

   * - sign-off ``pass8``, worst slack (ps)
     - slow
     - fast
     - typical
   * - setup, ``func``, ``capture``, ``bist``
     - +4.9
     - +129.8
     - +85.4
   * - setup, ``shift``
     - +579.0
     - +774.7
     - +705.2
   * - hold, every mode
     - +6.8
     - +1.4
     - +11.1

The worst setup is at the sample port's register ``ingest.pin_user_q[6]``
from ``s_axis_tuser[6]`` (``route-7``: +6.7 ps of setup on the band sums,
+2.2 ps of hold in the accumulator). This record first named the same
register for the worst hold; the sign-off reports of ``release-2``, which
has the same figures, put it at
``accumulator.g_lane[1].g_position[4].sum_q[62]`` from
``lanes[1].squarer.beam[4].total[21]`` (``runs/release-2.rst``). ``make
port-clock`` on the final database and SPEF reads hold +6.9 ps and setup
+6.4 ps at the sample port's registers with both corners in one session.
Power at the workload is 104.15 mW (``route-7``: 104.29), static drop
1.83% of VDD (12.8 mV) and 1.58% of VSS (11.1 mV), wire length 679,154
um. ``--record`` wrote these figures to ``runs/signoff.csv``.

``make handoff-check`` on the views of this run passed: every model
agrees with the full netlist within 3 ps. The probe at ``s_axis_tvalid``,
whose register is one of the two that the skew step delayed, now needs
-234.3 ps of setup and 282.5 ps of hold at the slow corner (``route-7``:
-209.1 and 257.0 ps), 25 ps later, as the buffer's delay; the other
probes moved by 3 ps or less. The LEF abstract is unchanged.

``runs/img/units.png`` and ``runs/img/routed.png`` are drawn from this
run's final database and GDS.

The incremental route, tried again
----------------------------------

After sign-off, a trial session routed ``route-8``'s repaired database
(the first pass's ``5_4_eco_1_repaired.odb``) with every net keeping its
wires but the 5,579 that the repair changed, at 8 threads: ``read_db``,
``detailed_route`` with the flow's arguments (``-droute_end_iter 24``)
inside ``catch``, then fill. A driver ran up to three sessions; after a
DRT-1231 the net of the named pin also lost its wires in the next
session, as ``signoff help closing`` advises.

.. code-block:: text

   attempt 1: 5,531 violations after the first pass, 862 after the second (peak 42.5 GB)
   [ERROR DRT-1231] Pin accumulator.g_lane\[1\].g_position\[3\].sum_d\[100\]$_DFF_P_/D does not have access point
              (third pass, 38 min in)
   attempt 2 (that net cleared too): 5,532 and 853 violations
   [ERROR DRT-1231] Pin column.even_branch.t3\[0\]\[11\]$_DFF_P_/D does not have access point
              (third pass, 39 min in)

The first attempt stopped on the same register as the incremental route
of ``route-6``, which the repair had not touched either; cleared, the
next attempt stopped on another untouched register at the same point.
Two attempts took 77 minutes, as long as the whole design's route
(80 minutes), so the third was stopped and the ECO's route stays the
whole design's. Each of the router's first passes covers the whole die,
whatever the size of the change, so an incremental route would save
little here even if it ran through.

What is next
------------

The hold buffers stay at 8.5% of the cells, over the aim of a few
percent; most sit on register-to-logic paths, which the tree stage's
branches set. The ECO's route is still the whole design's. A ``make
signoff`` from a clean checkout of this flow has not been run.
