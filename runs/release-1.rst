release-1: one make signoff from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
7bbce04, with an empty ``build/``, at the flow's pinned 8 threads. It
rebuilt every stage from synthesis to GDS, the ECO's four passes included,
wrote the hand-off views, and then ran the sign-off command with the
project's own checks beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - peak memory
   * - synthesis
     - 07:12
     - 4 min 46 s (Yosys)
     - 0.7 GB
   * - floorplan, placement
     - 07:27
     - 15 min
     - 2.4 GB
   * - clock tree
     - 07:38
     - 11 min 11 s
     - 2.9 GB
   * - global route
     - 07:53
     - 14 min 36 s
     - 3.9 GB
   * - detailed route
     - 09:34
     - 1 h 41 min 37 s
     - 44.4 GB
   * - ECO pass 1 (repair, then route of the whole design)
     - 11:25
     - 1 h 51 min
     - about 43 GB in its route
   * - ECO passes 2 to 4 (swaps, no route)
     - 11:51
     - 25 min
     -
   * - final report, fill and GDS
     - 12:00
     - 9 min
     - 4.6 GB
   * - hand-off views, 4 jobs
     - 12:13
     - 13 min
     -
   * - sign-off and own checks
     - 13:11
     - 58 min
     -

The clone started at 07:07, so the layout took 4 h 53 min to GDS and the
whole target 6 h 4 min (``make`` exited at 13:11).

The same layout as route-7
--------------------------

The ECO's passes printed the figures that ``route-7``'s passes printed, for
example pass 2::

    ECO: routed slack before, slow corner: setup -29.6 ps, hold 13.5 ps
    ECO: 41 swaps for hold, 13 for setup, 4 of clock cells
    ECO: after the swaps, slow corner: setup 6.7 ps, hold 13.5 ps
    ECO: after the swaps, fast corner: setup 131.8 ps, hold 2.2 ps

Pass 3 made the same two hold swaps, and pass 4 only read. The final files
equal those of ``route-7``: the Verilog netlist and the DEF byte for byte,
the SPEF except for its date line, and the GDS except for the time stamps in
its library and structure headers (1 ``BGNLIB`` and 213 ``BGNSTR`` records
differ, and nothing else). The LEF abstract that ``make handoff`` wrote
equals the committed one byte for byte. So do the nine Liberty models, and ``runs/signoff.csv`` as ``--record`` wrote it equals the one committed from ``route-7``'s sign-off.

``route-7`` had been put together from ``route-5``'s first ECO pass and
later passes run by hand. This run shows that the committed flow builds
that layout in one target from a clean checkout.

Sign-off
--------

The sign-off command, from its log::

    PASS  rebuilt      10 of 10 items passed, 4 s
    PASS  slack        90 of 90 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 2333 s
    PASS  mutants      2 of 2 items passed, 2649 s
    figures: ... die_area_um2=58485 ... power_mw=104.29 period_ns=0.88889 setup_slack_ns=0.00668 hold_slack_ns=0.002167 ...
    SIGNOFF PASS beam_selector: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks ran beside it. ``netlist-scan`` (16 chains),
``netlist-xprop``, ``netlist-bist`` (0 of 10 runs failed), ``chain-balance``,
``slvt-share`` (14.35% of 117,127 cells) and ``utilization`` (52.79% at the
start) pass. ``clock-tree`` fails in every mode, as on ``route-7``::

    func_slow     clk   19995 sinks, latency 412.3/485.8/549.6 ps, skew 110.4 ps, slew 152.0 ps  FAIL
    func_fast     clk   19995 sinks, latency 241.1/299.8/356.6 ps, skew 102.1 ps, slew 162.5 ps  FAIL

so the target exits with an error, and the design is not signed off in
full. The miss stands in ``signoff/pending``.

Not checked
-----------

The reports that ``make signoff`` does not run (``make hold-buffers``,
``clock-groups``, ``port-clock`` and ``handoff-check``) were not run again on
this run's database. They were run on ``route-7``'s, whose layout is the
same.
