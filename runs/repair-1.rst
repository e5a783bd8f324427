repair-1: the repaired RTL from synthesis to GDS
===============================================

The four repairs after release 1.1 (commits 81875b0 and ae9e4a6) change
the RTL of the crossings, the ingest and the TAP, and the shift mode's
constraints, so the block was laid out again from synthesis with the
flow of release 1.1 unchanged. ``make final`` ran in the main checkout at
the pinned 8 threads, from an empty ``build/``, on the RTL of 81875b0,
which later commits did not change.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - reading
   * - synthesis to placement
     - about 15 min
     -
   * - clock tree
     - 6 min 55 s
     - 34 hold buffers at the sample port's pins left 11.2 ps short of
       the port step's margin (RSZ-0064), as in earlier runs
   * - global route
     - 8 min 47 s
     - overflow 0; setup -4.0 ps (TNS -5.7 ps), hold -11.2 ps
   * - detailed route
     - 1 h 14 min, 44.1 GB
     - 0 violations after the 8th iteration
   * - ECO pass 1: extraction, skew step, repair, route of the whole design
     - about 1 h 25 min
     - before: setup -2.6 ps, hold -16.4 ps (fast); register skew 93.4 ps
       (slow) and 61.2 ps (fast) against the step's aim of 94, so no skew
       buffer; 120 SLVT buffers at the sample port; 2,451 nets repaired;
       route 0 violations
   * - ECO pass 2: swaps
     - 
     - 10 swaps for hold, 3 for setup: setup +7.0 ps (slow), hold +6.2 ps
       (fast), +8.6 ps (slow), +11.7 ps (typical)
   * - ECO pass 3
     -
     - the guard of 4 ps met, no change
   * - final report, fill and GDS
     - 8 min
     -

Figures are the ECO's own readings on each pass's extraction.

What went wrong
---------------

While the run placed the design, ``make scan-enable`` was started on the
placed database. Its target depended on that database, so make placed
the design a second time, at one thread, beside the run. It rewrote the
placement's stage files while the run's own stages read them, and its
``3_place.odb`` (02:07) came after the run's tree stage had read the
first. The routed layout is therefore not known to be the one that a
clean ``make`` at 8 threads rebuilds, which a release needs (review row
C5). The later ``make handoff`` then found the tree stage older than the
placement and built the tree and global route again over the run's
files; it was stopped in detailed routing, and the hand-off views and
sign-off were made with ``make -o`` on the run's ``6_final.odb``, which
it had not touched. ``make scan-enable`` now reads its database as it
stands.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the run's ``6_final.odb`` (with
the views rebuilt and committed first) read SIGNOFF FAIL: 26 checks
passed, and ``crossings``, ``clocks`` and ``electrical`` failed. Its own
checks beside it passed (``netlist-scan``, ``netlist-xprop``,
``netlist-bist`` 10 of 10, ``chain-balance``, ``slvt-share`` 13.39%,
``utilization`` 55.57%, ``clock-tree``)::

    figures: setup_slack_ns=0.007919 hold_slack_ns=0.006105 power_mw=103.8 synth_cells=1.0744e+05
    clk  20023 sinks  min 365.5  mean 425.4  max 470.2  skew 95.7 ps (func, slow)
    clk  20023 sinks  min 210.6  mean 261.5  max 295.6  skew 60.5 ps (func, fast)
    fail reset/rst_n: in mode shift, presetn to config_crossing.hold[0] ...
    fail port_skew/func/SS/clk: 0.047424 ns (at most 0.044444), averager.g_sram[2].memory.rdata[70]$_DFF_P_/CLK ...
    fail slew/func/SS: 4 pins over; worst _128515_/B 0.7535 ns (at most 0.32)

The crossing failure came from the shift mode's free ``scan_en``: the
reset pins, passed straight through in test mode, now reach functional
registers there. The test-mode reset entry now names shift as well, and
``signoff run --only crossings`` on the same layout passed 16 of 16. The
slew and port-window misses stay open in ``signoff/pending``; each needs a
change on the routed layout (a larger driver for the ``test_mode``
inverter, and the read registers' clock lead), which was not made.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release-2``)
     - ``repair-1``
   * - worst setup / hold
     - +4.9 / +1.4 ps
     - +7.9 / +6.1 ps
   * - clk insertion, slow corner
     - 543.4 ps
     - 470.2 ps
   * - register skew, slow / fast
     - 85.7 / 87.0 ps
     - 95.7 / 60.5 ps
   * - power at the workload
     - 104.15 mW
     - 103.8 mW
   * - synthesized cells
     - 106,018
     - 107,440
