bist-restart: a run that catches mutant 10
===========================================

Mutant 10 of the sign-off draw sets ``bist_fail`` in the BIST controller's
flush cycles, before the last flush cycle writes the real result. It
survived every run of the bench, and the design specification listed it as
neither caught nor proved.

Proof with free clocks
----------------------

The mutant proof now also runs on units with more than one clock. With the
TAP and the BIST controller kept and every other unit cut, ``clk2fflogic``
turns ``clk``, ``tck`` and ``trst_n`` into free inputs, so one step of the
proof is any mix of edges. On the full controller, PDR reached 22 frames in
11 minutes without a verdict, since a run takes about 3,300 cycles. With the
March counters (``address``, ``element``, ``write_phase``,
``average_group``) made free inputs shared by both designs, a run can end
after any number of cycles, and ABC found a difference at once::

    mutant 10: differs, expected equivalent
    Output 0 of miter "miter" was asserted in frame 114.  Time =     2.79 sec

Read from its trace, the sequence is this. The TAP enters Update-DR for a
new run bit while a run is still busy, and ``tck`` stops there. The run ends
and ``clk`` stops. The falling ``tck`` edge in Update-DR then sets the run
bit and ``start_pending``, and the next falling edge clears
``start_pending`` again, because the synchronized done is still low from the
busy run. Two rising edges later the TAP sees done. When ``clk`` resumes,
the core takes the run bit's edge in IDLE and starts a second run, which
clears done, pass and fail. With ``tck`` stopped across that run, the first
capture after it still uses the old synchronized done, so BIST_STATUS shows
the live pass and fail bits with done set. In the flush the mutant's fail
bit is 1.

The bench run
-------------

``bist_restart`` drives that sequence on the design from the ports. Both
clocks of the bench can now pause: ``clk`` after a falling edge, its later
edges moved by the pause, and ``tck`` low, or high after a rising edge. The
run times the second run's flush from the first run, which it measures from
the clock's restart to TREADY's return (3,214 cycles), and captures
BIST_STATUS three cycles before that point. With no faulty macro the fail
bit must be clear, and the second run must then read as passed.

On the design (``signoff run --only lock,design,bench,coverage,mutants``,
coverage, ``test=bist_restart``)::

    [3660.605 ns] first BIST: s_axis_tready back 3214 clk cycles after the clock resumed
    [8274.831 ns] BIST_STATUS captured 3 clk cycles before the second BIST ends: 0x001
    BENCH PASS

With mutant 10 in (mutants check, run of mutant 10)::

    [8274.831 ns] BIST_STATUS captured 3 clk cycles before the second BIST ends: 0x005
    [8274.831 ns] ERROR BIST_STATUS 0x005 in the second BIST's flush shows a fail with no faulty macro
    BENCH FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - before (``pass7``)
     - after
   * - mutants caught, all draw, every run
     - 29 of 30
     - 30 of 30
   * - mutants caught, control draw, every run
     - 17 of 20
     - 17 of 20
   * - mutants caught, all draw, the twelve runs alone
     - 29 of 30
     - 29 of 30
   * - runs in the coverage and mutant checks
     - 16
     - 17
   * - coverage, lines / branches
     - 99.3% / 96.4%
     - 99.3% / 96.4%

The run is one of ``[[extra_bench]]``, so it counts in the coverage and
mutant checks and not at a release, where the twelve runs of the design's
run list bind.

What it shows about the design
------------------------------

The design itself reads 0x001 in that capture: done with pass and fail
clear, while the second run is still going. ``start_pending`` hides the
status from a start until the synchronized done has fallen, but here it was
cleared before the core started. The interface specification now describes
the case and how to avoid it. The RTL is not changed, since any RTL change
needs a full rebuild and sign-off.

Not checked
-----------

The run captures at one point of the flush (three cycles before TREADY
returns). ``make formal-selftest`` runs the free-clock proof on mutant 10 and
on a change of the TAP's Capture-DR exit, and both must differ; no
free-clock proof of equivalence was run for any mutant.
