rebuild-1: one make signoff from a clean checkout of main, patch stage included
===============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of main in a
folder of its own, with an empty ``build/``, at the flow's pinned 8
threads. It rebuilt every stage from synthesis to GDS, the ECO's passes
and the patch stage included, wrote the hand-off views, and then ran the
sign-off command with the project's own checks beside it.

The clone was made of commit d12a027 at 20:36, and ``make`` started
there. At 21:04, during the clock tree stage, the clone was
fast-forwarded to commit 6c450ee, with no local change; that commit
changes only ``flow/eco_patch_route.tcl`` (the patch route's DRT-1231
retry, which would have found no pin in the router's error). That file
is an input of the patch stage alone, whose digest ``make`` computed
after the ECO, at 00:10, so every stage ran from the content of
6c450ee: the stages before the patch have the same inputs at both
commits.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - peak memory
   * - synthesis
     - 20:40
     - 4 min 30 s (Yosys and ``1_synth``)
     - 1.0 GB
   * - floorplan, placement
     - 20:52
     - 12 min
     - 2.4 GB
   * - clock tree
     - 20:59
     - 7 min 1 s
     - 2.9 GB
   * - global route
     - 21:10
     - 11 min 37 s
     - 3.8 GB
   * - detailed route
     - 22:34
     - 1 h 23 min 34 s, 0 violations
     - 44.1 GB
   * - ECO pass 1 (extraction, skew step and repair, then route of the
       whole design)
     - 23:58
     - 1 h 24 min, of which 1 h 10 min in the route
     - 42.6 GB in its route, by the router's own reading
   * - ECO passes 2 and 3 (swaps, no route; pass 3 met the guard of 4 ps)
     - 00:10
     - 12 min
     -
   * - patch (extraction, slew repair, port-window clock buffers, hold,
       route of the 38 changed nets)
     - 01:10
     - 1 h 0 min, of which 43 min 29 s in the route, 0 violations, no
       DRT-1231
     - 42.3 GB in its route
   * - final report, fill and GDS
     - 01:17
     - 7 min
     -
   * - hand-off views, 4 jobs
     - 01:27
     - 10 min
     -
   * - sign-off and own checks
     - 02:05
     - 38 min
     -

The layout took 4 h 41 min to GDS and the whole target 5 h 28 min
(``make`` exited at 02:05, with status 2: see Sign-off).

The same layout as patch-1
--------------------------

Run ``patch-1`` was made on the build of run ``repair-1``, whose
placement had run beside an accidental second placement, with the ECO's
result copied into the patch stage by hand. This rebuild gives the same
layout. Its databases equal that build's byte for byte at every stage
whose file that build still holds: ``1_synth.odb``, ``2_floorplan.odb``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``,
``5_5_eco.odb`` (the ECO's result), ``5_6_patch_placed.odb``,
``5_route.odb`` and ``6_final.odb``. Only ``3_place.odb`` differs, which
in that build the accidental placement had written over after the tree
stage had read it. The final SPEF differs only in its ``*DATE`` line, and
the two GDS files differ as files while KLayout's layout comparison
(``LayoutDiff``) finds their layouts equal.

The patch printed the figures that ``patch-1``'s record gives: one net
over the slew limit (``_068896_``, driver ``_128403_`` from INVx1 to
INVx3 and two repeaters), 414 port registers, twelve of them more than
36 ps ahead of the mean on seven clock nets, and after one round of
buffers the port registers from -25.9 to +23.7 ps of the mean::

    Patch: after the patch, by this session's estimate, slow corner: setup 7.0 ps, hold 8.6 ps
    Patch: after the patch, by this session's estimate, fast corner: setup 132.3 ps, hold 6.0 ps
    Patch: after the patch, by this session's estimate, typical corner: setup 89.5 ps, hold 10.2 ps

The patch route's DRT-1231 retry did not run here, as in ``patch-1``.
Before the patch stage ran it was exercised once by a probe in the main
checkout: a stand-in for the router that stops once with DRT-1231 on a
routed pin of ``patch-1``'s patched database (``_094437_/A``). The
retry cleared that pin's net (``_003510_``), called the router again and
wrote ``5_route.odb``. The probe is not part of the tree. The patch's
threshold-voltage swap step for setup has not run on any layout, since
setup stayed above the guard.

Sign-off
--------

The first ``make signoff SIGNOFF_ARGS=--record`` read SIGNOFF FAIL
with 28 checks passing and one failing, ``rebuilt``: three of its ten
items, the shift models at the three corners::

    fail views/beam_selector_shift_fast.lib: 12 entries differ from build/handoff/lib/beam_selector_shift_fast.lib: beam_selector/scan_en/timing/related_pin (pclk against tck), beam_selector/scan_en/timing/rise_constraint/values (-937.94275 against -710.23602), ...
    SIGNOFF FAIL beam_selector (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The differences are an order, not a content: ``write_timing_model`` wrote
the timing groups of ``scan_en`` as clk, pclk, tck in ``patch-1``'s
session and as clk, tck, pclk in this one, with the same values in each
group. OpenSTA orders them by its clocks in a way that changes from one
session to the next, and ``make handoff`` had copied its file as written.
Every other check passed, ``electrical`` 25 of 25 and ``clocks`` 44 of 44
among them, and so did every own check beside it (``netlist-scan``,
``netlist-xprop``, ``netlist-bist`` 10 of 10, ``chain-balance``,
``slvt-share``, ``utilization``, ``clock-tree``). ``runs/signoff.csv`` as
``--record`` wrote it equals the committed one, written on ``patch-1``.

Commit 4d2bb0c makes ``make handoff`` write each model with each pin's
timing groups sorted (``handoff/order_timing.py``), and rewrites the
committed models in that order; both sessions' models give the same
ordered files. The clone was fast-forwarded to 4d2bb0c and ``make
signoff`` (without ``--record``, so that ``record`` compares the figures
with the committed ``runs/signoff.csv``) ran again at 02:46. The flow's
stages were all up to date by content, so it wrote the ordered models,
the test-program files, and ran the sign-off command and the own checks
again on the same layout:

    PASS  rebuilt      10 of 10 items passed, 5 s
    PASS  electrical   25 of 25 items passed, 1190 s
    PASS  clocks       44 of 44 items passed, 2665 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS beam_selector: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check beside it passed again, so ``make`` exited 0 after 45 min
(at 03:31). The figures equal ``patch-1``'s (``record`` 19 of 19): setup
+7.7 ps and hold +5.9 ps, worst slew 0.293 ns, port registers within
26.0 ps of the mean, register skew 69.9 ps (slow) and 58.1 ps (fast),
insertion 470.2 ps, 103.81 mW.
