Sounding beam selector: integration notes
=========================================

The beam selector is one flat block, ``beam_selector``, of 286.146 x
204.39 um in ASAP7, with nine SRAM macros inside. It runs on three
asynchronous clocks (``clk`` at 1.125 GHz, ``pclk`` at 100 MHz, ``tck`` at
25 MHz), routes its signals on M1 to M7, and takes its power from bumps
over the block on M8 and M9, which carry nothing else. The chip carries
two of them, one per carrier. What each port does is given in the
interface specification. This note gives what the chip needs to place,
clock, power and test the block.

The figures come from run ``route-7`` and its sign-off run ``pass6``
unless a table names another source. Release 1.0 (run ``release-1``, one
``make signoff`` from a clean checkout of commit 7bbce04) rebuilt that
layout byte for byte. Run ``route-8`` then ran the ECO again with delay
buffers on the early clock branches: sign-off ``pass8`` reads SIGNOFF
PASS with at least 4.9 ps of setup slack (slow corner) and 1.4 ps of hold
slack (fast corner), and every own check passes, ``make clock-tree``
included, so ``route-8`` is signed off. Release 1.1 (run ``release-2``,
one ``make signoff`` from a clean checkout of commit 2610a03) rebuilt the
layout of ``route-8`` with the same sign-off figures, and is signed off
in full. The hand-off views in ``views/`` are those of run ``patch-1``,
main's layout after release 1.1 with the RTL repairs (the views' README
gives their read-back figures). Each table names its run, so that a later
run replaces the figures one table at a time; the tables that still name
``route-7`` or ``pass6`` have not been read again on ``route-8``, and none
has been read again on ``patch-1``.

Hand-off
--------

``make handoff`` writes the views that the chip takes into
``build/handoff``, from the final database of ``make final``, and ``make
handoff-check`` reads each of them back. The LEF abstract and the timing
models are committed in ``views/`` as well, whose README says how they are
made and checked.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
   * - layout with fill
     - ``gds/beam_selector.gds``
   * - abstract
     - ``lef/beam_selector.lef``
   * - netlist
     - ``verilog/beam_selector.v`` without fill, decap and tap cells,
       ``verilog/beam_selector_physical.v`` with every cell and its supplies
   * - parasitics
     - ``spef/beam_selector_CORNER.spef``
   * - constraints as applied
     - ``sdc/beam_selector_MODE_CORNER.sdc`` for ``func``, ``shift``,
       ``capture`` and ``bist``
   * - timing models
     - ``lib/beam_selector_MODE_CORNER.lib`` for ``func``, ``shift`` and
       ``capture``
   * - scan chain order and TAP map
     - ``test/scan_chains.json``, ``test/tap_map.json``
   * - instruction map of the test port
     - interface specification, Test access port

The corners are ``slow``, ``typical`` and ``fast``. The constraints by mode
are written in ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc`` and
``bist.sdc``. Their port budgets count from the register nearest the mean
clock arrival, which differs between corners, so the applied constraints
come as one file for each mode and corner.

Pins
----

Each pin is 0.5 um deep at the die edge and one track wide (24 nm on M4
and M5, 32 nm on M6 and M7). Along an edge the pins of a group are evenly
spread and alternate between the edge's two layers, lowest bit first.
Positions are the pin centres, measured from the south end of the west
and east edges and from the west end of the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - position (um)
     - layers
   * - west
     - ``s_axis_tdata[255:0]``, ``s_axis_tuser[6:0]``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - 266
     - 10.572 to 193.808, about 0.69 apart
     - M4, M6
   * - east
     - ``tap_tdo``, ``tap_tdi``, ``tap_tms``, ``tck``, ``trst_n``
     - 5
     - 9.420 to 19.212
     - M4, M6
   * - east
     - ``presetn``, ``pclk``, ``apb_paddr[11:0]``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 83
     - 24.732 to 55.020
     - M4, M6
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - 67
     - 149.580 to 195.852
     - M4, M6
   * - north
     - ``rst_n``, ``clk``
     - 2
     - 140.220, 145.936
     - M5, M7
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - 15.180 to 127.888
     - M5, M7
   * - south
     - ``scan_en``, ``test_mode``
     - 2
     - 140.220, 145.936
     - M5, M7
   * - south
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - 16
     - 158.268 to 270.928
     - M5, M7

