Run route-5
===========

RTL of commit 50b4741 (unchanged since ``route-4``), flow scripts of commit
b7d6783. Synthesis and placement are ``route-4``'s own, since none of
their inputs changed (the flow restarts a stage only when the content of
its inputs changes). The tree stage was judged on four trial databases in
a work folder of their own before the flow went on to routing.

Why the sample port missed in route-4
-------------------------------------

Sign-off pass3 of ``route-4`` read the sample port's setup at -38.5 ps while
its hold at the fast corner stood at +37.5 ps on the same register
(``ingest.pin_data_q[121]``), behind nine hold buffers. So the port was not
short of window: its hold had been mended some 30 ps too far. Two readings
parted from sign-off's:

- The port delays count from the register nearest the mean clock arrival,
  which ``at_mean_arrival`` chooses when the constraints are read. The ECO
  and ``make port-clock`` read the constraints before the parasitics, so
  they counted from ``averager.g_sram[1].memory.wdata_q[18]``, 18.0 ps
  ahead of the routed mean at the slow corner and 12.4 ps at the fast one.
  Sign-off, one corner to a session, counted from
  ``lanes[1].row.branch[0].beam[0][6]`` at the slow corner (on the mean)
  and ``store.g_row[5].sram.group_error_q[5]`` at the fast one (0.1 ps off).
  This accounts for the 16.5 ps between ``make port-clock`` on the routed
  database (-22.0 ps) and sign-off (-38.5 ps).
- The tree stage mends hold on placement parasitics with the clock wires
  estimated on M5, which read the port's window tens of picoseconds
  narrower than the routed layout (at that stage ``make port-clock`` read
  -10.9 ps hold with -6.6 ps setup, on the wrong reference above). Its
  buffers stayed in the layout as excess hold, which the ECO cannot take
  out.

Figures from a session on ``route-4``'s final database with its SPEF
(nominal latency, midway between early and late):

