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

The routed block of run `route-5` with its cells coloured by unit
(`make units-picture`, `scripts/units_picture.py`): ingest along the west
edge and the column module north-west, the row SRAMs in two columns with the
snapshot store and crossbar between them, row lane 0 along the south, row
lane 1 and the accumulators in the middle, and the averager's three SRAMs in
the east with top-k and the report north of them. The routed layout of the
same run, drawn from its GDS, is `runs/img/routed.png`.

## Status

The design is **not signed off**. Run `route-4` took the RTL of commit
50b4741 with the flow scripts of fc2fc93 through scan stitching, the clock
tree, routing, the ECO on extracted parasitics, fill and GDS, and the
sign-off run `pass3` judged it: SIGNOFF FAIL. 26 checks pass (lock, size,
placement, design, structure, bench, grid, coverage, equiv, lvs,
crossings, gatesim, mutants, power, macros, parasitics, corners, drc, ir,
rtl, clocks, constrained, exceptions, sdc, routing and goals), and
`frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` had
nothing to judge. `electrical` passed every item of its own and failed
only on the pending row left from `pass2`, which is removed with this
record. One check stays open, `slack`, in `signoff/pending` with its
figure. Each of the project's own checks passes. The figures below come
from `route-4` and `pass3` unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| 273-PRB symbol, first beat to last report | under 20,000 cycles | 19,759 cycles | `pass3` (bench on RTL) |
| testbench on RTL | 12 runs pass | 12 of 12 (17 of 17 items) | `pass3` |
| coverage, lines / branches | 90% / 90% | 99.27% / 96.45% | `pass3` |
| mutants, all / control | 85% / 70% | 29 of 30 / 17 of 20 | `pass3` |
| setup, slow corner, routed | not negative | -38.5 ps on 66 endpoints in `func`, `capture` and `bist` (TNS -494 ps), all at the sample port's input registers | `pass3` |
| hold, routed, every mode and corner | not negative | -3.7 ps on 1 endpoint at the fast corner | `pass3` |
| slew, capacitance, fanout | Liberty's limits | met; worst slew 0.273 ns against 0.32 ns | `pass3` |
| clock-pin slew at the typical corner | at most 60 ps | 22.1 ps | `pass3` |
| port registers off the mean clock arrival | at most 44.4 ps | 36.2 ps | `pass3` |
| clock tree, insertion / register skew, slow corner | at most 600 ps / 100 ps | 514.0 ps / 92.2 ps; SRAM clocks 28.5 to 70.9 ps and read registers 28.7 to 73.3 ps ahead | `make clock-tree` on `route-4` |
| clock tree, fast corner | at most 600 ps / 100 ps | 343.9 ps / 93.2 ps | `make clock-tree` on `route-4` |
| static IR drop at the workload | at most 2.4% per rail | 1.90% VDD, 1.66% VSS | `pass3` |
| power at the workload, typical corner | (reported) | 104.2 mW, of which SRAMs 24.0 mW (estimate) and clock 26.3 mW | `pass3` |
| DRC, LVS, gate-level bench, equivalence to synthesis and RTL | pass | pass | `pass3` |
| detailed-route violations | 0 | 0 (flow route and ECO route) | `route-4` |
| global-route overflow | 0 | 0 | `route-4` |
| placed timing, slow corner, ideal clocks, every mode | WNS no worse than -44 ps | +1.3 ps (`func`, `capture`, `bist`), +570.8 ps (`shift`), TNS 0; hold +12.0 ps | `make mode-timing` on `route-4`'s `3_place.odb` |
| scan chains | 16, within 2% | 16 of 1,251 or 1,252 flops (0.08%), 1 lockup latch | `make chain-balance` on `route-4` |
| scan shift through every chain, final netlist | pass | pass, 16 chains at their ScanDEF lengths | `make netlist-scan` on `route-4` |
| BIST through the TAP, final netlist | passes clean, flags each macro | pass, 10 of 10 runs | `make netlist-bist` on `route-4` |
| no control output unknown after reset | pass | pass | `make netlist-xprop` on `route-4` |
| SLVT share | at most 25% | 14.60% of 104,153 cells placed; 12.01% of 128,752 routed | `make slvt-share` on `route-4` |
| instances | about 50,000 (sign-off ceiling 150,000 synthesized) | 106,027 synthesized, 128,752 placed and routed | `route-4` |
| starting utilization | 53% | 52.79% (53.17% with taps), 57.62% routed | `make utilization` on `route-4` |
| die outline | 1.4:1 | 286.146 x 204.39 um, 58,485 um2 | `route-4` |

`LANES` stays at 2. At `LANES = 1` synthesis gives 88,356 cells, nearer the
estimate of 50,000, but the symbol then takes 32,892 cycles against the
20,000 allowed, so the size estimate is missed by about a factor of two.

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
`route-4` finds that add within setup.

