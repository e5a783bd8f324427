# Sounding beam selector

The beam selector takes the sounding reference signal of a 6 x 10 antenna
array one subcarrier at a time, forms 60 fixed beams with a two-dimensional
DFT (a 10-point column module, six 64x256 row SRAMs and two 6-point row
lanes), sums each beam's power over every UE's sounding band, keeps a running
average per UE and beam in three 256x128 SRAMs, and reports each UE's eight
strongest beams on a 64-bit stream. APB sets the averaging weight and report
depth, and an IEEE 1149.1 TAP starts March C- BIST on all nine macros. It is
one flat block, `beam_selector`, in ASAP7 at 1.125 GHz.

![Placed block: cell density in grey, SRAM macros in blue](runs/img/placed.png)

The placed block (run `place-4`, drawn by `scripts/placement_picture.py` from its DEF): the six row SRAMs in two columns with the
spine of crossbar, lanes and band sums between them, the column module to
the west, and the averager's three SRAMs to the east.

## Status

The design is not signed off. The RTL, its reference model and testbench
are complete, and the flow reaches a placed database. Clock tree, routing,
GDS and the whole sign-off run are open.

Figures below come from the runs named beside them (records in `runs/`).
`place-4` is the landing checks run from a clean clone of commit 4ff87c6,
whose RTL, flow and constraints are those of this commit.

| target | specification | measured | run |
|---|---|---|---|
| 273-PRB symbol, first beat to last report | under 20,000 cycles | 19,758 cycles | bench `+test=workload`, `place-4` |
| lane duty over the power window | 100% | 100.0% | bench `+test=workload` |
| testbench on RTL | 12 runs pass | 12 of 12 pass, 4.7 s | `place-4` (landing checks) |
| coverage, lines / branches | 90% / 90% | 99.25% / 96.41% | `signoff --only coverage`, commit 7b8ad34 |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 / 17 | `place-4` (landing checks) |
| setup WNS, placed, slow corner, `func` | no worse than -44 ps at placement | met, worst +4.5 ps (`s_axis_tready`) | `place-4` |
| setup WNS, placed, `shift` / `capture` / `bist` | no worse than -44 ps | met / met (+4.5 ps) / met (+4.5 ps) | `place-4` |
| worst hold, placed, ideal clocks | not negative | +12.1 ps | `place-4` |
| SLVT share | at most 25% | 10.2% | `place-4` |
| instances | about 50,000 (ceiling 100,000) | 106,751 synthesized, 111,995 placed | `place-4` |
| starting utilization | 53% | 53.1% | `place-4` |
| die outline | 1.4:1 | 286.1 x 204.4 um | `place-4` |
| constraints and taps before routing | pass | lock, placement, sdc, constrained, exceptions pass | `signoff --early`, `place-4` |
| clock tree, routed timing, IR drop, DRC, LVS, power | sign-off | not built; a stock tree trial read 641 ps of insertion and 379 ps of skew | `cts-trial` |
| scan chains within 2%, BIST on the final netlist | pass | not run yet (scan flops are in, chains not stitched) | |

`LANES` stays at 2. At `LANES = 1` synthesis gives 88,356 cells, nearer the
estimate of 50,000, but the reference model's symbol estimate is then 32,892
cycles against the 20,000 allowed, so the size estimate is missed by about
a factor of two. The exact-arithmetic DFTs and squarers hold about half of
the cells (column module 17,100, each lane 16,600).

## What is closed and what is open

Closed: the specification, interface specification and review table; the
bit-exact reference model and its vectors; the whole RTL; the self-checking
testbench with its twelve runs; coverage and mutants; constraints for the
four modes; the flow through global and detailed placement with the
floorplan, pins, taps, power grid to M9 and scan flop replacement; the early
sign-off checks on the placed database.

Open: scan chain stitching with lockup latches, the clock tree with the SRAM
clock advance, routing, GDS, the power and IR analysis, the ECO stage and a
whole `signoff run`; the four-state Icarus simulation of the whole block
(Icarus rejects the unpacked array parameters of five modules); the
instance count against the 50,000 estimate; the review table's rows 8 to
10, which name power, IR and routing runs that do not exist yet.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, review table |
| `rtl/` | SystemVerilog, one module per file; top `beam_selector` |
| `model/` | bit-exact reference model, its self-check, the vector generator |
| `tests/cases/` | testbench vectors written by the generator |
| `tb/` | top-level testbench, own SRAM models, unit benches, kit-cell models for own simulations |
| `constraints/` | SDC by mode, clock and interface (ps, fF) |
| `flow/` | flow settings and Tcl hooks on OpenROAD-flow-scripts |
| `scripts/` | own checks on the placed design |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| command | does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model self-check, vectors equal to the generator's, `signoff run --only lock,design,bench,mutants`, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make function` | `signoff run signoff/beam_selector.toml --only lock,design,bench,mutants` |
| `make synth`, `make floorplan`, `make place` | flow stages, each restarted only when its inputs' content changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make cases` | rewrites `tests/cases/` from the model |
