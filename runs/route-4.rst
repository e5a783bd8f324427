route-4: the band-sum add across two cycles, from synthesis to GDS
==================================================================

The fourth run takes the RTL in which the 41-bit band-sum add is split
across two cycles (the ring tail keeps the low part's carry, and the
hand-over register copies the finished sums from the ring one cycle after
a band's last step) through every stage in ``build/flow`` (``make final``),
with the flow of ``route-3`` and three changes: a chain of four BUFx4f
buffers from the ``test_mode`` pin to its loads (``flow/port_buffers.tcl``,
in the clock-tree hook), a second hold pass at the tree stage, and an ECO
hold margin of 8 ps in place of 2, with a second hold pass in the ECO as
well (added after the first try, below).

The first try stopped in the ECO's route, when its machine was replaced
and the build folder went with it. The run was then made again from
synthesis, from the same RTL (commit 50b4741) and flow scripts, with the
ECO's second hold pass added (commit fc2fc93). Synthesis, placement, the
tree and global route gave the same figures as the first try, to the
last digit quoted below (``make mode-timing``, ``make check-floorplan``
and ``make slvt-share`` on the new ``3_place.odb``; the tree stage's
hold-pass counts and the global-route figures from their logs).

Why the add was split
---------------------

Sign-off pass2 of ``route-3`` failed setup by 71.0 ps at the slow corner on
40 endpoints, all on the band-sum add from the squarers' ``total``
registers and the ring head into the ring tail and the hand-over register.
Synthesis mapped the 41-bit add, written as three carry-select parts, as
one chain of 18 to 20 cells (712.8 ps with no wires), and a Kogge-Stone
version as another (742.8 ps). The ring gives the room: a group leaves the
tail and returns to the head only after four more steps, so the tail now
adds bits 20:0 and bits 40:21 side by side and keeps the low part's carry,
which is added into bits 40:21 as the group moves on. The hand-over copy
can no longer take the tail's input at the last step, so it takes every
position's registers one cycle later, each group made whole.

What it cost: 12 carry flip-flops and a 20-bit increment per lane and row,
one clock gate for the band's tag, and one cycle of report latency. The
sustained 273-PRB symbol now takes 19,759 cycles from first beat to last
report (19,758 before; the limit is 20,000), the bench's 17 items, coverage
and mutants pass as before (``make function``: mutants 29 of 30 and 17 of
20, the same four survivors), and the accumulator's unit bench, whose cycle
model now fills the hand-over register one cycle later, passes for both
``LANES`` values (``make -f tb/unit/back.mk beam_accumulator_lanes2
beam_accumulator_lanes1``).

Placement
---------

``make mode-timing`` on ``3_place.odb`` (slow corner, ideal clocks,
placement parasitics, scan flops and clock gates in, 5% derate and 27 ps
uncertainty):

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - ``func``
     - +1.3
     - 0.0
     - ``s_axis_tready`` (port budget)
   * - ``shift``
     - +570.8
     - 0.0
     - ``apb_prdata[27]``
   * - ``capture``
     - +1.3
     - 0.0
     - ``s_axis_tready``
   * - ``bist``
     - +1.3
     - 0.0
     - ``s_axis_tready``

The worst hold slack is +12.0 ps in every mode. The worst register-to-
register path in ``func`` has +68.2 ps (into ``ingest.framing_error``). The
ring tail's sums have +99.0 ps and its carries +111.0 ps, where ``route-3``'s
placement read -104.3 ps on the same registers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - synthesized cells, ``LANES = 2``
     - 106,027
     - synthesis report
   * - placed standard cells
     - 111,627 with taps; 104,153 without taps, fill and macros
     - ``make mode-timing``, ``make slvt-share``
   * - utilization
     - 53.0% (29,896 um2 of cells, taps and macros in 56,385 um2 of core)
     - ``make check-floorplan``
   * - SLVT share
     - 14.60% of 104,153 cells (at most 25%)
     - ``make slvt-share`` on ``3_place.odb``
   * - scan flops
     - 20,028, with 76 asynchronous-reset flops off the chains
     - ``make check-floorplan``

Clock tree
----------

The stage first stopped in its hook: the port-buffer script is
sourced inside a procedure and did not see its own settings. With that
mended, the stage built the tree and the gate balance (56 tree buffers
moved onto their loads, 9 SRAM clock buffers, 8 registers taken off upper
tree nets, 74 delay buffers ahead of early gates; ungated registers at
518.6 to 582.3 ps, slow corner, placement parasitics, worst gated branch
-66.6 ps) and put the four ``test_mode`` buffers at 56 to 225 um from the
pin.

Its one hold pass (10,972 buffers) left -91.7 ps and 33.1 ns of hold TNS
over the 11,038 endpoints that had missed, at scan inputs behind the SRAM
read registers, which the tree clocks early on purpose, and at input-port
registers. The hook now runs a second pass, which added 6,309 buffers and
left -5.4 ps (TNS -58 ps) at ``ingest.pin_data_q``. Setup after the tree:
-33.2 ps, on the top-k lists behind their clock gates.

Global route
------------

The repair at global route (slew and load margins, then setup) started
from -69.5 ps on 639 endpoints (the top-k lists and ``ingest.row_data``)
and ended at +0.1 ps (63 buffers, 137 cells resized). After the whole
reroute: no overflow (15.66% of the tracks), setup -1.4 ps and hold
-25.5 ps on global-route parasitics, against -67.1 ps setup in
``route-3``.

Detailed route
--------------

The flow's router ended with no marker after seven passes (33,395 after
the first), in 98 minutes at 8 threads on the second machine (68.5 on the
first), with a peak of 45.6 GB.