.. list-table::
   :header-rows: 1

   * - register
     - slow (ps)
     - fast (ps)
   * - mean of all registers
     - 438.1
     - 274.4
   * - ``averager...wdata_q[18]`` (flow's reference)
     - 420.1
     - 262.0
   * - ``lanes[1]...beam[0][6]`` (sign-off's, slow)
     - 437.9
     - 270.2
   * - ``store.g_row[5]...group_error_q[5]`` (sign-off's, fast)
     - 445.1
     - 274.3
   * - ``ingest.pin_data_q[121]``
     - 468.1
     - 296.3

The port register sits 30 ps after the mean at the slow corner and 22 ps
at the fast one. The record of ``route-4`` put the branch at 19 ps early
and 80 ps late; those figures compared the port register's early arrival
with the reference's late one at the slow corner and the other way round at
the fast corner, so they carried the derates of both whole paths, and the
conclusion that the branch moves 99 ps between corners was wrong. The
derates themselves do cost the window about a tenth of the insertion delay
on each side, which the design specification now derives in its timing
budget.

Tree stage
----------

Four trials, each from ``route-4``'s placement. ``make port-clock`` figures
are the worst of the port's 249 input registers, with the reference chosen
after the parasitics (the trials before that fix were read again with it).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers
     - port hold (ps)
     - port setup (ps)
   * - ``route-4``
     - (the tree stage as it was)
     - 10,972 + 6,309
     - -10.9 (old reading)
     - -6.6 (old reading)
   * - 5a
     - port registers on twin leaves
     - 11,041 + 6,232
     - -5.1 (old reading)
     - +9.1 (old reading)
   * - 5b
     - and SLVT hold buffers on the port paths, to the margin plus 3 ps
     - 1,543 SLVT, 10,654 + 5,491
     - -0.5
     - -5.8
   * - 5c
     - and the chains in tree order
     - 1,835 SLVT, 5,703
     - +5.9
     - -17.9
   * - 5d
     - and the port mended to 15 ps short of the margin, left alone by the
       general repair; constraints read after the parasitics
     - 1,342 SLVT, 5,702
     - -11.7 (the ECO mends the rest)
     - +24.3

In the flow's log (slow corner, placement parasitics), 13 of the 34 groups
of port registers moved up the tree, from 11 to 36 ps after the register
mean to an estimated 9 to 31 ps before it. The other 21, at 2 to 14 ps
after the mean, stayed on their own level, since the next level up came
farther from the target. In 5c the port's SLVT step read its slack before the moved branches
had parasitics, so it put ten buffers on some paths; 5d reads them first.

The chains in tree order took the scan-input hold buffers from 8,100 to 52
and the second hold pass found nothing left to do. ``make hold-buffers``
on the tree stage's databases, by the cell that starts each chain of hold
buffers and the pin it feeds:

.. list-table::
   :header-rows: 1

   * - source -> load
     - ``route-4``
     - 5d
   * - register -> scan input
     - 8,085
     - 52
   * - read register -> scan input
     - 765
     - 38
   * - port -> scan input
     - 80
     - 72
   * - register -> logic
     - 4,673
     - 3,082
   * - read register -> logic
     - 774
     - 697
   * - logic -> functional, logic -> logic
     - 1,613
     - 1,778
   * - port -> functional (the sample port)
     - 1,870
     - 1,343 (SLVT)
   * - logic -> SRAM input
     - 5
     - 7
   * - all, share of the cells
     - 17,281 of 123,949 (13.9%)
     - 7,044 of 113,750 (6.2%)

Global route
------------

On 5d: no overflow (16.42% of the tracks, M2 31.0%), setup -2.4 ps on one
endpoint and hold -23.4 ps (the port, left for the ECO) on global-route
parasitics, against -1.4 ps and -25.5 ps in ``route-4``.

Detailed route
--------------

The flow's router, 8 threads: 0 violations after its passes (34,454
after the first), 85.8 min, peak 44.5 GB.

ECO
---

The ECO read its constraints after the extraction, so the ports counted
from ``column.odd_branch.t3_early[0][27]``. Routed slack before the repair:
setup +3.5 ps, hold -26.2 ps. It put 96 SLVT buffers at the sample port
(the part of the port's hold left by the tree stage), found no setup miss,
and mended hold on 2,757 endpoints with 3,154 buffers to its 8 ps margin.
6,321 nets lost their wires, and the ECO's route routed the whole design
again from its guides (the router here does not keep wires, see
``flow/eco_route.tcl``).

The ECO's route cleared the wires of 112,735 nets and routed the design
again from its guides: 0 violations after its passes (35,088 after the
first), 89.9 min of routing, peak 43.3 GB. The stages from the detailed
route to GDS took 199 min at 8 threads.

Sign-off run pass4
------------------

``signoff run signoff/beam_selector.toml -j 8 --record --out
build/signoff/pass4``, after ``make handoff`` and ``make handoff-commit``
(so ``rebuilt`` compares the views of this run). Verdict: SIGNOFF OPEN, 28 checks pass, ``slack`` open; ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` had nothing to judge
(``--record`` wrote 17 figures to ``runs/signoff.csv``: power 104.26 mW,
setup -0.029604 ns, hold -0.015705 ns, die 58,485 um2). The lines that
failed:

.. code-block:: text

   OPEN  slack        79 of 90 items passed, 1657 s
   fail setup/func/SS: -0.029604 ns (at least 0),
     lanes[1].squarer.beam[4].total[1]$_DFF_P_/QN to
     accumulator.g_lane[1].g_position[3].sum_d[61]$_DFF_P_/D;
     2 of 42156 endpoints miss, by 0.04771 ns in all
   fail hold/func/FF: -0.015705 ns (at least 0),
     lanes[1].squarer.beam[4].total[21]$_DFF_P_/QN to
     accumulator.g_lane[1].g_position[4].sum_q[62]$_DFF_P_/D;
     4 of 42149 endpoints miss, by 0.02072 ns in all
   fail hold/func/TT: -0.000873 ns (at least 0), the same path

and the same in ``capture`` and ``bist`` (hold also in ``shift``). The
second setup miss is ``s_axis_tuser[6]`` into ``ingest.pin_user_q[6]`` at
-18.1 ps, the only one left of the 66 port endpoints of ``pass3``. The
ECO had left setup at +3.5 ps before its repair and hold at its 8 ps margin
after it, so its route of the whole design moved these paths by 30 ps and more
of setup and 24 ps of hold. A pass after that route, and a route that keeps
the unchanged nets, are the next steps (open in ``signoff/pending``).

Hold buffers in the final database (``make hold-buffers``), against
``route-4``'s:

.. list-table::
   :header-rows: 1

   * - source -> load
     - ``route-4``
     - ``route-5``
   * - register -> scan input
     - 10,125
     - 182
   * - read register -> scan input
     - 809
     - 47
   * - port -> scan input
     - 132
     - 89
   * - register -> logic
     - 6,665
     - 5,569
   * - read register -> logic
     - 849
     - 771
   * - logic -> functional, logic -> logic
     - 1,957
     - 2,232
   * - port -> functional (the sample port)
     - 2,018
     - 1,444 (the tree stage put in 1,342 SLVT ones and the ECO 96)
   * - logic -> SRAM input
     - 12
     - 9
   * - all, share of the cells
     - 21,995 of 128,761 (17.1%)
     - 10,294 of 117,136 (8.8%)

The aim of a few percent is not reached. What is left sits mostly on
short functional paths from registers into logic, about a third of it
added by the ECO (3,154 buffers) where the routed clock differs from the
tree stage's estimate, and on the sample port, whose window needs it.

Clock latency by group
----------------------

``make clock-groups`` on the final database with its SPEF (latency midway
between early and late, against the mean of all registers that the port
budgets use):

.. list-table::
   :header-rows: 1

   * - group
     - slow: spread (ps), mean off the mean
     - fast: spread (ps), mean off the mean
     - ``route-4`` slow / fast, mean off the mean
   * - ungated (8,443)
     - 428.0 to 474.6, -6.1
     - 261.0 to 302.8, -3.9
     - +4.9 / -1.2
   * - gated (9,456)
     - 409.6 to 504.2, +15.8
     - 236.5 to 326.6, +10.8
     - +4.6 / +7.5
   * - read registers (1,838)
     - 382.3 to 429.9, -52.1
     - 228.1 to 263.8, -37.4
     - -48.2 / -34.4
   * - SRAM clock pins (9)
     - 388.8 to 428.4, -44.2
     - 225.7 to 248.3, -42.2
     - -41.7 / -39.8
   * - sample port registers (249)
     - 411.4 to 460.7, -7.4
     - 254.6 to 288.4, -0.7
     - +15.6 / +8.2

The sample port's registers now sit within 8 ps of the mean at both
corners. The gated branches came out 11 to 16 ps later than in ``route-4``
and spread wider (94.7 ps at the slow corner against 80.3 ps), which is
where the register skew of 110.2 ps in ``make clock-tree`` comes from; why
the gate balance left them so was not read.

``make port-clock`` on the final database with its SPEF, the constraints
read after the parasitics: worst port hold +7.2 ps, worst setup -14.8 ps on
``ingest.pin_user_q[6]``, against sign-off's -18.1 ps on the same register
(``route-4``: -22.0 ps against -38.5 ps). The two readings now part by
3.3 ps instead of 16.5 ps.