## What is closed and what is open

Closed: the specification, interface specification and review table; the
reference model and its vectors; the RTL and its testbench; coverage and
mutants; constraints for the four modes and the flow's own set; the flow
from synthesis through placement, scan stitching (16 chains, ScanDEF in
`runs/scan_chains.def`), the clock tree with its gate balance, buffer
moves, SRAM clock buffers, read-register lead and the `test_mode` buffer
chain, global and detailed routing, the ECO on extracted parasitics
(setup, hold and slew repair, then a route of the whole design), fill and
GDS; the power grid, with M8 and M9 covered in straps under six bump
columns; placed timing within the 5% goal in every mode; the band-sum add
and the `test_mode` slew, open after `route-3`; the project's own checks
(`make netlist-*`, `make chain-balance slvt-share utilization
clock-tree`), each seen to fail on its bad input (`make netlist-selftest`,
`make layout-selftest`).

Open, in `signoff/pending` with its figures (the `slack` row):

- setup at the sample port, -38.5 ps at the slow corner on 66 input
  registers: their clock branch is wire-heavy and moves 99 ps against the
  port's reference register between the slow and the fast corner (read
  with `make port-clock` on the tree stage's database, see
  `runs/route-4.rst`), so the hold buffers that the fast corner needs
  leave no room for setup; the next step is that branch, at the tree
  stage;
- hold of -3.7 ps on one endpoint at the fast corner, left by the ECO's
  whole-design route after its repair to an 8 ps margin.

Open and not a sign-off item:

- the instance count, 106,027 synthesized and 128,752 placed against the
  estimate of about 50,000 (`LANES = 1` gives 88,356 cells but 32,892
  cycles a symbol);
- about 22,000 hold buffers from the tree stage and the ECO, and a
  register skew of 92 to 93 ps against the 100 ps budget;
- four surviving mutants of the sign-off's draw (`pass3`, same as in
  `make function`): 10, `bist.bist_fail` stuck at 1 in the flush counter
  of `rtl/mbist_controller.sv`; 95, `averager.cand_first` inverted in
  the top-k band-depth logic (`rtl/topk_select.sv`), which by reading
  may be equivalent, since every candidate of a band carries the same UE
  and depth, but that is not proved; 96 and 100, an average SRAM model's
  read register and reset stuck at 1 (`rtl/average_sram.sv`). None has a
  better test yet;
- the ECO's second hold pass, added for `route-4`, inserted nothing.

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
routing and in the ECO's route, and about four hours from synthesis to GDS
at 8 threads (run `route-4`; run `route-5` took 3 h 0 min from the tree
stage).

## Use

| command | does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model self-check, vectors equal to the generator's, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, `signoff run --early` on the placed database and `make layout-selftest`, in two lanes of four threads (1,255 s from a clean clone of 3c911f1) |
| `make function` | `signoff run signoff/beam_selector.toml --only lock,design,bench,coverage,mutants` |
| `make synth` ... `make final` | flow stages (`place`, `cts`, `grt`, `route`, `final`), each restarted only when its inputs' content changes |
| `make signoff` | the layout to GDS, the hand-off views, then `signoff run` and the own checks |
| `make handoff` | GDS, LEF abstract, Liberty models (func, shift, capture at three corners), netlists, SPEF and SDC into `build/handoff/`, and the test-program files into `build/handoff/test/` |
| `make handoff-check`, `handoff-selftest` | each view read back; the checks on their bad inputs |
| `make handoff-commit` | copies the built LEF and Liberty into `views/` |
| `make netlist-scan`, `netlist-xprop`, `netlist-bist` | scan shift (from the chain-order file), four-state reset and BIST (from the TAP map) simulations of the final netlist |
| `make chain-balance`, `slvt-share`, `utilization`, `clock-tree` | own layout targets on the final database |
| `make netlist-selftest`, `layout-selftest` | each own check on its bad input |
| `make formal-mutants`, `formal-selftest` | equivalence proofs of mutants 95 and 100; the same proof finding caught mutant 16 |
| `make port-clock [CHECK_ODB=... CHECK_SPEF=...]` | clock arrival and timing at the sample port's input registers, fast and slow corners (a report) |
| `make hold-buffers [HOLD_ODB=...]` | hold buffers by the cell that starts each chain and the pin it feeds (a report) |
| `make clock-groups` | clock latency by group of registers at each corner on the routed layout (a report) |
| `make units-picture [ODB=...]` | the picture above |
| `make check-floorplan`, `make early` | floorplan and scan targets, and `signoff run --early`, on the placed database |
| `make cases` | rewrites `tests/cases/` from the model |
