# Sounding beam selector

The beam selector takes the sounding reference signal of a 6 x 10 antenna
array one subcarrier at a time, forms 60 fixed beams with a two-dimensional
DFT (a 10-point column module, six 64x256 row SRAMs and two 6-point row
lanes), sums each beam's power over every UE's sounding band, keeps a running
average per UE and beam in three 256x128 SRAMs, and reports each UE's eight
strongest beams on a 64-bit stream. APB sets the averaging weight and report
depth, and an IEEE 1149.1 TAP starts March C- BIST on all nine macros. It is
one flat block, `beam_selector`, in ASAP7 at 1.125 GHz.

![Cells of the routed block coloured by unit, the nine SRAMs outlined and named](runs/img/units.png)

The routed block of run `patch-1` with its cells coloured by unit
(`make units-picture`, `scripts/units_picture.py`): ingest along the west
edge and the column module north-west, the row SRAMs in two columns with the
snapshot store and crossbar between them, row lane 0 along the south, row
lane 1 and the accumulators in the middle, and the averager's three SRAMs in
the east with top-k and the report north of them. The routed layout of
run `route-8`, drawn from its GDS, is `runs/img/routed.png`.

## Status

Main lies between releases. Release 1.1, commit 2610a03, is the
signed-off design, and it stays buildable from that commit, but it has
four faults that main repairs (81875b0 and ae9e4a6, see RTL freeze
below):

- `presetn` dropped `s_axis_tready` between `clk` edges, so the source
  and the core could disagree on a beat;
- a band opened by a UE change or by a 3,277th snapshot ran the dropped
  band's configuration;
- a BIST_STATUS capture just after `rst_n` asserted read 0x001;
- no sign-off mode timed `scan_en`.

The testbench has a check for each of the three RTL faults that fails on
release 1.1's RTL and passes on main's. Main's RTL also has the ring
tail's carry-select adds. Since 607521e `reset_core` also resets the
core in each cycle in which a band's sums pass to the hand-over register,
and `make bench-injected` shows that run failing on a copy of the RTL
whose hand-over capture flag is left out of `rst_n`
(`tests/cases/bench_injected`).

