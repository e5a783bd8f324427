# Sounding beam selector

The beam selector takes the sounding reference signal of a 6 x 10 antenna
array one subcarrier at a time, forms 60 fixed beams with a two-dimensional
DFT (a 10-point column module, six 64x256 row SRAMs and two 6-point row
lanes), sums each beam's power over every UE's sounding band, keeps a running
average per UE and beam in three 256x128 SRAMs, and reports each UE's eight
strongest beams on a 64-bit stream. APB sets the averaging weight and report
depth, and an IEEE 1149.1 TAP starts March C- BIST on all nine macros. It is
one flat block, `beam_selector`, in ASAP7 at 1.125 GHz.

![Routed block: the six row SRAMs in two columns and the three average SRAMs in the east, M8 and M9 left out](runs/img/routed.png)

The routed block of run `route-3` (`scripts/layout_picture.py` on its GDS,
without the M8 and M9 straps): the two columns of row SRAMs with the spine
of crossbar, lanes and band sums between them, the column module to the
west and the averager's three SRAMs to the east.

## Status

The design is **not signed off**. Run `route-3` took the RTL of commit
dff0ca3 through scan stitching, the clock tree, routing, the ECO on
extracted parasitics, fill and GDS, and the sign-off run `pass2` judged
it: SIGNOFF FAIL. 24 checks pass (lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, drc, lvs, corners, parasitics, sdc, constrained,
exceptions, goals). `ir` and `clocks` passed every item of their own and
failed only on the pending rows left from `pass1`, which are removed with
this record. Two stay open, slack and electrical, each in
`signoff/pending` with its figure. Each of the project's own checks passes. The figures below come
from `route-3` (the RTL of dff0ca3 and the flow scripts of 54138ee) and
`pass2` unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| 273-PRB symbol, first beat to last report | under 20,000 cycles | 19,758 cycles | `pass2` (bench on RTL) |
| testbench on RTL | 12 runs pass | 12 of 12 | `pass2` |
| coverage, lines / branches | 90% / 90% | 99.26% / 96.45% | `pass2` |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 / 17 | `pass2` |
| setup, slow corner, routed | not negative | -71.0 ps on 40 endpoints in `func`, `capture` and `bist` (TNS -1,007 ps), the band-sum adder; `shift` +578 ps | `pass2` |
| hold, routed, every mode and corner | not negative | -2.4 ps on 13 endpoints at the fast corner; +6.1 ps slow | `pass2` |
| slew, capacitance, fanout | Liberty's limits | 6 pins over 0.32 ns at the slow corner, all on the `test_mode` net (0.464 ns) | `pass2` |
| clock-pin slew at the typical corner | at most 60 ps | 29.9 ps | `pass2` |
| clock tree, insertion / register skew, slow corner | at most 600 ps / 100 ps | 494.5 ps / 77.0 ps; SRAM clocks 25 to 57 ps and read registers 31 to 66 ps ahead | `make clock-tree` on `route-3` |
| clock tree, fast corner | at most 600 ps / 100 ps | 304.3 ps / 59.6 ps | `make clock-tree` on `route-3` |
| static IR drop at the workload | at most 2.4% per rail | 1.53% VDD, 1.45% VSS | `pass2` |
| power at the workload, typical corner | (reported) | 102.2 mW, of which SRAMs 24.0 mW (estimate) and clock 26.1 mW | `pass2` |
| DRC, LVS, gate-level bench, equivalence to synthesis and RTL | pass | pass | `pass2` |
| detailed-route violations | 0 | 0 (flow route and ECO route) | `route-3` |
| global-route overflow | 0 | 0 | `route-3` |
| scan chains | 16, within 2% | 16 of 1,250 or 1,251 flops (0.08%), 1 lockup latch | `make chain-balance` on `route-3` |
| scan shift through every chain, final netlist | pass | pass, 16 chains at their ScanDEF lengths | `make netlist-scan` on `route-3` |
| BIST through the TAP, final netlist | passes clean, flags each macro | pass, 10 of 10 runs | `make netlist-bist` on `route-3` |
| no control output unknown after reset | pass | pass | `make netlist-xprop` on `route-3` |
| SLVT share | at most 25% | 6.19% of 122,197 cells | `make slvt-share` on `route-3` |
| instances | about 50,000 (sign-off ceiling 150,000 synthesized) | 106,013 synthesized, 122,197 placed | `route-3` |
| starting utilization | 53% | 52.82% (53.21% with taps), 56.85% routed | `make utilization` on `route-3` |
| die outline | 1.4:1 | 286.146 x 204.39 um, 58,485 um2 | `route-3` |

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
setup on it by 71.0 ps (see `runs/route-4.rst`).