Source: ``flow/pins.tcl``, read back from the final DEF of run
``route-7`` (457 signal pins, where run ``route-4`` had them). ``VDD`` and
``VSS`` are pins on M9, 45 straps each over the height of the core (see
Power).

Clocks
------

The insertion delay runs from each clock pin to the clock pins of the
registers. The table gives the earliest, the mean and the latest register,
which are the same in every mode.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - sinks
     - slow corner, min / mean / max (ps)
     - fast corner, min / mean / max (ps)
     - skew slow / fast (ps)
   * - ``clk``
     - 888.9 ps (10 ns in ``shift``)
     - 19,995 and 9 macros
     - 412.1 / 486.7 / 543.4
     - 241.2 / 300.4 / 355.1
     - 85.7 / 87.0
   * - ``pclk``
     - 10 ns
     - 58
     - 93.2 / 94.1 / 95.0
     - 53.5 / 54.6 / 55.5
     - 1.8 / 2.1
   * - ``tck``
     - 40 ns
     - 61
     - 106.1 / 110.1 / 123.4
     - 57.6 / 61.8 / 70.0
     - 17.3 / 12.3

Source: ``make clock-tree`` on the final database of run ``route-8``, with
its own extraction. Its figures are late arrivals, with the 5% derate of
the constraints. The SRAM clocks are 34.9 to 76.1 ps ahead of the mean
at the slow corner and 40.0 to 63.4 ps at the fast corner, and the SRAM
read registers 27.6 to 80.4 ps and 19.6 to 60.1 ps, on purpose (design
specification, Clock tree). They are left out of the skew.

The port budgets count from the mean arrival as sign-off measures it,
midway between each register's early and late arrival. For ``clk`` this
mean lies 35.1 ps below the mean of ``make clock-tree`` at the slow corner
and 21.4 ps at the fast corner. The gap is the spread between early and
late arrival and not the extraction, since the late arrivals on sign-off's
own extraction of ``pass6`` average 485.8 and 299.8 ps, as in the table
above. Each clock's port delays are referred to the register nearest the
mean (``-reference_pin``).

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival from the driver's input, slow / typical / fast (ps)
     - mean arrival from the pin, slow / typical / fast (ps)
     - reference register, slow corner
     - port registers off the mean, at most (ps)
   * - ``clk``
     - 450.7 / 340.0 / 278.4
     - 388.9 / 304.9 / 257.0
     - ``lanes[1].row.branch[0].difference[0][20]``
     - 39.3 (limit 44.4)
   * - ``pclk``
     - 86.7 / 63.3 / 50.5
     - 58.3 / 45.8 / 38.8
     - ``status_crossing.dst_data[18]``
     - 0.9 (limit 500)
   * - ``tck``
     - 101.8 / 73.3 / 57.3
     - 61.3 / 48.5 / 41.4
     - ``tap.instruction[3]``
     - 11.5 (limit 2,000)

Source: sign-off ``pass6`` (check ``clocks``) for the arrival from the
driver's input and the port registers. The arrival from the pin is the
same mean, read with OpenSTA on the database and extraction of ``pass6``
from the constraints less their ``set_driving_cell`` lines. Sign-off picks
the register nearest the mean at each corner, so the typical and fast
corners refer to other registers (for ``clk``,
``column.odd_branch.s5_saved[0][17]`` and
``store.g_row[1].sram.word_q[134]``).