Main's layout is run `rebuild-1` (`runs/rebuild-1.rst`), made by `make
signoff` from a clean clone of main at 8 threads. The clone began at
d12a027 and was fast-forwarded to 6c450ee, which changes only the patch
route's retry, before the patch stage ran; it rebuilt synthesis to GDS in
4 h 41 min, the ECO's passes and the patch stage included. Its first
sign-off (`--record`) failed only `rebuilt`: three shift models gave their
clocks' timing groups in another order than the committed ones, with the
same content. Since 4d2bb0c `make handoff` writes them in a fixed order.
With the clone at that commit, `make signoff` on the same build read
**SIGNOFF PASS**, 30 checks passing (`rebuilt` 10 of 10, `record` 19 of
19, `electrical` 25 of 25, `clocks` 44 of 44), and every own check
passed, so the target exited 0. Its layout equals that of run `patch-1`
(`runs/patch-1.rst`), databases byte for byte from synthesis to the final
one. The patch stage (`flow/eco_patch.tcl`) runs after the ECO: it
repairs each net over the slew limit on the extraction, which the ECO's
`repair_design` cannot see since it reads no extraction (here the 230 um
net of the `test_mode` inverter, 0.75 ns against 0.32 ns before it),
gives a clock buffer to each port register more than 36 ps ahead of the
clock's mean arrival (twelve registers on seven clock nets, up to 47.4 ps
ahead against sign-off's 44.4 ps), mends the hold that this costs, and
routes only the changed nets. Setup +7.7 ps and hold +5.9 ps in every
mode and corner, worst slew 0.293 ns, port registers within 26.0 ps of
the mean, register skew 69.9 ps (slow) and 58.1 ps (fast), insertion
470.2 ps, 103.81 mW. The views in `views/` and `runs/signoff.csv` are
this layout's. The table below gives release 1.1's figures unless a row
names a run of main.

Release 1.1 is commit 2610a03 (run `release-2`, `runs/release-2.rst`):
one `make signoff SIGNOFF_ARGS=--record` on a clean clone of it, on a
machine that held none of the earlier runs' files, rebuilt synthesis to
GDS, the ECO's passes included, in 4 h 10 min, wrote the hand-off views
and read **SIGNOFF PASS** from the sign-off command, with 29 checks
passing (lock, rebuilt, size, placement, structure, design, grid, bench,
coverage, equiv, macros, lvs, gatesim, crossings, power, parasitics,
electrical, corners, drc, mutants, ir, rtl, slack, exceptions, clocks,
constrained, sdc, routing and goals; `frozen`, `antenna`, `levels`,
`faults` and `record` had nothing to judge), and every one of the
project's own checks passed beside it, `make clock-tree` included
(register skew 85.7 ps at the slow corner and 87.0 ps at the fast one,
against 100 ps). `signoff/pending` is empty. Setup and hold are met in
every mode at every corner: setup +4.9 ps at the slow corner, hold +1.4
ps at the fast one.

The layout is that of run `route-8` (`runs/route-8.rst`), which had run
the same flow's ECO on a detailed route that an earlier clean checkout
had rebuilt: the ECO printed the same figures pass for pass, sign-off
the same figures, and `--record` wrote the same `runs/signoff.csv`. The
commits after 2610a03 add records, a test-case folder's new name and a
report mode, and change neither the RTL, the constraints nor the flow.

Release 1.0 is commit 7bbce04 (run `release-1`, `runs/release-1.rst`):
it read SIGNOFF PASS, but its `make clock-tree` failed on 110.4 ps of
register skew, so release 1.0 is not signed off in full.

The figures below come from run `release-2` and its sign-off, which equal
those of `route-8` and its sign-off `pass8`, unless a row names another
run.

| target | specification | measured | run |
|---|---|---|---|
| 273-PRB symbol, first beat to last report | under 20,000 cycles | 19,759 cycles | `route-8` (bench on RTL) |
| testbench on RTL | 12 runs pass | 12 of 12 (17 of 17 items); 4 more reset runs and `bist_restart` pass in the coverage and mutant checks | `route-8`, `bist-restart` |
| coverage, lines / branches | 90% / 90% | 99.3% / 96.6% (`route-8`: 99.3% / 96.4%) | `make function` in the landing checks of 607521e |
| mutants, all / control | 85% / 70% | main (the draw moves with the RTL): 29 of 30 (96.7%) / 16 of 20 (80.0%) by the twelve runs alone; survivors 11, 95, 96, 97 and 101; 11 and 101 proved equivalent (`make formal-mutants`), 95's proof gave no verdict in 1,200 s beside a detailed route (it had proved equivalent before), 96 and 97 survive. Release 1.1: 29 of 30 / 17 of 20 | `signoff run --only lock,design,bench,coverage,mutants` on 3d7869d (release 1.1: `bist-restart`) |
| setup, routed, every mode and corner | not negative | met, worst +4.9 ps (slow corner, at `ingest.pin_user_q[6]` from `s_axis_tuser[6]`), +129.8 ps (fast), +85.4 ps (typical); `shift` +579.0 ps | `release-2`, as `route-8` (`release-1`: +6.7 ps) |
| hold, routed, every mode and corner | not negative | met, worst +1.4 ps (fast corner, at `accumulator.g_lane[1].g_position[4].sum_q[62]` from `lanes[1].squarer.beam[4].total[21]`), +6.8 ps (slow), +11.1 ps (typical), in every mode | `release-2`, as `route-8` (`release-1`: +2.2 ps) |
| slew, capacitance, fanout | Liberty's limits | met (25 of 25 items) | `release-2` |
| port registers off the mean arrival | at most 44.4 ps | sample port registers -23.0 to +9.7 ps at the slow corner, -9.5 to +9.7 ps at the fast one (`route-7`: -39.3 to +10.0, -23.8 to +10.0) | `make clock-groups` on `release-2` |
| clock tree, insertion / register skew, slow corner | at most 600 ps / 100 ps | 543.4 ps / 85.7 ps; SRAM clocks 34.9 to 76.1 ps and read registers 27.6 to 80.4 ps ahead (`release-1`: 549.6 / 110.4 ps) | `make clock-tree` in `release-2` |
| clock tree, fast corner | at most 600 ps / 100 ps | 355.1 ps / 87.0 ps (`release-1`: 356.6 / 102.1 ps) | `make clock-tree` in `release-2` |
| hold buffers | a few percent of the cells | 9,895 of 116,741 cells (8.5%), of which 314 on scan inputs; `route-7` had 10,294 (8.8%), `route-4` 21,995 (17.1%) | `make hold-buffers` on `release-2` |
| static IR drop at the workload | at most 2.4% per rail | 1.83% VDD (12.8 mV), 1.58% VSS (11.1 mV) | `release-2` |
| power at the workload, typical corner | (reported) | 104.15 mW (the SRAM part is an estimate, from typical-only models) | `release-2` |
| DRC, LVS, gate-level bench, equivalence to synthesis and RTL | pass | pass (`drc`, `lvs`, `gatesim` 24 of 24, `equiv`) | `release-2` |
| detailed-route violations | 0 | 0 (flow route and the ECO's route; the ECO's swaps change no wire) | `release-2` |
| global-route overflow | 0 | 0 | `release-2` |
| placed timing, slow corner, ideal clocks, every mode | WNS no worse than -44 ps | +1.3 ps (`func`, `capture`, `bist`), +570.8 ps (`shift`), TNS 0; hold +12.0 ps | `make mode-timing` on `route-4`'s `3_place.odb`, which `route-5` reused |
| scan chains | 16, within 2% | 16 of 1,251 or 1,252 flops (0.08%), 1 lockup latch, in clock-tree order | `make chain-balance` in `release-2` |
| scan shift through every chain, final netlist | pass | pass, 16 chains, every flop at its place in the chain-order file | `make netlist-scan` in `release-2` |
| BIST through the TAP, final netlist | passes clean, flags each macro | pass, 10 of 10 runs, from the TAP map | `make netlist-bist` in `release-2` |
| no control output unknown after reset | pass | pass | `make netlist-xprop` in `release-2` |
| SLVT share | at most 25% | 14.40% of 116,732 cells | `make slvt-share` in `release-2` |
| instances | about 50,000 (sign-off ceiling 150,000 synthesized) | 106,018 synthesized, 116,732 placed and routed | `release-2` |
| starting utilization | 53% | 52.79% (53.17% with taps), 55.70% routed (56.09% with taps) | `make utilization` in `release-2` |
| die outline | 1.4:1, at most 58,486 um2 | 286.146 x 204.39 um, 58,485 um2 | `release-2` |
| landing checks | about 20 minutes | 1,877 s, 7 of 7 steps pass, from a clean clone of ac1e887 with nothing beside it, on another machine than the earlier figures (flow through placement 1,516 s, `make function` 763 s); 2,005 s from a clean clone of 607521e on the same machine, `make bench-injected` beside it for its first 7 minutes; synthesis took 7 min 44 s and global placement 10 min 57 s of the 1,569 s that the flow through placement took (`make function` 786 s); 1,152 s from a clean clone of 6c450ee beside the detailed route of `rebuild-1`; 1,309 s from a clean clone of aeae2df (main, with the new RTL); 1,254 s from a clean clone of 79b306b beside a sign-off run (1,058 s from c25f969 beside an ECO; 838 s from 81711ce with only the mutant proofs beside it) | `.ci/run` |

`LANES` stays at 2. At `LANES = 1` synthesis gives 88,356 cells, nearer the
estimate of 50,000, but the symbol then takes 32,892 cycles against the
20,000 allowed, so the size estimate is missed by about a factor of two.

## Release 1.2 targets

Release 1.2 is to recover the power and area that the clock tree costs,
with the function unchanged. None of it is built yet: the main column
gives run `patch-1`, which used release 1.1's flow and the patch stage
for the repairs, and whose layout run `rebuild-1` rebuilt from a clean
checkout. The tree plan in the design
specification (Clock tree, Tree plan for release 1.2) gives release
1.1's tree by group, gate and level, the steps, the aims and the
hold-buffer budget by class; its per-group predictions of insertion and
skew are not made yet, and no planned tree has been built.

| figure | release 1.1 (`release-2`) | release 1.2 target | main |
|---|---|---|---|
| hold buffers (`make hold-buffers`) | 9,895, 8.5% of cells | at most 5%, from a budget per class in the tree plan | 6,538 of 114,827 cells, 5.7% (`patch-1`); 5,883 at the tree stage of `rtl-1` (release 1.1's run: 7,044) |
| insertion, slow corner (`make clock-tree`) | 543.4 ps | at most 420 ps | 470.2 ps (`patch-1`, release 1.1's flow and the patch) |
| register skew, slow / fast | 85.7 / 87.0 ps | at most 70 ps at each | 69.9 / 58.1 ps (`patch-1`; the seven sample port registers that the patch delayed had been the earliest, 95.7 ps in `repair-1`) |
| clock network power at the workload, typical corner | 26.8 mW (sign-off `pass6`) | at most 24 mW | 26.86 mW (`patch-1`, sign-off figure `clock_power_mw`) |
| total power at the workload | 104.1 mW | lower, and stated | 103.81 mW (`patch-1`) |
| worst hold, fast corner, every mode | +1.4 ps | at least +4 ps | +5.9 ps (`patch-1`) |
| worst setup, every mode and corner | +4.9 ps | not negative | +7.7 ps (`patch-1`) |
| placed and routed cells | 116,732 | fewer | 114,818 (`patch-1`, `make slvt-share`) |

## Release

Release 1.1 is commit 2610a03, the flow with the ECO's skew step. One
`make signoff SIGNOFF_ARGS=--record` from a clean clone of it made run
`release-2` and is signed off in full: SIGNOFF PASS and every own check.
The hand-off views in `views/` are `route-8`'s, and the sign-off's
`rebuilt` check found the ones that `make handoff` rebuilt in `release-2`
equal to them. `signoff run signoff/beam_selector.toml --release` (the
release bars, with nothing open) on the same database then read SIGNOFF
PASS with 30 checks passing, `record` among them (19 of 19 figures equal
to `runs/signoff.csv`).

Release 1.0 is commit 7bbce04 (run `release-1`). It is not signed off in
full: the sign-off command reads SIGNOFF PASS, and the project's `make
clock-tree` missed the register skew (110.4 ps).

## RTL freeze

The RTL is frozen at commit 35b5336. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Three changes have followed, each with its reason in its commit:
`m_axis_tlast` is loaded only with a beat (d49c24a), since the four-state
simulation of the final netlist showed it unknown after reset; the 41-bit
band-sum adder was split into three carry-select parts (dff0ca3), since it
missed setup after the clock tree of run `route-2`, which did not shorten
the path; and the band-sum add is now split across two cycles, the ring
tail keeping the low part's carry, since sign-off pass2 of `route-3` failed
setup on it by 71.0 ps (see `runs/route-4.rst`); sign-off pass3 of
`route-4` finds that add within setup. After release 1.1 the two adds at
the ring tail became carry-select adds, with no carry chain over 11 bits,
since the row lanes' paths into the tail carried the hold buffers that
the tree's skew between lanes and ring needs and, with the ring's clock
gates brought to the mean, missed setup by 33.7 ps at global route
(`runs/cts-5.rst`, and `make hold-causes`, which puts most hold buffers
on the ring). `make formal-accumulator` proves the new accumulator equal
to release 1.1's for both lane counts. Then three faults were repaired
(81875b0), each with the testbench check that failed in its commit:
every crossing reset now reaches logic of another domain at a clock edge
(`reset_seen`), so `presetn` closes `s_axis_tready` at one of the first
four `clk` edges and a STATUS read never mixes old bits and zeros; the
ingest takes a band's configuration wherever the accumulator opens a
band; and the TAP shows a copy of the BIST status taken once done has
settled. The shift mode now times `scan_en` (ae9e4a6).

## What is closed and what is open

Closed: the specification, interface specification, integration notes and
review table; the reference model and its vectors; the RTL and its
testbench, with a run for each reset test of the requirements; coverage and
mutants, with equivalence proofs of three of the five survivors; constraints
for the four modes and the flow's own set; the flow from synthesis through
placement, scan stitching, the clock tree (gate balance, buffer moves, SRAM
clock buffers, read-register lead, twin leaves for the sample port, chains
in tree order, SLVT hold buffers on the port paths), global and detailed
routing, the ECO on extracted parasitics in passes (extraction in a
session of its own, constraints read after the parasitics as sign-off reads
them, a full repair and route, then threshold-voltage swaps of gates,
registers and, last, clock cells, which need no route, each pass timed at
three corners), the patch after it (slew repair on the extraction, clock
buffers for early port registers, hold, an incremental route), fill and GDS; the power grid; the hand-off views with their
read-back checks (models built without the port drives and loads) and the
test-program files (`make handoff`, `views/`, `test/`); the project's own
checks, each seen to fail on its bad input (`make netlist-selftest`,
`layout-selftest`, `handoff-selftest`, `formal-selftest`); the top bench
against the faults injected by `make bench-injected`; one `make
signoff` from a clean checkout that rebuilds all of it (`release-1`,
`release-2`, and `rebuild-1` for main with the patch stage), and releases
1.0 and 1.1; the register skew, by the ECO's delay buffers on the early
clock branches (`route-8`: 85.7 and 87.0 ps against 100 ps). Setup and
hold are met in every mode and corner (`route-8`); the sample port's
window, which failed sign-off on 66 endpoints in `route-4`, is met since
`route-6`. The ECO's last reading of the routed layout is within 0.3 ps
of sign-off's on the worst paths (setup +5.2 against +4.9 ps, hold +1.4
ps in both).

`signoff/pending` is empty.

Open and not a sign-off item:

- two paths of the patch stage have not run on a layout: the
  threshold-voltage swap for setup (setup stayed above the guard in
  `patch-1` and `rebuild-1`), and the route's DRT-1231 retry, which only a
  probe with a stand-in router has exercised (`runs/rebuild-1.rst`);
- the instance count, 106,018 synthesized and 116,732 placed and routed
  against the estimate of about 50,000 (`LANES = 1` gives 88,356 cells but
  32,892 cycles a symbol);
- hold buffers: 9,895, 8.5% of the cells, against the aim of a few
  percent. Most sit on functional short paths from registers into logic
  (5,417), which the ECO adds to where the routed clock differs from the
  tree stage's estimate (2,755 in the ECO's repair), and 1,536 on the
  ports' paths (1,444 into logic, 92 into scan inputs), which the sample
  port's window needs (`make hold-buffers` on `route-8`;
  `runs/route-5.rst`). `make hold-causes` on `route-8` times the hold path
  behind each of them: every one launched by a register is there for clock
  skew, since clock-to-output alone covers the hold time and uncertainty;
  75% of them are the accumulator's ring and hand-over copies, which see a
  median of 32.0 ps of skew where about 27 ps would meet, between clock
  gates (ICGx1) whose delays follow their wires; and 1,247 meet at both
  corners without their buffers, which the tree stage's and the ECO's
  margins put there (`runs/route-8.rst`). Clock gates one size up
  (ICGx4) made it worse at the tree stage, 10,813 hold buffers against
  7,044, with the accumulator's gated branches 23 to 41 ps later
  (`runs/cts-4.rst`, rejected). The cause is the tree stage's gate
  balance, which lifts those sixteen gates onto one tree net and estimates
  the lift as if that net kept its load: measured, they land 40 to 56 ps
  late instead of some 14 ps early. A feed buffer of their own, at their
  centre and stepped to the mean by measured delay, brought them to -7.6
  to +1.4 ps of the mean (fast corner) and the tree stage's hold buffers
  from 7,044 (6.2%) to 5,364 (4.8%), but global route then missed setup
  by 33.7 ps (the flow's tree: -2.4 ps): the row lanes' paths into the
  ring had lived on the ring's lateness, and other gated branches moved
  earlier once the sixteen clock pins left their nets (`runs/cts-5.rst`,
  rejected). The late ring is thus both the hold buffers' cause and the
  lanes' setup margin; fewer hold buffers there need that margin found in
  the logic first. Main's carry-select adds at the ring tail give the
  lanes' paths into the tail's upper part that margin: with the ring's
  gates fed at the mean they meet setup at global route with 23.6 ps to
  spare, where `cts-5` missed by up to 21.6 ps. Global route still
  missed by 37.4 ps on 470 endpoints, 454 of them on the top-k lists,
  whose gated branches the feed step does not measure, and 6 on the
  tail's low part, whose 11-bit chains are still too long for a ring at
  the mean (`rtl-1f`, `runs/rtl-1.rst`, rejected). With the flow's tree
  the new RTL needs 5,883 hold buffers at the tree stage against 7,044
  (`rtl-1`);
- mutant 96 survives with no better test and no proof. The proof with
  the averager and top-k kept found no invariant in 20 minutes (the
  design specification, Verification), nor did one with the averager
  alone kept. With the averager's update units cut as well, the proof
  finds a difference at their inputs: a core reset while a read of SRAM 0
  is in flight makes the design drop the read data and the mutant load
  it (`96-reset-free`, `make formal-selftest`); with the core reset held
  inactive the two are equal there (`96-reset-held`, `make
  formal-mutants`). That the update units never use the dropped read is
  not proved, and no test has shown the difference at the block's
  outputs. By reasoning, not proof: every band reads each word of SRAM 0
  before the update units take it, and a reset clears the word pipeline,
  so the dropped word could only be used where a BIST write took the
  place of a band's read; the BIST starts only after the whole core has
  been idle, which a proof that cuts the other units cannot know, so such
  a proof must keep nearly all of the block. Signal correspondence over
  20 frames on the averager and top-k (`yosys-abc`, `&scorr -F 20`) did
  not finish in 40 minutes;
- a run bit raised while a run ends, before TCK has seen that run's
  done, with TCK stopped across the next run, leaves BIST_STATUS showing
  the first run's status during the second (`bist_restart`; the interface
  specification gives the usage rule that avoids it);
- mutant 97 (the status sender's settle count stuck at done) survives
  with no better test: only a core reset that cuts a status request,
  with a `pclk` edge within the 32 cycles after it, could show it, and a
  zero-delay simulation captures the reloaded word whole;
- the unit benches do not cover a status sender with `SETTLE_CYCLES`
  above zero under short core resets, and a receiver reset shorter than
  two sender periods can pass the crossing bench's delivery bound
  (`tb/unit/control.mk`);
- the four reset runs added for the requirements' reset tests and
  `bist_restart` run in the coverage and mutant checks but not in `bench`,
  which takes the 12 runs of the design's run list;
- the Liberty models leave out sign-off's 5% derates, and an output's
  delay in them grows with load without the block's wire to the pin
  (`views/README.rst`);
- the ECO's later passes never run a full repair: a second route of the
  whole design would move the paths again, and the incremental route of
  the repaired nets alone stopped with DRT-1231 in its third pass
  (`runs/route-6.rst`), and on `route-8` it stopped so twice more, each
  time on another register that the repair had not touched, even with the
  last one's net cleared (`runs/route-8.rst`). The ECO's first pass
  therefore still routes the whole design again (80 min in `route-8`).
  The last hold margin is thin (+1.4 ps against the ECO's guard of 4 ps,
  on a ring register of the accumulator fed by a row lane);
- the tree builder's result depends on the thread count, so the flow's
  `FLOW_CORES` of 8 must not change (`runs/cts-3.rst`);
- the landing checks take 838 s alone (81711ce), within the aim of about
  20 minutes, and took 1,058 s (c25f969) and 1,451 s (e2a48fe) beside an
  ECO: the flow through placement takes 690 to 1,200 s of it at 4
  threads, as the machine is loaded. From a clean clone of ac1e887, on
  another machine and with nothing beside them, they took 1,877 s, over
  that aim: the flow through placement took 1,516 s and `make function`
  763 s (607521e: 2,005 s, with synthesis 7 min 44 s and global
  placement 10 min 57 s).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, integration notes (`integration.rst`), review table |
| `rtl/` | SystemVerilog, one module per file; top `beam_selector` |
| `model/` | bit-exact reference model, its self-check, the vector generator |
| `tests/cases/` | testbench vectors written by the generator, and the bad inputs of the own checks |
| `tb/` | top-level testbench, own SRAM models, unit benches, netlist simulations, mutant equivalence proofs (`tb/formal/`) |
| `constraints/` | SDC by mode, clock and interface (ps, fF), and the flow's set `flow.sdc` |
| `flow/` | flow settings and Tcl hooks on OpenROAD-flow-scripts |
| `handoff/` | scripts that write and read back the hand-off views |
| `views/` | the committed LEF abstract and Liberty timing models (generated by `make handoff`) |
| `test/` | the TAP map for the chip's test program |
| `scripts/` | own checks and reports on the layout, pictures, the bump feed points |
| `signoff/` | sign-off configuration, locked limits, crossing and structure entries, open items |
| `runs/` | table of runs, records of the runs that decided something, the chain order, `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`
and ABC, Verilator, Icarus Verilog, KLayout with its Python module and
Python 3 with NumPy. A routed run needs about 45 GB of memory in detailed
routing and in the ECO's route. At 8 threads, `make signoff` from a clean
checkout took 5 h 28 min: 4 h 41 min to GDS, the patch stage's hour
included, 10 min for the views and 38 min for sign-off with the own checks
beside it (run `rebuild-1`).

## Use

| command | does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model self-check, vectors equal to the generator's, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, `signoff run --early` on the placed database and `make layout-selftest`, in two lanes of four threads (838 s from a clean clone of 81711ce) |
| `make function` | `signoff run signoff/beam_selector.toml --only lock,design,bench,coverage,mutants` |
| `make synth` ... `make final` | flow stages (`place`, `cts`, `grt`, `eco`, `route`, `final`), each restarted only when its inputs' content changes; `eco` is the ECO's passes, and `route` ends with the patch on their result (slew repair, port-window clock buffers, hold, and a route of the changed nets) |
| `make signoff [SIGNOFF_ARGS=--record]` | the layout to GDS, the hand-off views (4 jobs), then `signoff run` with the own checks beside it; fails if any of them fails |
| `make handoff` | GDS, LEF abstract, Liberty models (func, shift, capture at three corners), netlists, SPEF and SDC into `build/handoff/`, and the test-program files into `build/handoff/test/` |
| `make handoff-check`, `handoff-selftest` | each view read back; the checks on their bad inputs |
| `make handoff-commit` | copies the built LEF and Liberty into `views/` |
| `make netlist-scan`, `netlist-xprop`, `netlist-bist` | scan shift (from the chain-order file), four-state reset and BIST (from the TAP map) simulations of the final netlist |
| `make chain-balance`, `slvt-share`, `utilization`, `clock-tree` | own layout targets on the final database |
| `make netlist-selftest`, `layout-selftest` | each own check on its bad input |
| `make bench-injected` | the top bench on the RTL and on copies with one listed fault each (`tests/cases/bench_injected`): each fault's run must pass on the RTL and fail on its copy (about 8 min, two Verilator builds) |
| `make formal-mutants`, `formal-selftest` | equivalence proofs of mutants 95, 101 and 11 (11 with free clocks), and of mutant 96 at the averager's pins with the core reset held; the same proof must find mutant 16 (on `clk`), mutant 96 with the core reset free, and a TAP change with free clocks |
| `make formal-accumulator`, `formal-accumulator-selftest` | equivalence proof of the accumulator against release 1.1's source (from git, commit 2610a03), at two lanes and one; the self-test proves a copy with a wrong add and must find the difference |
| `make clock-plan [LAYOUT_ODB=... GROUPS_SPEF=...]` | the clk tree's sinks by group and gate, its gates, its levels with masters, wire by layer and non-default rules, and the insertion at both corners (a report) |
| `make port-clock [CHECK_ODB=... CHECK_SPEF=...]` | clock arrival and timing at the sample port's input registers, fast and slow corners (a report) |
| `make hold-buffers [HOLD_ODB=...]` | hold buffers by the cell that starts each chain and the pin it feeds (a report) |
| `make hold-causes [LAYOUT_ODB=... GROUPS_SPEF=... CAUSE_CORNER=...]` | the hold path into each register behind the hold buffers at one corner, split into skew, hold time and uncertainty, and clock-to-output and logic (a report; with `GROUPS_SPEF=` empty it reads a tree before routing, wires estimated from the placement) |
| `make clock-groups [LAYOUT_ODB=... GROUPS_SPEF=...]` | clock latency by group of registers at each corner on the routed layout, or with `GROUPS_SPEF=` on a tree stage's database from the placement (a report) |
| `make units-picture [ODB=...]` | the picture above |
| `make check-floorplan`, `make early` | floorplan and scan targets, and `signoff run --early`, on the placed database |
| `make cases` | rewrites `tests/cases/` from the model |
