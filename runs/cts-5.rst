cts-5: a feed buffer for the lifted clock gates, to global route
===============================================================

``make hold-causes`` on ``route-8`` put 75% of the hold buffers on the
accumulator's ring and hand-over copies, which see a median of 32.0 ps of
skew where about 27 ps would meet (``runs/route-8.rst``). Its sixteen ring
and hand-over gates are the ones that the gate balance of the tree stage
lifts by a tree level, all onto one net, ``delaynet_9_clk``
(``runs/cts-3.rst``). This run asked why they still end up late, and
whether a feed of their own brings them to the register mean.

The diagnosis
-------------

A first version of the trial measured the branches right after the
balance step's moves, with the flow's own tree, and before changing
anything. The balance step had estimated each gate 28 to 42 ps late and
each lift 51 ps earlier, so the sixteen should have come out some 14 ps
early. Measured, with the sixteen clock pins on the one net, they were
40 to 56 ps late (slow corner, the balance step's own reading, the late
arrival at the registers against the ungated mean)::

    Clock balance: accumulator.g_lane\[0\].g_position\[1\].ring_gate.gate 36.9 ps late, moved to delaynet_9_clk, 51.3 ps earlier
    (measured after the moves) accumulator.g_lane\[0\].g_position\[1\].ring_gate.gate 49.6 ps late
    (measured after the moves) accumulator.g_handover\[0\].handover_gate.gate 55.6 ps late

The estimate of each lift counts the upper net as it was before: sixteen
more clock pins and the wire to them make that net slower than the level
it replaced. That first version then lifted each late gate again, one at
a time, onto the next net up, which loaded that net in turn, and its
tree stage ended with setup at -78.6 ps in the repair. It was stopped
there, and its log was not kept.

The trial
---------

In a clone of commit 0b01cc4 (the clean checkout's placement, byte for
byte: ``3_place.odb`` of the clean run of commit 2610a03), a block added
to ``flow/clock_balance.tcl`` after the moves and before the sample port's
twin leaves:

- the gates that the moves lifted onto one net share a ``BUFx12f`` of
  their own, placed at their centre, so that the upper net carries one
  clock pin;
- each such feed buffer is then timed again and moved by tree levels, with
  ``BUFx4`` delay buffers ahead of it, until the mean of its gates'
  registers, measured, lies within half a delay buffer of its aim (the
  ungated mean, less 60 ps for the SRAM read registers' gates); three
  passes, the delay buffer's own delay measured in each.

The log of the tree stage (8 threads, as the flow pins them)::

    Clock balance, feeds: 16 gates lifted to delaynet_9_clk share clock_feed_0
    Clock balance, feeds: clock_feed_0 (16 gates) 54.5 ps late, fed from delaynet_11_clk with 1 delay buffers (18.0 ps each)
    Clock balance, feeds pass 0: 6 feeds changed, worst before it 68.3 ps, delay buffer 18.0 ps
    Clock balance, feeds pass 1: 4 feeds changed, worst before it 24.2 ps, delay buffer 31.7 ps
    Clock balance, feeds pass 2: 0 feeds changed, worst before it 17.0 ps, delay buffer 41.5 ps

Five more feeds serve the SRAM read and request gates that the moves
lifted in pairs. Nothing else changed. Both tree-stage databases, the
flow's (the clean run's ``4_cts.odb``) and the trial's, were read with
``make hold-buffers``, ``make clock-groups GROUPS_SPEF=`` and ``make
hold-causes GROUPS_SPEF=`` (wires estimated from the placement, clock
wires as M5), and timed in one session with both corners loaded.

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - flow (clean checkout)
     - feed buffers
   * - hold buffers (``make hold-buffers``)
     - 7,044 of 113,750 cells (6.2%)
     - 5,364 of 112,075 cells (4.8%)
   * - of which register to logic
     - 3,082
     - 1,150
   * - of which on the sample port's paths (functional and scan input)
     - 1,415
     - 1,547
   * - hold endpoints before the tree stage's repair
     - 4,371
     - 1,789
   * - register data pins behind hold buffers (``make hold-causes``, fast)
     - 4,265; the ring and hand-over groups among the report's fifteen
       largest hold 2,973
     - 1,144; the same groups hold 108
   * - the accumulator's 16 branches against all registers, fast / slow
     - +15.7 to +25.6 / +15.7 to +30.5 ps
     - -7.6 to +1.4 / -5.7 to +7.9 ps
   * - gated registers, skew and mean against all, fast
     - 56.4 ps, +9.5 ps
     - 43.0 ps, +2.4 ps
   * - sample port registers against all, fast / slow
     - +7.5 / +2.6 ps
     - +14.6 / +8.9 ps
   * - worst setup, both corners
     - +1.9 ps (``s_axis_tready``)
     - -2.8 ps (``ingest.pin_valid_q``), TNS -4.9 ps
   * - worst hold (the sample port's, left 15 ps short for the ECO)
     - -11.7 ps
     - -14.2 ps

Each branch's own spread is the same to the tenth of a picosecond in both
trees: the subtrees did not change, only where their gates hang. With the
sixteen branches at the mean, the ring's shift paths and the copy into the
hand-over register need hardly any buffers at this stage, and the row
lanes' outputs into the ring, 298 pins at 77 to 85 ps of skew in the
flow's tree, are no longer among the report's fifteen largest groups (the
smallest of which holds 11 pins).
What is left is led by the row SRAMs' read side into the crossbar and the
BIST compare (240 and 75 pins, 77 to 79 ps of skew), the sample port's
window (1,547 buffers), and logic-to-logic paths.

The cost is at the sample port. The gated registers moved towards the
mean, so the mean moved about 6 ps earlier, and the port registers, whose
twin leaves did not change, now sit 6 to 7 ps later against it: the port's
hold needs 167 more SLVT buffers, and its setup reads -2.8 ps on
``ingest.pin_valid_q`` at the tree stage (the flow's tree: +1.9 ps on an
output). The twin leaves aim at the mean less ``port_advance_ps`` (10 ps)
by the balance step's own estimate, which did not see the move.

The port's twin leaves aimed again
-----------------------------------

A second tree stage, in another clone with the same block, also raised
``port_advance_ps`` from 10 to 16 ps, by the 6 to 7 ps that the port
registers had moved against the mean. The twin step then hung six of its
34 leaves (31 registers) one level higher, an estimated 41 ps before the
mean, since its levels lie far apart there; the rest stayed.

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - feed buffers
     - and ``port_advance_ps`` 16
   * - hold buffers
     - 5,364 (4.8%)
     - 5,362 (4.8%)
   * - SLVT buffers for the sample port's hold
     - 1,509
     - 1,409
   * - sample port registers against all, fast / slow
     - +14.6 / +8.9 ps
     - +12.7 / +5.1 ps
   * - worst setup, both corners
     - -2.8 ps (``ingest.pin_valid_q``)
     - -3.0 ps (``ingest.pin_valid_q``), TNS -5.2 ps

The group moved, the worst setup did not: it lies on the valid register
of the sample port. Its path, read in full at the slow corner in the
flow's tree and in the first trial's, has the same reference register
(``column.odd_branch.s2[0][31]``, 544.7 and 544.5 ps) and the same capture
clock (1334.3 ps) in both. What differs is the port's input buffer
``input401``: the flow's repair had swapped it to SLVT (41.9 ps), the
trial's left it LVT (50.8 ps)::

    flow:  1169.48 ^ input401/Y (BUFx2_ASAP7_75t_SL)   slack 6.76 (MET)
    trial: 1178.13 ^ input401/Y (BUFx2_ASAP7_75t_L)    slack -2.80 (VIOLATED)

So the miss is a choice of the tree stage's repair, which the ECO's
threshold-voltage swaps make on such paths, and not the clock.

Global route
------------

Once the clean run's detailed route had ended, the first trial's tree
(feed buffers, ``port_advance_ps`` 10) went on through the flow's global
route stage, its setup repair included, at 4 threads, beside the clean
run's ECO. The stage's own reading, both corners in one session, against
that of the clean run on the flow's tree:

.. list-table::
   :header-rows: 1

   * - global route stage
     - flow (clean checkout)
     - feed buffers
   * - worst setup
     - -2.4 ps
     - -33.7 ps
   * - setup TNS
     - -2.4 ps
     - -2,131.9 ps
   * - repair
     - met (+1.1 ps at its end)
     - ``RSZ-0062`` unable to repair all setup violations, 254 endpoints left
   * - wire length
     - 866,788 um
     - 861,303 um

Two kinds of path were read in full on the trial's global-route database,
with wires estimated from the placement:

- The row lanes' outputs into the ring (``lanes[1].squarer.beam[4].total``
  into ``accumulator...sum_d``) miss setup by 19.6 ps. In the flow's tree
  the ring's branches came 16 to 26 ps after the mean, which these paths
  used; at the mean they no longer have it. The hold buffers that the late
  ring needed and the setup that it gave are the same skew.