ECO
---

On parasitics extracted from the routed wires (``5_4_eco.log``), setup
had +7.8 ps and hold -42.8 ps before the repair. The gate-delay step found
no branch that missed setup, so it inserted nothing. ``repair_design``
put 2 buffers on 2 nets over the slew margin, and the hold repair found
4,425 endpoints under its 8 ps margin and inserted 4,775 buffers. It ended
at +2.19 ps. The second hold pass then found 28 endpoints under the margin
and inserted nothing: they are the input registers of the sample port
(``ingest.pin_user_q`` and ``ingest.pin_data_q``, +2.19 to +5.69 ps at the
fast corner), whose paths start at the port and already carry two or
three hold buffers. The log does not say why the repair stopped there;
the port's setup budget is the likely bound, but that was not read. The
second pass is kept, since it costs nothing, but it did not do here what
it was added for. 9,305 nets whose pins had
changed or moved lost their wires, and the ECO route then routed all
121,375 signal nets again from their guides.

The sample port's registers
---------------------------

Why the repair stopped there was read afterwards on the tree stage's
database (``make port-clock CHECK_ODB=.../4_cts.odb``, on the third
build of this run: placement parasitics, clock wires on M5 as in the
stage). The ports count from the register nearest the mean clock arrival
(an averager write register, behind its SRAM's request gate). The sample
port's input registers hang on the tree of ungated registers, whose
upper levels carry long wires:

.. list-table::
   :header-rows: 1

   * - corner
     - reference register
     - ``ingest.pin_data_q[63]``
     - offset
   * - slow
     - 522.4 ps
     - 503.3 ps
     - 19.1 ps early
   * - fast
     - 277.1 ps
     - 356.8 ps
     - 79.7 ps late

The routed database gives the same picture (``make port-clock
CHECK_ODB=.../6_final.odb CHECK_SPEF=.../6_final.spef``, the flow's
extracted parasitics at both corners): the reference register at 453.0 ps
slow and 242.4 ps fast, ``ingest.pin_data_q[84]`` at 434.5 ps and 316.9 ps,
18.5 ps early and 74.5 ps late; the worst hold there is +3.3 ps and the
worst setup -22.0 ps (``ingest.pin_data_q[121]``), against sign-off's
-38.5 ps on the same register below.

Cells speed up at the fast corner by about half, wires hardly at all, so
the wire-heavy branch moves 99 ps against the reference between the
corners. At the fast corner hold needs that 80 ps plus 8 ps of uncertainty
and 5 ps of hold time in the data path; at the slow corner the same path
has 311 ps of budget less the early clock, uncertainty and setup time.
Five hold buffers (BUFx2, about 12 ps fast and 30 ps slow each) leave
-10.9 ps of hold and -6.6 ps of setup on the sample port at that stage,
so no buffer fits either way: the port's setup and hold window is closed
by the branch, not by the repair. The next step is a clock branch for
these registers that tracks the reference at both corners (fewer long
wires on it, or a gate like the other branches' ahead of it), checked
with ``make port-clock`` after the tree stage. A smaller lever on the
data side is the threshold of the hold buffers: in the kit's Liberty a
BUFx2 is 1.90 times slower at SS than at FF in RVT and 1.67 times in
SLVT, so SLVT hold buffers would cost about an eighth less setup for the
same hold; the port's paths use mostly RVT ones.

Sign-off run pass3
------------------

The third build of this run (same RTL, same flow scripts, the same
figures at every stage to the last digit quoted above; the flow's
detailed route 65 minutes and the ECO route 74, on the third machine) reached ``6_final`` at 11:43,
and ``signoff run signoff/beam_selector.toml -j 8 --record --out
build/signoff/pass3`` judged it in 54 minutes. It ended in SIGNOFF FAIL:
26 checks pass, ``slack`` stays open under its pending row, and
``electrical`` failed only because nothing failed under its pending row
any more. That row is removed with this record, and the ``slack`` row now
gives this run's figures.

.. list-table::
   :header-rows: 1

   * - check
     - before (``pass2``, ``route-3``)
     - after (``pass3``, ``route-4``)
   * - setup, slow corner, ``func``, ``capture``, ``bist``
     - -71.0 ps on 40 endpoints (TNS -1,007 ps), the band-sum adder
     - -38.5 ps on 66 endpoints (TNS -494 ps), all at the sample port's
       input registers (``s_axis_tdata[121]`` into
       ``ingest.pin_data_q[121]``); the band-sum add meets setup
   * - hold, every mode
     - -2.4 ps on 13 endpoints at the fast corner
     - -3.7 ps on 1 endpoint at the fast corner
       (``lanes[1].squarer.beam[0].total[27]`` into
       ``accumulator.g_lane[1].g_position[4].sum_q[232]``)
   * - slew over 0.32 ns
     - 6 pins, all on the ``test_mode`` net, worst 0.464 ns
     - none; worst 0.273 ns at the slow corner
   * - clock-pin slew, typical corner (at most 60 ps)
     - 29.9 ps
     - 22.1 ps
   * - port registers off the mean clock arrival (at most 44.4 ps)
     - pass
     - pass; worst 36.2 ps at the slow corner (``m_axis_tdata[32]``)
   * - static drop at the workload (at most 2.4%)
     - 1.53% VDD, 1.45% VSS
     - 1.90% VDD, 1.66% VSS
   * - power at the workload, typical corner
     - 102.2 mW (SRAMs 24.0 mW, clock 26.1 mW)
     - 104.2 mW (SRAMs 24.0 mW, clock 26.3 mW)
   * - cells placed, utilization
     - 122,197, 56.85% with taps
     - 128,752, 57.62% with taps
   * - DRC, LVS, routing, gate-level bench, equivalence
     - pass
     - pass

The sample port's setup miss is the other face of the hold repair read in
the section above: on the worst path eight hold buffers and the input
buffer take 263 ps at the slow corner between the pin and the register,
and sign-off's reference register, on another branch of the same tree,
is clocked 35 ps after the sample port's register, with the 5% derates
on both. The ECO read +7.8 ps of setup before its repair, and its hold
repair keeps its own setup reading above zero; sign-off reads the port
38.5 ps worse, with its own reference register and extraction. Where the
two readings part was not read. The one hold
miss, 3.7 ps, lies where the ECO had repaired to its 8 ps margin: the
whole-design route after the repair gave other wires.

The run's summary (``build/pass3.log``, the pending row's text shortened):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  bench        17 of 17 items passed, 96 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 584 s
   PASS  crossings    14 of 14 items passed, 705 s
   PASS  gatesim      24 of 24 items passed, 959 s
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  power        5 of 5 items passed, 1360 s
   PASS  macros       11 of 11 items passed, 1398 s
   PASS  parasitics   3 of 3 items passed, 1481 s
   FAIL  electrical   25 of 26 items passed, 1482 s
           fail pending/*: nothing fails under the pending row beam_selector:electrical: remove the row
   OPEN  slack        83 of 90 items passed, 1493 s
           fail setup/func/SS: -0.038528 ns (at least 0), s_axis_tdata[121] to ingest.pin_data_q[121]$_DFF_P_/D; 66 of 42165 endpoints miss, by 0.494 ns in all [open: the slack row]
           fail hold/func/FF: -0.003727 ns (at least 0), lanes[1].squarer.beam[0].total[27]$_DFF_P_/QN to accumulator.g_lane[1].g_position[4].sum_q[232]$_DFF_P_/D; 1 of 42158 endpoints miss, by 0.003727 ns in all [open: the slack row]
           fail hold/shift/FF: -0.003727 ns (at least 0), lanes[1].squarer.beam[0].total[27]$_DFF_P_/QN to accumulator.g_lane[1].g_position[4].sum_q[232]$_DFF_P_/D; 1 of 42161 endpoints miss, by 0.003727 ns in all [open: the slack row]
           fail setup/capture/SS: -0.038528 ns (at least 0), s_axis_tdata[121] to ingest.pin_data_q[121]$_DFF_P_/D; 66 of 42165 endpoints miss, by 0.494 ns in all [open: the slack row]
           fail hold/capture/FF: -0.003727 ns (at least 0), lanes[1].squarer.beam[0].total[27]$_DFF_P_/QN to accumulator.g_lane[1].g_position[4].sum_q[232]$_DFF_P_/D; 1 of 42158 endpoints miss, by 0.003727 ns in all [open: the slack row]
           fail setup/bist/SS: -0.038528 ns (at least 0), s_axis_tdata[121] to ingest.pin_data_q[121]$_DFF_P_/D; 66 of 42156 endpoints miss, by 0.494 ns in all [open: the slack row]
           fail hold/bist/FF: -0.003727 ns (at least 0), lanes[1].squarer.beam[0].total[27]$_DFF_P_/QN to accumulator.g_lane[1].g_position[4].sum_q[232]$_DFF_P_/D; 1 of 42149 endpoints miss, by 0.003727 ns in all [open: the slack row]
   PASS  corners      17 of 17 items passed, 1493 s
   PASS  drc          3 of 3 items passed, 1513 s
   PASS  ir           2 of 2 items passed, 1659 s
   PASS  rtl          6 of 6 items passed, 1722 s
   PASS  exceptions   3 of 3 items passed, 2994 s
   PASS  clocks       44 of 44 items passed, 2994 s
   PASS  constrained  33 of 33 items passed, 2994 s
   PASS  sdc          40 of 40 items passed, 2995 s
   PASS  routing      6 of 6 items passed, 3066 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=19759 bench_power_from_ns=7564.7 bench_power_to_ns=8698 bench_lane_duty_pct=100 synth_cells=1.0602e+05 die_area_um2=58485 core_area_um2=56385 cell_area_um2=18721 wire_length_um=6.5038e+05 power_mw=104.18 period_ns=0.88889 setup_slack_ns=-0.038528 hold_slack_ns=-0.003727 timed_endpoints=1.6936e+05 exceptions=24 excepted_endpoints=2541 max_delays_ns=10.889
   SIGNOFF FAIL beam_selector (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the final database all pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make netlist-xprop``
     - pass: no control output unknown in the 600 ``clk`` cycles after
       the last reset
   * - ``make netlist-scan``
     - pass, 16 chains at their ScanDEF lengths (1,508 shift cycles)
   * - ``make netlist-bist``
     - pass on clean models, and each of the nine stuck macros named (10
       of 10 runs)
   * - ``make chain-balance``
     - 16 chains of 1,251 or 1,252 flops (0.08%), 20,026 scan flops, one
       lockup latch
   * - ``make slvt-share``
     - 12.01% of 128,752 cells
   * - ``make utilization``
     - starting 52.79% (53.17% with taps), final 57.23% (57.62% with taps)
   * - ``make clock-tree``
     - slow corner: insertion 514.0 ps, register skew 92.2 ps, SRAM clocks
       28.5 to 70.9 ps and read registers 28.7 to 73.3 ps ahead of the
       mean; fast corner 343.9 ps and 93.2 ps; every mode passes

What is still open
------------------

- Setup at the sample port, -38.5 ps: its registers' clock branch moves
  99 ps against the port's reference between the corners (section above),
  so hold at the fast corner and setup at the slow one cannot both be
  met by buffers in the data path. The next step is that branch, at the
  tree stage, checked with ``make port-clock`` before routing.
- Hold of 3.7 ps on one endpoint at the fast corner, after the ECO's
  whole-design route.
- The tree stage and the ECO together inserted about 22,000 hold buffers
  (10,972 and 6,309 at the tree, 4,775 in the ECO), largely for the same
  corner-to-corner movement of branches against each other; the register
  skew reads 92 to 93 ps against the 100 ps budget.
- The instance count: 106,027 cells synthesized, 128,752 placed, against
  the estimate of about 50,000.
