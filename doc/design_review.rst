Design review
=============

The plan was reviewed before any design work by reviewers who had taken no
part in it and read only the requirements and the plan. Each finding below
came with a failing case, and the plan was changed for each. A second
reading of the plan against the requirements added findings 11 to 13, and
the reports of the layout runs ``route-4`` to ``route-8`` gave findings 14
to 21 and 23, which changed the flow or the hand-off views. After release
1.1 a reading of the clock-tree recovery plan against the released records
and flow gave findings C1 to C5, and runs ``cts-5`` and ``rtl-1f`` gave
finding 24, which changed the RTL. The last column names the testbench run (``+test=NAME`` of the top-level bench)
or the flow run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A reset of one side flips a toggle handshake, so a ``trst_n`` pulse
       after a finished BIST starts it again, and after ``presetn`` or
       ``rst_n`` alone the core's configuration depends on how many writes
       came before.
     - high
     - Level handshakes only. BIST starts on the synchronized rising edge
       of a run bit, and the edge detector is loaded from the synchronized
       level during ``rst_n``. The configuration is sent continuously by a
       four-phase handshake.
     - ``reset_core``, ``reset_apb``, ``reset_tap``, ``reset_all``
   * - 2
     - BIST requested after beat 2 of a snapshot leaves rows 0 to 2 in a
       slot that never becomes readable, or lets March C- zero the slot so
       that the rest of the snapshot lands with the wrong tag.
     - high
     - The stream stops only at a snapshot boundary, and BIST takes the
       macros only when the whole core is idle. The open band's sums stay.
     - ``bist`` (a start in each of the six beats)
   * - 3
     - ``rst_n`` falls just after an edge with TVALID and TREADY high, and
       the synchronously reset TREADY flip-flop lets the source retire a
       beat that the cleared skid buffer drops. ``m_axis_tvalid`` and
       ``apb_pready`` behave alike.
     - high
     - The three handshake outputs are gated by their domain's
       synchronized reset, which asserts at once.
     - ``reset_core``, ``reset_apb``; port budgets in ``func``
   * - 4
     - With one lane, any stall at the end-of-band hand-over makes a
       snapshot take more than 10 cycles.
     - medium
     - A band's first snapshot loads the sums, and the finished sums pass
       to a hand-over register, so the lanes never wait in normal traffic.
     - ``short_bands``
   * - 5
     - Averages of raw sums in 25 fixed-point bits drop 16 bits, so with
       w = 5 a beam stored at 40 whose new sums are 70 never moves while a
       weaker one catches up, and top-k ranks them wrongly.
     - medium
     - Averages are 25-bit floating-point numbers that compare as
       integers, updated in a 51-bit fixed-point word with rounding.
     - ``averaging``; the reference model's self-check
   * - 6
     - At full input rate the lanes idle one cycle in six, so a workload
       that only streams checks the IR drop at too low a power.
     - medium
     - The power window is a phase in which a backlog in the store keeps
       the lanes busy every cycle, marked by FIGURE lines.
     - ``workload`` (lane duty over the window)
   * - 7
     - ``trst_n`` released through a synchronizer leaves this TAP two
       states behind the others on the chip's chain.
     - medium
     - The TAP's flip-flops are reset directly by ``trst_n``.
     - ``reset_tap``
   * - 8
     - The fakeram Liberty's clock-pin energy and leakage are counted by
       the power analysis, so adding the full macro estimates on top
       doubles the macro power.
     - medium
     - ``power.macro_mw`` is the estimate less Liberty's share at the
       workload, and the macro clocks are gated by their access enables.
     - sign-off ``power`` in run ``route-1`` (Liberty gave 1.26 mW for each
       row SRAM and 0.22 mW for each average SRAM)
   * - 9
     - With VDD and VSS bumps alternating at 50 um, each bump serves
       5,000 um2; fed at one point the drop is about 4.9% against 2.4%.
     - medium
     - Each bump feeds its M9 straps over its footprint, and the straps are
       sized for about 2.0%.
     - sign-off ``ir``: run ``route-1`` read 6.1% and missed; with the
       straps and feed points of ``route-3`` it read 1.53% on VDD and
       1.45% on VSS (sign-off ``pass2``), within the limit
   * - 10
     - Only M6 runs horizontally over the left macro column, and the macro
       clock advance is smaller at the fast corner where hold binds.
     - low
     - The write bus crosses on M6 or between the macros; the advance is
       set and reported at the fast corner.
     - run ``route-1``: no global-route overflow, and ``make clock-tree``
       reports the SRAM clocks 56 to 93 ps ahead of the registers at the
       fast corner
   * - 11
     - With the host holding TREADY low, or while a backlog drains at five
       cycles a snapshot, a band's end-of-band snapshot reaches the
       accumulators while the previous band still sits in the hand-over
       register, and its sums overwrite that band.
     - high
     - An end-of-band snapshot waits in the snapshot read register until
       the hand-over register is free and reserves it as it starts.
     - ``backpressure``, ``workload``
   * - 12
     - BIST requested as a snapshot's last beat is accepted sees an empty
       store while the rows are still in the column module, takes the
       macros, and loses the rows; an end-of-band snapshot already in the
       lanes reaches the averager, which then reads test patterns.
     - high
     - BIST waits until every unit is idle: ingest, column pipeline,
       store, lanes, accumulator pipeline, hand-over register, averager,
       top-k selector and report stream.
     - ``bist``
   * - 13
     - After ``rst_n`` alone the first band starts before the configuration
       has crossed from APB, so it runs the core's reset values while APB
       reads back others.
     - medium
     - TREADY stays low after ``rst_n``, and while ``presetn`` is asserted,
       until a configuration has crossed.
     - ``reset_core``, ``reset_apb``
   * - 14
     - The ECO and ``make port-clock`` read the constraints before the
       parasitics, so the port budgets counted from a register 18 ps ahead
       of the routed mean at the slow corner, and their setup reading at
       the sample port was 16.5 ps better than sign-off's.
     - high
     - Every session reads its parasitics first, then the constraints,
       then the parasitics again for the loads that they set.
     - run ``route-5`` (the ECO names its reference register in its log)
   * - 15
     - The tree stage mended the sample port's hold on placement
       parasitics, whose reading of these paths differs from the routed one
       by tens of picoseconds, and the ECO cannot take buffers out: sign-off ``pass3`` read the port at
       -38.5 ps setup with +37.5 ps hold on the same register.
     - high
     - The port's hold gets SLVT buffers, to 15 ps short of the margin at
       the tree stage, where the general repair leaves those paths alone,
       and to the margin in the ECO.
     - run ``route-5``, ``make port-clock`` on its tree stage and routed
       database
   * - 16
     - The tree builder hung the sample port's registers 25 to 35 ps after
       the mean arrival, beyond what the port's window carries.
     - medium
     - Each leaf that clocks them gets a twin beside them, fed from the
       level nearest 10 ps before the mean.
     - run ``route-5`` (the tree stage's log)
   * - 17
     - Scan chains stitched by placement joined flops whose clock paths part
       near the clock pin, which took about 8,000 hold buffers on scan
       inputs.
     - medium
     - After the tree, each chain's flops are put in the order of a walk
       down the tree.
     - ``make hold-buffers`` on run ``route-5`` (52 at the tree stage),
       ``make chain-balance``, ``make netlist-scan``
   * - 18
     - The ECO's route cleared every signal wire and routed the whole design
       again, since the router, given the repaired database with its wires,
       laid new wires over the old ones (2.7 million markers in run
       ``route-3``, 1,275,000 a third of the way through a first pass in run
       ``route-6``). The cause: the extraction in the repair's session
       reorders each net's wire in the database, and the router reads the
       reordered wires with markers all over them (15,473 in a 40 um square
       where the route had left 2). The whole route then moved paths that the
       repair had just mended, by up to 33 ps, and nothing mended them after it.
     - high
     - The ECO extracts in a session of its own that keeps only the SPEF, and
       runs in passes: a full repair with its route, then passes that swap
       threshold voltages, which needs no route, each timed on a new
       extraction at three corners. An incremental route of the repaired
       nets alone then ran, but stopped with DRT-1231 in its third pass, so
       the route after the full repair stays whole.
     - run ``route-6`` (``flow/eco_extract.tcl``, ``flow/eco.tcl``,
       ``flow/eco_swap.tcl``, ``flow/eco_route.tcl``)
   * - 19
     - After cell swaps the timer's own worst-slack figures went stale:
       -1,232.6 ps of setup where a path search read +6.7 ps.
     - medium
     - The ECO reads every slack from a path search.
     - run ``route-6`` (pass 2's log)
   * - 20
     - After the swaps of gates and registers, hold still missed by 4.2 ps
       at the fast corner where every cell of the path was already RVT and
       the capture clock came 98 ps after the launch.
     - high
     - The ECO's swap passes also swap clock cells on the paths that still
       miss: the launching register's clock cells one step slower or the
       capturing register's one step faster, each timed at three corners and
       kept only if the hold misses shrink and setup keeps its floor.
     - run ``route-7`` (pass 2's log, sign-off ``pass6``)
   * - 21
     - The Liberty models were built with the constraints as applied, so
       the driving cell of ``clk`` sat in every arc and the 10 fF output
       load was counted twice: at the fast corner setup at
       ``s_axis_tvalid`` read 20.3 ps better and hold 20.4 ps worse than
       flat timing with the chip's own driver, and outputs 12 ps late. The
       model check held setup alone against a netlist with the same driver,
       so it agreed.
     - high
     - A second session a mode and corner builds the model from the written
       SDC without its ``set_driving_cell`` and ``set_load`` lines, and
       ``make handoff-check`` holds setup, hold and an output delay against
       the full netlist without drivers or load.
     - ``make handoff-check`` and ``make handoff-selftest`` on run
       ``route-7``
   * - 22
     - A run bit that rises as a run ends, before TCK has seen that run's
       done, starts a second run after the TAP has cleared its pending
       start. With TCK stopped across that run, a capture during it shows
       the first run's status.
     - low
     - The interface specification gives the usage rule (raise the run bit
       only after done has been read, and poll until pass or fail). The
       bench run ``bist_restart`` drives the sequence. Since the TAP shows
       only a copy of the status taken once done has settled, a fail bit
       set in the flush (sign-off mutant 11) no longer reaches any output.
     - run ``bist_restart``; ``make formal-mutants`` proves mutant 11
       equivalent at the TAP and BIST controller with free clocks
   * - 23
     - The routed tree of run ``route-7`` read a register skew of 110.4 ps
       (slow corner) and 102.1 ps (fast) against 100 ps. Its late end, the
       accumulator's sixteen gated branches, carries the band-sum paths'
       setup (+6.7 ps); its early end, the ingest's three gated branches
       and the sample port's valid and last registers, came 25 to 45 ps
       before the other registers once routed, with 63 ps or more of
       launch slack.
     - medium
     - The ECO's first pass gives each branch whose earliest register lies
       more than 94 ps below the latest a delay buffer ahead of its gate or
       its early registers, while its latest register and its launches
       have room (``flow/eco_skew.tcl``): four buffers, and the skew reads
       85.7 and 87.0 ps.
     - ``make clock-tree`` on run ``route-8``
   * - C1
     - A retimed RTL lands in ``rtl/`` while the trial flow settings are
       off, so a clean checkout of main builds the new RTL under release
       1.1's tree, which was never signed off.
     - medium
     - Release 1.1 stays buildable from commit 2610a03. Once an RTL change
       lands, main lies between releases and the README says so at its
       top, with each of main's figures naming its run.
     - the README's status from commit d2a4929 on
   * - C2
     - Trials judged at the tree stage with every clock wire modelled as
       M5 on the placement: in ``route-8`` branches read as balanced came
       25 to 45 ps early once routed, which cost 2,755 ECO hold buffers.
     - high
     - Route the clock nets at the tree stage and judge trials on their
       extraction, checked once against ``route-8``'s SPEF.
     - open: no record yet
   * - C3
     - The ECO's first pass clears every signal wire, clock nets included,
       delays clock gates whose captures miss setup and aims its skew step
       at 94 ps, so it can rebuild the late ring.
     - high
     - The ECO keeps the clock nets' wires, bounds its clock changes by the
       plan's skew and the port window, and aims at the plan's figure.
     - open: the ECO is unchanged
   * - C4
     - The hold-buffer figure was misread: 75% is of 4,745 register-launched
       hold paths, not of 9,895 buffers, and about 2,500 buffers serve
       choices that stay, so a 4% target had no footing.
     - medium
     - A target of at most 5%, from a budget per class in the tree plan.
     - the design specification's tree plan (budget 4,950); ``make
       hold-buffers`` and ``make hold-causes`` on the release run are open
   * - C5
     - A release run that rewrites ``runs/signoff.csv`` and rebuilds the
       views fails ``rebuilt`` and ``record`` against release 1.1's files.
     - medium
     - The views and the CSV are committed from a routed run of the final
       flow first; a clean-checkout ``make signoff --record`` then
       rewrites both unchanged, followed by a ``--release`` run.
     - open: no release run yet
   * - 24
     - With the ring's clock gates fed at the register mean (run
       ``cts-5``), the row lanes' paths into the ring tail missed setup by
       up to 21.6 ps at global route: they had lived on the ring's
       lateness, which was also the cause of most hold buffers.
     - high
     - The tail's two adds became carry-select adds (commit d2a4929),
       proved equal to release 1.1's by ``make formal-accumulator``; the
       same paths then meet with 23.6 ps to spare in run ``rtl-1f``.
     - runs ``rtl-1`` and ``rtl-1f``
   * - 25
     - ``presetn`` reached the ``clk`` domain through three asynchronously
       asserted paths, so ``s_axis_tready`` fell between clock edges and the
       source and the core could disagree on a beat. The crossings' own
       reset views asserted at once too, so a STATUS read could mix old bits
       and zeros.
     - high
     - Every reset read by another domain's logic goes through
       ``reset_seen`` at a clock edge; the core accepts beats by the TREADY
       pin register; only ``rst_n`` drops TREADY at once (commit 81875b0).
     - bench runs ``reset_apb`` (a sweep across the clock period) and
       ``reset_config_crossing``; the unit benches of the crossing and the
       sample path
   * - 26
     - A band opened by a UE change or a 3,277th snapshot ran the dropped
       band's configuration, since the ingest took the configuration only
       with no band open.
     - high
     - The ingest follows the accumulator's band decision and keeps a new
       configuration only for a good snapshot (commit 81875b0); the model
       and the framing case follow the same rule.
     - bench runs ``config``, ``framing`` and ``reset_apb``; ``make
       model-check``
   * - 27
     - A BIST_STATUS capture just after ``rst_n`` read 0x001, since the TAP
       captured pass, fail and mask straight from ``clk``.
     - medium
     - The TAP copies the status at the first edge that sees done and shows
       it once done has stayed high for two more edges (commit 81875b0).
     - bench run ``bist`` (12 points, a clean and a failing run); the TAP
       unit bench
   * - 28
     - No sign-off mode timed ``scan_en``, though the flow's exception said
       the shift mode did.
     - medium
     - The shift mode leaves ``scan_en`` free (commit ae9e4a6), and ``make
       scan-enable`` gives the settle time for the integration notes.
     - the shift mode's sign-off timing