Every arrival in this section counts from the input of the
``BUFx2_ASAP7_75t_R`` that the constraints put in front of each input pin,
clocks included, since sign-off and ``make clock-tree`` both time the block
with the port drivers. The chip drives ``clk`` from its own tree, and the
timing models are built without the port drivers (see the views README),
so for the chip the arrival from the pin is the one that counts. With a
sharp edge at the pin, the mean ``clk`` arrival is 61.8, 35.0 and 21.4 ps
earlier at the slow, typical and fast corners. Of this, 47.5, 30.1 and
21.1 ps are the driver's own delay, and the rest is the time its slow edge
(about 120, 80 and 57 ps) costs the first buffer of the tree. The models
give the insertion delay as one figure for a sharp edge, so the chip
allows for its own edge at the pin. An edge as slow as the ``BUFx2``'s
costs 14.3 ps at the slow corner and 0.3 ps at the fast one.

For the chip this means that the block's ``clk`` pin is a sink whose
registers clock, on average, 389 ps after a sharp edge at the pin at the
slow corner and 257 ps at the fast corner (451 and 278 ps from the input
of the ``BUFx2`` in front of the pin, as sign-off counts them). The chip's
tree should deliver the edge to the ``clk`` pin that much ahead of the
chip's own registers that talk to the block, so that both sides see the
edge together. The same holds for ``pclk`` and ``tck``,
where the figures are small against their periods.

Port budgets
------------

Every delay below is counted from the mean clock arrival at the block's
registers. An input delay of 578 ps therefore means that the chip may take
578 ps from the edge that reaches the block's registers to the value at
the block's pin. The room inside the block is the period less that delay
and the 27 ps of setup uncertainty. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF in the analysis, so a
weaker driver or a larger load needs its own check.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max delay (ps)
     - min delay (ps)
     - room in the block (ps)
     - worst setup slack, slow (ps)
     - worst hold slack (ps)
   * - sample stream inputs (``s_axis_tdata``, ``tuser``, ``tlast``,
       ``tvalid``)
     - ``clk``
     - 578 in
     - 0
     - 284
     - +23.8 (``s_axis_tuser[6]``)
     - +6.3
   * - ``s_axis_tready``
     - ``clk``
     - 578 out
     - 0
     - 284
     - +46.0
     - +112.2
   * - report outputs (``m_axis_tdata``, ``tlast``, ``tvalid``)
     - ``clk``
     - 400 out
     - 0
     - 462
     - +209.9
     - +41.3
   * - ``m_axis_tready``
     - ``clk``
     - 400 in
     - 0
     - 462
     - +96.9
     - +19.4
   * - APB inputs
     - ``pclk``
     - 4,500 in
     - 0
     - 5,473
     - +5,014.6
     - +10.2
   * - APB outputs (``apb_prdata``, ``pready``, ``pslverr``)
     - ``pclk``
     - 4,500 out
     - 0
     - 5,473
     - +579.3
     - +44.5
   * - ``tap_tms``, ``tap_tdi``
     - ``tck``
     - 16,000 in (40%)
     - 0
     - 23,973
     - +23,764.4
     - +8.4
   * - ``tap_tdo`` (from the falling edge)
     - ``tck``
     - 16,000 out (40%)
     - 0
     - 3,973
     - +3,765.9
     - +20,083.5
   * - ``scan_in``
     - ``clk``
     - 40% of the period (355.6, or 4,000 in ``shift``)
     - 0
     - 506 (5,973 in ``shift``)
     - +174.5 (+5,641.2 in ``shift``)
     - +9.7
   * - ``scan_out`` (``scan_out[15]`` on ``pclk``)
     - ``clk``
     - 40% of the period, as ``scan_in``
     - 0
     - as ``scan_in``
     - +177.5 (+5,644.1 in ``shift``)
     - +64.5
   * - ``scan_en``
     - ``clk``
     - 40% of the period (4,000 in ``shift``)
     - 0
     - 5,941 in ``shift``; settles 2,059 before a capture's launch edge
     - +3,941.4 in ``shift``
     - +17.1 in ``shift``
   * - ``test_mode``
     - ``clk``
     - 40% of the period
     - 0
     - static in every mode
     - not timed
     - not timed
   * - ``rst_n``, ``presetn``
     - none
     - 888.9 to every register, no hold check
     -
     -
     - recovery +801.4 and +661.1, and in ``capture`` (straight to the
       control flip-flops) +220.1 and +524.7
     -
   * - ``trst_n``
     - none
     - 10,000, no hold check
     -
     -
     - recovery +9,788.4
     -

