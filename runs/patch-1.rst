patch-1: the slew limit and the port window mended on run repair-1's routed layout
==================================================================================

Run ``repair-1`` read SIGNOFF FAIL on two checks that release 1.1 had
passed: ``electrical`` (slew) and ``clocks`` (the port window). Both
were mended by a new flow stage on its routed database, the patch
(``flow/eco_patch.tcl`` and ``flow/eco_patch_route.tcl``, commit
20b8c23), which runs after the ECO's passes. The run is ``make final``
in the main checkout at the pinned 8 threads, on ``repair-1``'s build:
every stage up to the ECO was up to date by content, so make ran only the
patch, the final report and the GDS. The ECO's result, which the flow
now names ``5_5_eco.odb``, was copied by hand from ``repair-1``'s
``5_route.odb`` (byte for byte the ECO's last database,
``5_5_eco_2.odb``), since the flow before 20b8c23 wrote it under that
name.

Causes
------

Slew. The net from the ``test_mode`` inverter (INVx1 ``_128403_``) to
the reset bypass multiplexers runs 230 um, from (143, 144) to (273, 44)
um, and carries 39.4 fF of wire. Its far pins read 0.75 ns at the slow
corner against 0.32 ns. The flow's own timer reads the same miss on the
extraction under the flow's constraints, with ``test_mode`` held at 0 or
free. The ECO's ``repair_design`` reads no extraction: it falls back to
wire-load models (EST-0027), and so it passes a wire that the routed
layout makes too long for its driver. Why the repairs before routing left
this net was not read: the tree stage's and global route's databases of
``repair-1`` were overwritten (see ``runs/repair-1.rst``).

Port window. Sign-off counts as port registers the captures of paths
from input ports that are not clocks and the launches of paths to output
ports (337 of ``clk`` in ``func``). Besides the sample port, that takes
in the chains' first and last flops, fed from ``scan_in`` and feeding
``scan_out``, among them SRAM read registers. Ten were more than 44.4 ps
ahead of the mean at the slow corner:

- seven sample port registers (``ingest.pin_data_q[122]``, ``[123]``,
  ``[127]``, ``[132]`` to ``[135]``, 45.0 to 45.3 ps ahead) on the twin
  leaf ``port_clock_buffer_15``, which the tree stage hung one level above
  the other twins by its estimate of the clock wires (the twin of
  ``pin_data_q[120]`` hangs a level lower and reads 19.8 ps late);
- three read registers at the ends of chains:
  ``averager.g_sram[2].memory.rdata[70]`` (47.4 ps) and
  ``store.g_row[0].sram.read_word_q[10]`` and ``[17]`` (46.8 ps), on
  read-clock branches two levels deep.

So the check counts the right registers; they stood on early branches.

The patch
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - reading
   * - extraction of the ECO's result
     - 2 min
     -
   * - slew: the resizer's net repair, on the placement's estimate, of
       each net over the limit on the extraction
     - part of 8 min
     - 1 net: ``_128403_`` INVx1 to INVx3 and two repeaters; no pin over
       the limit by the estimate
   * - port window: a clock buffer (BUFx4) for the registers of a clock
       net more than 36 ps ahead of the mean at any corner
     -
     - 12 registers on 7 clock nets, 7 buffers; port registers then from
       -25.9 to +23.7 ps of the mean by the extraction of the rest
   * - hold at the delayed captures
     -
     - fast corner -1.5 ps after the buffers; 7 SLVT buffers at the
       sample port, 3 hold buffers (scan inputs of read registers and a
       port input): +6.0 ps fast, +8.6 ps slow, +10.2 ps typical; setup
       +7.0 ps slow, unchanged
   * - legalisation of new and resized cells, wires of 38 changed nets
       cleared, incremental global route
     -
     -
   * - detailed route of those nets, every other wire kept
     - 51 min (detailed route 44.5 min, peak 42.0 GB)
     - 369 markers after the first pass, 7 after the fourth, 0 after the
       fifth; no DRT-1231
   * - final report, fill, GDS, hand-off views
     - 19 min
     -

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (views rebuilt and committed first)
read SIGNOFF FAIL with 27 checks passing, and ``electrical`` and
``clocks`` failing on one item each: the pending rows, under which nothing
failed any more ("remove the row"). Every other item of both passed. The
own checks beside it passed (``netlist-scan`` 16 chains,
``netlist-xprop``, ``netlist-bist`` 10 of 10, ``chain-balance``,
``slvt-share`` 13.39% of 114,818 cells, ``utilization`` 55.57%,
``clock-tree``)::

    figures: setup_slack_ns=0.007655 hold_slack_ns=0.005911 power_mw=103.81 synth_cells=1.0744e+05
    pass slew/func/SS: 0 pins over; worst _127877_/A2 0.2835 ns (at most 0.32)
    pass slew/func/FF: 0 pins over; worst _127877_/A2 0.2934 ns (at most 0.32)
    pass port_skew/func/SS/clk: 0.025966 ns (at most 0.044444) ... 0 of 337 port registers over
    pass port_skew/func/FF/clk: 0.023626 ns (at most 0.044444) ... 0 of 337 port registers over
    clk  20023 sinks  min 365.5  mean 425.8  max 470.2  skew 69.9 ps (func, slow)
    clk  20023 sinks  min 210.7  mean 261.8  max 295.9  skew 58.1 ps (func, fast)
    SIGNOFF FAIL beam_selector (not signed off): 27 passed; failed: clocks, electrical

The two rows were taken out of ``signoff/pending`` and ``make signoff``
ran again on the same layout, comparing its figures with the
``runs/signoff.csv`` that the first run had written:

``SIGNOFF PASS beam_selector: 30 passed; not applicable: frozen, antenna,
levels, faults``, with ``record`` 19 of 19 (every figure equal to the
first run's), ``electrical`` 25 of 25 and ``clocks`` 44 of 44, and every
own check passed beside it, so the target exited 0. The layout was not
rebuilt from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``repair-1``
     - ``patch-1``
   * - worst slew, any mode and corner
     - 0.7535 ns (4 pins over 0.32 ns)
     - 0.2934 ns (fast corner), none over
   * - port registers off the mean, slow / typical / fast
     - 47.4 / 39.1 / 34.4 ps (10 over 44.4 ps at the slow corner)
     - 26.0 / 22.0 / 23.6 ps
   * - worst setup / hold
     - +7.9 / +6.1 ps
     - +7.7 / +5.9 ps
   * - register skew, slow / fast (``make clock-tree``)
     - 95.7 / 60.5 ps
     - 69.9 / 58.1 ps; the slow figure fell because the earliest
       registers were the seven sample port registers that the patch
       delayed
   * - clk insertion, slow corner
     - 470.2 ps
     - 470.2 ps
   * - power at the workload
     - 103.80 mW
     - 103.81 mW
   * - placed cells (``make slvt-share``)
     - 114,799
     - 114,818 (+19: 2 repeaters, 7 clock buffers, 10 hold buffers)