## What is closed and what is open

Closed: the specification, interface specification and review table; the
reference model and its vectors; the RTL and its testbench; coverage and
mutants; constraints for the four modes and the flow's own set; the flow
from synthesis through placement, scan stitching (16 chains, ScanDEF in
`runs/scan_chains.def`), the clock tree with its gate balance, buffer
moves, SRAM clock buffers and read-register lead, global and detailed
routing, the ECO on extracted parasitics (setup, hold and slew repair,
then a route of the whole design), fill and GDS; the power grid, with M8
and M9 covered in straps under six bump columns; the project's own checks
(`make netlist-*`, `make chain-balance slvt-share utilization
clock-tree`), each seen to fail on its bad input (`make netlist-selftest`,
`make layout-selftest`).

Open, each in `signoff/pending` with its figure:

- setup on the 41-bit band-sum adder, -71.0 ps at the slow corner: its
  carry-select parts are mapped as one carry chain by synthesis (run
  `route-3`), and the next step is a mapping that keeps them apart;
- hold of -2.4 ps on 13 scan inputs at the fast corner, left by the ECO's
  whole-design route after its repair;
- slew on the `test_mode` net (0.464 ns against 0.32 ns), which the flow
  holds constant and so never buffers;
- the instance count against the 50,000 estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, review table |
| `rtl/` | SystemVerilog, one module per file; top `beam_selector` |
| `model/` | bit-exact reference model, its self-check, the vector generator |
| `tests/cases/` | testbench vectors written by the generator, and the bad inputs of the own checks |
| `tb/` | top-level testbench, own SRAM models, unit benches, netlist simulations |
| `constraints/` | SDC by mode, clock and interface (ps, fF), and the flow's set `flow.sdc` |
| `flow/` | flow settings and Tcl hooks on OpenROAD-flow-scripts |
| `scripts/` | own checks on the layout, pictures, the bump feed points |
| `signoff/` | sign-off configuration, locked limits, crossing and structure entries, open items |
| `runs/` | table of runs, records of the runs that decided something, the chain order |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module and Python 3 with
NumPy. A routed run needs about 40 GB of memory in detailed routing.

## Use

| command | does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model self-check, vectors equal to the generator's, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan check, `signoff run --early` on the placed database and `make layout-selftest` |
| `make function` | `signoff run signoff/beam_selector.toml --only lock,design,bench,coverage,mutants` |
| `make synth` ... `make final` | flow stages (`place`, `cts`, `grt`, `route`, `final`), each restarted only when its inputs' content changes |
| `make signoff` | the layout to GDS, then `signoff run` and the own checks |
| `make netlist-scan`, `netlist-xprop`, `netlist-bist` | scan shift, four-state reset and BIST simulations of the final netlist |
| `make chain-balance`, `slvt-share`, `utilization`, `clock-tree` | own layout targets on the final database |
| `make netlist-selftest`, `layout-selftest` | each own check on its bad input |
| `make check-floorplan`, `make early` | floorplan and scan targets, and `signoff run --early`, on the placed database |
| `make cases` | rewrites `tests/cases/` from the model |