Source: ``constraints/*_ports.sdc``, with slack from sign-off ``pass6`` in
``func`` (setup at the slow corner, hold at the worst of the three
corners), and in ``shift`` where named. ``capture`` and ``bist`` give the
same port figures as ``func``. The APB read data is combinational from
the address, so a path from ``apb_paddr`` to ``apb_prdata`` has only the
10 ns period less both 4.5 ns budgets and the uncertainty (973 ps), which
is why its setup slack is the smallest on ``pclk``. ``test_mode`` is held by
case analysis in each mode. ``scan_en`` is timed in ``shift`` alone, to
every scan flip-flop's SE pin and every clock gate's TE pin at the 10 ns
shift clock: the tester must change it at least 2,059 ps before the first
capture edge and after the last shift edge, counted like the other budgets
from the mean clock arrival (``make scan-enable`` on run ``repair-1``, slow
corner for setup, fast for hold). Its buffer tree takes about 1.6 ns.

The sample stream meets its budget at every corner in sign-off ``pass6``,
with 23.8 ps of setup slack at the slow corner and 6.3 ps of hold slack at
the fast corner, so the chip may take the whole 578 ps. Run ``route-4``
had missed it by 38.5 ps on 66 registers (sign-off ``pass3``), and the
539 ps asked for then no longer applies.

Hold at the block's inputs
--------------------------

The minimum input delay of 0 means that the block's hold analysis lets an
input change at the mean clock arrival at its registers, and not before.
For the chip's driver of a ``clk`` input the condition at the fast corner
is:

.. code-block:: text

   driver clock arrival + clock-to-output + wire to the pin >= block's mean arrival (257 ps after the edge at the clk pin)

If the chip's tree clocks the driver at the block's mean, any real driver
meets it. If the driver's clock is early by some amount against that mean,
its shortest path to the pin must be at least that long at the fast
corner, or the chip adds delay there. The 257 ps apply to a sharp edge at
the pin. Sign-off's 278 ps also count the ``BUFx2`` in front of the pin,
which the chip replaces with its own driver and times itself (see Clocks).
The block keeps 6.3 ps of hold margin at the sample stream's registers and
19.4 ps at ``m_axis_tready`` beyond this (``pass6``; ``pass8`` on
``route-8`` reads 1.4 ps at ``s_axis_tuser[6]``), which the chip should not
plan on. The sample stream's registers clock from 9.5 ps before to 9.7 ps
after the mean of all registers at the fast corner (``make clock-groups``
on ``route-8``; ``route-7``: 23.8 ps before to 10.0 ps after).
The block's own hold buffers cover that, so the chip need not.

The outputs are held to the same rule from the other side: a block output
changes no earlier than the mean arrival, with 41.3 ps to spare on the
report stream at the fast corner. A chip register that takes a block
output and clocks later than the block's mean needs that lateness, plus
its hold time, in the path from the pin.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clock that must run
     - release inside the block
   * - ``rst_n``
     - 16 ``clk`` cycles (14.2 ns)
     - ``clk``
     - ``reset_sync``, two ``clk`` edges
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - ``pclk``, and ``clk`` for the core to see it
     - ``reset_sync`` in ``pclk``; the core sees it through two ``clk``
       flops, at a clock edge
   * - ``trst_n``
     - 10 ns
     - none
     - direct, asynchronous

Source: interface specification, Resets.

Each reset is asserted asynchronously, and each acts on its own domain
alone, so the three need no order: they may be asserted together at power
up and released in any order, or pulsed one at a time in operation. The
testbench runs each alone in mid-traffic and all three together
(``reset_core``, ``reset_apb``, ``reset_tap``, ``reset_all``, 17 of 17
items in sign-off ``pass6``). ``clk`` and ``pclk`` must run during their
resets, since the control flip-flops take them synchronously. Where logic
that stays out of reset reads another domain's reset, it takes it through
two flops of its own clock, so that it acts at a clock edge. Only ``rst_n``
drops ``s_axis_tready`` at once. For ``presetn`` it falls at one of the
first four rising ``clk`` edges after the assertion, the beats taken up to
that edge go on as usual, and a band that starts at one of them runs the
old or the reset configuration. After ``rst_n``, and after ``presetn``,
``s_axis_tready`` stays low until the configuration has crossed from APB,
at most 6 ``pclk`` and 6 ``clk`` cycles. ``tap_tms`` must be high while
``trst_n`` rises.

In ``test_mode`` the reset synchronizers pass their pins straight through,
so the tester drives the resets directly and holds them steady while it
strobes the outputs.

Power
-----

The grid runs from the kit's M1 and M2 rails to straps on M8 and M9 that
cover the whole block under the bumps.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each rail (um)
   * - M1, M2
     - horizontal, on the cell rows
     - 0.018
     - 0.54 (row pitch)
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 6.25, VDD and VSS alternating every 3.125
   * - M9
     - vertical
     - 1.6
     - 6.25, VDD and VSS alternating every 3.125, and the 45 straps of
       each rail are the block's supply pins

Source: ``flow/pdn.tcl``. The macros' M4 supply pins join the M5 straps
that pass over them.

The grid is drawn for bumps on a 50 um checkerboard of VDD and VSS, six
columns by four rows over the block. Their centres lie at x = 18.073 +
50 i um (i = 0 to 5) and y = 27.195 + 50 j um (j = 0 to 3) from the die's
south-west corner, and a bump is VDD where i + j is even, so the
south-west bump is VDD. Each 16 um pad covers three VDD or two VSS M9
straps, and the drop analysis feeds them at five points each
(``signoff/bumps.toml``). The chip's bump array must meet the block on
this grid.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power at the workload, typical corner (0.7 V)
     - 104.3 mW (clock 26.8, registers 27.1, logic 26.3, SRAMs 24.0 as an
       estimate), of which leakage 1.4
     - sign-off ``pass6``
   * - current at the workload
     - 149 mA, about 12.4 mA a bump of each rail
     - ``pass6`` power over 0.7 V, 12 bumps of each rail
   * - static drop at the workload
     - VDD 1.83% (12.8 mV), VSS 1.58% (11.1 mV)
     - sign-off ``pass6``
   * - the chip's budget
     - 3% per rail at 1.25 times the workload's power
     - the requirements
   * - the block's share at 1.25 times the workload
     - VDD 2.29% (76% of the budget), VSS 1.98% (66%)
     - ``pass6`` drop times 1.25
   * - left for the chip above the pads
     - VDD 0.71% (5.0 mV), VSS 1.02% (7.1 mV)
     - the budget less the block's share

The workload is the testbench's sustained sounding run with both lanes
busy in every cycle (``test=workload``, 7,564.7 to 8,698.0 ns). The drop
is static, from ideal supplies at the pad points, so the bumps, the
package and the chip's grid above the pads share what is left of the 3%.

Test
----

The test access port is an IEEE 1149.1 TAP of its own. The chip's TAP
chain enters the block at ``tap_tdi`` and leaves at ``tap_tdo``, and
``tck``, ``tap_tms`` and ``trst_n`` are shared with the other TAPs on the
chain.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - instruction register
     - 4 bits, captures ``0001``, resets to IDCODE
   * - IDCODE
     - 32 bits, ``0x0BEA_5001``, the same in both instances, so the test
       program tells them apart by their place on the chain
   * - BYPASS
     - ``1111`` and every unused code, 1 bit
   * - private instructions
     - ``1000`` BIST_CTRL (run bit), ``1001`` BIST_STATUS (12 bits)
   * - ``tap_tdo``
     - changes on the falling edge of ``tck``, driven low outside
       Shift-IR and Shift-DR (never left floating)
   * - ``trst_n``
     - resets the TAP directly, with no synchronizer

BIST starts on the rising edge of the run bit and needs ``clk`` running at
speed. It stops the sample stream at a snapshot boundary (``s_axis_tready``
low), waits until the core is idle, runs March C- on the nine macros in
about 3,300 ``clk`` cycles, and then reads out through BIST_STATUS. The
final netlist passes on clean macro models and names each of the nine
macros with a stuck bit (``make netlist-bist`` on ``route-7``, 10 of 10
runs).

.. list-table::
   :header-rows: 1

   * - scan item
     - value
   * - chains
     - 16, from ``scan_in[i]`` to ``scan_out[i]``, of 1,251 or 1,252
       flops (20,026 scan flops, 0.08% apart)
   * - shift
     - ``scan_en`` and ``test_mode`` high, ``clk`` and ``pclk`` at
       100 MHz in phase from the tester, and 1,252 shift cycles load the
       longest chain
   * - capture
     - ``scan_en`` low, ``test_mode`` high, ``clk`` at 888.9 ps
   * - ``test_mode``
     - high through the whole scan test, so the resets come straight
       from their pins
   * - ``scan_en``
     - also the test enable of every clock gate, so all gates are open in
       shift; it must settle 2,059 ps before a capture's launch edge
       (Port budgets)
   * - ``scan_out[15]``
     - chain 15 ends on the 52 ``pclk`` flops behind one lockup latch, so
       this output is launched by ``pclk``
   * - off the chains
     - 76 flip-flops with an asynchronous reset (reset synchronizers,
       ``s_axis_tready`` and the TAP's state) and the two ``tck`` stages
       of the BIST done synchronizer
   * - mission mode
     - ``scan_en`` and ``test_mode`` low

Source: ``make chain-balance`` and ``make netlist-scan`` on ``route-7``
(shift through all 16 chains of the final netlist at their ScanDEF
lengths). The scan flops have only an inverted output, so a chain of odd
length inverts. The ScanDEF gives each chain's order.

Estimates from the SRAM models
------------------------------

The SRAM views have a typical corner only and carry no power of their
own, so these figures are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - what stands in for a real view
     - source
   * - SRAM power, 24.0 mW of the 104.3 mW
     - 2.5 mW for each 64x256 and 3 mW for each 256x128, the
       specification's estimate
     - sign-off ``pass6``
   * - static drop, 1.83% and 1.58%
     - the power above
     - sign-off ``pass6``
   * - setup and hold on every path into and out of the nine macros, at
       the slow and fast corners
     - the typical view with a 10% derate each way
     - sign-off ``pass6``

What was not met or checked
---------------------------

Sign-off ``pass8`` on run ``route-8`` meets setup and hold in every mode
and corner. The worst setup slack is 4.9 ps at the slow corner and the
worst hold slack 1.4 ps at the fast corner: setup at the sample port's
register ``ingest.pin_user_q[6]`` from ``s_axis_tuser[6]``, hold at the
accumulator's ring register ``accumulator.g_lane[1].g_position[4].sum_q[62]``
from the row lane's ``lanes[1].squarer.beam[4].total[21]``. It reads
SIGNOFF PASS, and so does release 1.1 (run ``release-2``), one ``make
signoff`` from a clean checkout of commit 2610a03 that rebuilt this layout
with the same figures. ``make clock-tree`` on ``route-8`` reads a register skew of
85.7 ps (slow) and 87.0 ps (fast) against 100 ps, where ``route-7`` had
110.4 and 102.1 ps.

Not checked:

- the block with the chip's real drivers, loads and clock tree (the
  analysis assumes a ``BUFx2`` driver, 10 fF loads and clocks that arrive
  at the pins with no latency)
- the timing models with the 5% derates of sign-off, which OpenSTA leaves
  out of a model (the chip adds that margin for the block's inside)
- drop with the bumps, the package or the chip's grid, dynamic drop and
  electromigration
- crosstalk on signal wires
- antennas, since the kit has no antenna rules
- the TAP on a chain with other TAPs (it was simulated alone)
- scan capture and fault coverage, since no test patterns are generated
  (only shift through every chain is simulated)