- The worst endpoint after the repair, ``topk.g_list[3]...pop_value[3]``
  from the averager's update, is captured 24 ps earlier than in the flow
  (1339.8 against 1363.8 ps at the slow corner), on a clock path that the
  trial did not touch: the gate tree above ``topk.g_list[3]``'s delay
  buffers arrives earlier once the sixteen clock pins have left its nets.
  The feeds are measured after the move, the other gates are not. Its data
  arrive 42 ps later than in the flow's database, where the tree stage's
  and this stage's repairs had made other choices.

So the feed buffers trade the accumulator's hold buffers for setup on the
paths into the ring, and move gated branches that the step does not
measure. The trial is rejected in this form. A next form would measure
every gate's branch after the feeds, not only the lifted ones, and give
the lanes' paths into the ring the logic margin that the late ring used
to give them, which is an RTL or synthesis question.

What this run shows
-------------------

The cause of most of the hold buffers is the balance step's lift of
sixteen gates onto one net, which it estimates as if the net were
unloaded: the ring comes out 16 to 26 ps late, and that lateness is both
what the ring's hold buffers pay for and what the lanes' setup into the
ring lives on. A feed buffer for the lifted gates and a measured fine
step bring them to the mean and take the tree stage's hold buffers from
6.2% to 4.8% of the cells, but global route then misses setup by 33.7 ps,
where the flow's tree reads -2.4 ps. The change is not in the flow. It
was not routed in detail.

The block as tried, from the clone's ``git diff`` (the moves also keep a
list of the gates that they lift, ``emptied_by_gate``)::

    set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    # group the lifted gates by the net that the moves hung them on (and their aim),
    # one clock_feed_N at their centre driving their clock pins
    for {set pass 0} {$pass < 3 && $feed_count} {incr pass} {
      estimate_parasitics -placement
      # measured delay of one clock_pad_N buffer, mean over all of them
      # for each feed: late = mean over its gates' registers against the ungated mean
      #   (plus 60 ps for read gates); aim = its input's arrival less late
      # candidates: the tree net below its pads and each net above, with the arrival
      #   at its driver; the deepest whose room (aim less arrival less the feed's wire)
      #   is at least minus half a delay buffer, with round(room / delay) pads
    }
