release-2: one make signoff from a clean checkout of the skew step's flow
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
2610a03, with an empty ``build/``, at the flow's pinned 8 threads, on a
machine that had none of the earlier runs' files. It rebuilt every stage
from synthesis to GDS, the ECO's passes included (the first with the
delay buffers on the early clock branches that run ``route-8`` introduced),
wrote the hand-off views, and then ran the sign-off command with the
project's own checks beside it. Commit 2610a03 has the flow of commit
81711ce, with which ``route-8`` was made; the commits between them added
reports, records and a test case, and changed neither the RTL, the
constraints nor the flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - peak memory
   * - synthesis
     - 22:19
     - 4 min 29 s (Yosys and ``1_synth``)
     - 1.0 GB
   * - floorplan, placement
     - 22:29
     - 10 min
     - 2.4 GB
   * - clock tree
     - 22:37
     - 8 min 11 s
     - 2.9 GB
   * - global route
     - 22:49
     - 11 min 34 s
     - 3.9 GB
   * - detailed route
     - 00:18
     - 1 h 29 min 1 s
     - 44.5 GB
   * - ECO pass 1 (extraction, skew step and repair, then route of the
       whole design)
     - 01:58
     - 1 h 39 min, of which 1 h 33 min in the route
     - 42.2 GB in its route, by the router's own reading
   * - ECO passes 2 to 4 (swaps, no route)
     - 02:18
     - 20 min
     -
   * - final report, fill and GDS
     - 02:25
     - 7 min
     - 4.6 GB
   * - hand-off views, 4 jobs
     - 02:33
     - 8 min
     -
   * - sign-off and own checks
     - 03:15
     - 42 min
     -

The clone started at 22:15, so the layout took 4 h 10 min to GDS and the whole
target 5 h 0 min (``make`` exited at 03:15, with status 0).

The same layout as route-8
--------------------------

The tree stage repeated the figures that the records give for the clean
checkouts' trees (``runs/cts-3.rst``, ``runs/cts-4.rst``,
``runs/route-5.rst``): 5,702 hold buffers from its repair and 1,342 SLVT
buffers at the sample port, 7,044 hold buffers in all by ``make
hold-buffers``, and the same ungated mean and spread::

    Clock balance: ungated mean 539.2 ps, ungated spread 507.1 to 591.3 ps, worst branch offset -67.0 ps

The ECO's passes printed the figures that ``route-8``'s printed
(``runs/route-8.rst``), line for line where compared: the skew step's
four delay buffers and its rounds (register skew 106.8 ps, then 90.0 ps
at the slow corner), the repair's estimate (setup +2.2 ps, hold +8.1 ps
at the slow corner and +8.0 ps at the fast one), the 5,579 nets routed
again, and the later passes::

    ECO: pass 2 of 4 on 5_5_eco_1.odb
    ECO: routed slack before, setup -27.4 ps, hold -18.4 ps
    ECO: 64 swaps for hold, 11 for setup, 11 of clock cells
    ECO: after the swaps, slow corner: setup 5.2 ps, hold 5.7 ps
    ECO: after the swaps, fast corner: setup 129.2 ps, hold -0.5 ps
    ECO: after the swaps, typical corner: setup 85.2 ps, hold 11.1 ps
    ECO: pass 3 of 4 on 5_5_eco_2.odb
    ECO: 2 swaps for hold, 0 for setup, 1 of clock cells
    ECO: after the swaps, slow corner: setup 5.2 ps, hold 6.8 ps
    ECO: after the swaps, fast corner: setup 129.3 ps, hold 1.4 ps
    ECO: after the swaps, typical corner: setup 85.2 ps, hold 11.1 ps
    ECO: pass 4 is the last and reads only: the guard of 4 ps is not met

``route-8``'s own files are not on this machine, so the layouts were not
compared file by file; what was compared is listed here and under
Sign-off.

Sign-off
--------

The sign-off command, from its log::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  bench        17 of 17 items passed, 253 s
    PASS  slack        90 of 90 items passed, 918 s
    PASS  drc          3 of 3 items passed, 1959 s
    PASS  mutants      2 of 2 items passed, 2077 s
    figures: bench_symbol_cycles=19759 ... synth_cells=1.0602e+05 die_area_um2=58485 core_area_um2=56385 cell_area_um2=17857 wire_length_um=6.7915e+05 power_mw=104.14 period_ns=0.88889 setup_slack_ns=0.004923 hold_slack_ns=0.001382 ...
    SIGNOFF PASS beam_selector: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks ran beside it: ``netlist-scan`` (16 chains),
``netlist-xprop``, ``netlist-bist`` (10 of 10 runs), ``chain-balance``
(16 chains of 1,251 or 1,252 flops, 1 lockup latch), ``slvt-share``
(14.40% of 116,732 cells), ``utilization`` (52.79% at the start, 55.70%
routed) and ``clock-tree`` pass, so ``make`` exited 0::

    func_slow	clk	19995 sinks, latency 412.1/486.7/543.4 ps, skew 85.7 ps, slew 152.7 ps	PASS
    func_fast	clk	19995 sinks, latency 241.2/300.4/355.1 ps, skew 87.0 ps, slew 163.5 ps	PASS

The rebuilt hand-off views (the LEF abstract and the nine Liberty models)
equal the committed ones byte for byte, as does the TAP map of the
test-program files, and ``runs/signoff.csv`` as ``--record`` wrote it
equals the committed one, which ``pass8`` wrote on ``route-8``. Global
route ended with no overflow and both detailed routes (the flow's and the
ECO's) with no violation.

Worst slack in each mode and corner, from the sign-off's timing reports
(the least slack over every path group of each report), equal to those
of ``pass8`` on ``route-8``. The worst setup is at the sample port's
register ``ingest.pin_user_q[6]`` from ``s_axis_tuser[6]``, the worst hold
at the accumulator's ring register
``accumulator.g_lane[1].g_position[4].sum_q[62]`` from the row lane's
``lanes[1].squarer.beam[4].total[21]`` (``runs/route-8.rst`` had named
the sample port's register for both; it is corrected there):

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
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

Reports run on this run's database after the target, each also equal to
``route-8``'s: ``make hold-buffers`` reads 9,895 hold buffers of 116,741
cells (8.5%), and ``make clock-groups`` (final SPEF):

.. code-block:: text

   group                    corner   count    min ps   mean ps    max ps   skew ps   mean-all
   gated                    fast      9456     249.4     290.3     325.4      76.0      +11.4
   gated                    slow      9456     426.6     468.4     498.9      72.3      +16.8
   ungated                  fast      8443     261.3     274.6     302.9      41.7       -4.4
   ungated                  slow      8443     427.8     444.5     474.7      46.9       -7.0
   SRAM clock pins          fast         9     225.8     236.2     247.9      22.1      -42.8
   SRAM clock pins          slow         9     388.8     406.6     427.8      39.0      -45.0
   read registers           fast      1838     227.5     240.8     263.6      36.1      -38.1
   read registers           slow      1838     382.1     398.4     429.9      47.8      -53.2
   sample port registers    fast       249     269.4     277.8     288.6      19.2       -1.1
   sample port registers    slow       249     428.6     443.2     461.3      32.7       -8.4

Release bars
------------

``signoff run signoff/beam_selector.toml --release -j 8 --out
build/signoff/release`` on the same database, after the target::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS beam_selector: 30 passed; not applicable: frozen, antenna, levels, faults

Not run
-------

``make port-clock`` and ``make
handoff-check`` were not run again; they were run on ``route-8``.
