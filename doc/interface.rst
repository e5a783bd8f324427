Sounding beam selector: interface specification
================================================

The block takes snapshots on a 256-bit AXI4-Stream slave, sends one report
per finished band on a 64-bit AXI4-Stream master, is configured over APB,
and is tested through an IEEE 1149.1 TAP and full scan. This document gives
what is seen at every port and register. The arithmetic behind each reported
figure is in the design specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - one antenna row of ten I/Q pairs in bits 239:0; bits 255:240 unread
   * - ``s_axis_tuser``
     - in
     - 7
     - ``clk``
     - UE index in bits 5:0, end of band in bit 6
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last (sixth) beat of a snapshot
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted where TVALID and TREADY are both high at a rising edge
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - report beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a report
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - report beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - host takes the beat
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - high in the access phase when the registers are out of reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - error response
   * - ``tck``
     - in
     - 1
     -
     - test clock, 25 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - ``tck``
     - sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: resets straight from their pins
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs (low in the RTL, which has no chains)

In mission mode ``scan_en`` and ``test_mode`` are low.

Sample stream
-------------

A snapshot is six beats, antenna rows 0 to 5 in order, TLAST on the sixth,
and TUSER the same on all six. Column ``c`` of a row has I in bits
``24c+11:24c`` and Q in bits ``24c+23:24c+12``, signed 12-bit. A band is the
run of snapshots of one UE up to and including the one with end of band set.
A band holds 1 to 3,276 snapshots.

TREADY is registered and changes only after a rising ``clk`` edge, with one
exception: ``rst_n`` drops it at once. It is low while:

- ``rst_n`` is asserted, and after ``rst_n`` until the configuration has
  crossed from APB;
- ``presetn`` is asserted, from one of the first four rising ``clk`` edges
  after it asserts, and after it until the reset configuration has crossed;
- all 64 snapshot slots are taken;
- BIST is pending or running, from the beat after the TLAST of the snapshot
  in progress (at once between snapshots) until BIST has finished.

TREADY can fall in the middle of a snapshot; the source then waits. While
BIST is pending, the snapshot in progress is paced with TREADY high at least
every other cycle until its TLAST has been accepted, so that TREADY stays a
register with no logic behind the TLAST pin.

With two lanes (the delivered size) the block accepts one snapshot every 6
cycles without throttling, for bands of 12 snapshots or more. Shorter bands,
and report back-pressure, throttle TREADY and lose nothing. A 273-PRB symbol
(3,276 snapshots) with the input never idle and the host always ready takes
under 20,000 cycles from its first accepted beat to its last report beat.

Framing errors
~~~~~~~~~~~~~~

Each of these counts one framing error in the STATUS register and leaves no
other trace:

.. list-table::
   :header-rows: 1

   * - case
     - what the block does
   * - TLAST before the sixth beat
     - the snapshot is dropped; the next beat starts a snapshot
   * - no TLAST on the sixth beat
     - the snapshot is dropped, and beats are dropped up to and including
       the next TLAST
   * - TUSER changes within a snapshot
     - the snapshot is dropped at its TLAST (or its sixth beat)
   * - UE index changes in the middle of a band
     - the open band is dropped without a report; the new snapshot starts a
       band
   * - a 3,277th snapshot of a band (end of band missing)
     - the open band is dropped without a report; this snapshot starts a band

A band whose end of band never comes stays open; its report follows when
its end of band arrives.

Beam report
-----------

One report is sent for each finished band, in the order in which the bands
were finished, as ``k`` beats with TLAST on the last. Beat ``i`` (0 to
``k-1``) names the beam of rank ``i``, strongest first:

=========== =====================================================
bits        field
=========== =====================================================
24:0        average power of the beam (25-bit floating point)
31:25       zero
37:32       beam index ``b = 10 kr + kc``
39:38       zero
42:40       rank ``i``
47:43       zero
53:48       UE index
55:54       zero
63:56       report sequence number, 0 after ``rst_n``, one more per report
=========== =====================================================

The average is the UE's running average after this band, as the design
specification defines it. Beams of equal average are ranked by the lower
beam index. The outputs are registered. While TREADY is low, TVALID, TDATA
and TLAST hold. ``m_axis_tvalid`` falls at once when ``rst_n`` asserts.

Registers
---------

The registers are on ``pclk``, with zero wait states. Addresses other than
these three, and addresses whose bits 1:0 are not zero, answer PSLVERR with
PRDATA zero and change nothing, as does a write to a read-only register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4253_0100
     - block identifier
   * - 0x004
     - CONFIG
     - RW
     - 0x0000_0704
     - bits 3:0 WEIGHT ``w`` (weight 2^-w); bits 10:8 DEPTH, the report
       depth ``k`` minus one; other bits read zero
   * - 0x008
     - STATUS
     - RO
     - 0
     - bits 15:0 BANDS, reports whose last beat the host has taken (wraps);
       bits 31:16 FRAMING, framing errors (holds at 0xFFFF); both cleared by
       ``rst_n``

STATUS is a copy that the core sends continuously, so it lags the core by
up to 200 ns. After ``presetn`` it reads zero until the next copy has
arrived, at most 200 ns after the reset ends.

A band runs the configuration that had crossed when its first snapshot's
first beat was taken into the core. A CONFIG write therefore applies to every
band whose first beat is accepted more than 250 ns after the write's access
phase; a band that starts within that window runs either the old or the new
value, and never a mix. A band in progress keeps its configuration, also
across ``presetn`` and BIST.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It resets on
``trst_n`` (asserted and released asynchronously) or on five TCK edges with
TMS high. Test-Logic-Reset, whether reached by ``trst_n`` or by TMS, selects
IDCODE and lowers the run bit. The instruction register
captures ``0001``. TDI is sampled on the rising edge and TDO changes on the
falling edge; TDO is low outside Shift-IR and Shift-DR. Bits shift least
significant first.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - IDCODE
     - 32 bits, 0x0BEA_5001 (bit 0 is 1)
   * - 1000
     - BIST_CTRL
     - 1 bit, the run bit; captures its value, set at Update-DR
   * - 1001
     - BIST_STATUS
     - 12 bits, captured: bit 0 done, bit 1 pass, bit 2 fail, bits 11:3 the
       failing-macro mask; all zero until done
   * - 1111
     - BYPASS
     - 1 bit, captures 0
   * - others
     - BYPASS
     - 1 bit, captures 0

BIST starts on each rising edge of the run bit as the core sees it, and runs
to its end whatever the run bit does meanwhile. A run takes about 3,300
cycles after the core has drained. In the failing-macro mask bit ``i`` is row
SRAM ``i`` (antenna row ``i``) for ``i`` = 0 to 5, and average SRAM ``i - 6``
for ``i`` = 6 to 8. After BIST every UE's average is invalid, so each UE's
next band loads its average directly; a band left open when BIST started
continues.

Raise the run bit only after BIST_STATUS has shown done, and poll until done
with pass or fail. A run bit that rises while a run is ending, before TCK has
seen that run's done, can start a second run after the TAP has already taken
the start as seen. If TCK is then stopped or far slower than ``clk`` across
the second run, a capture during it can still show the first run's status.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears the core: every snapshot, open band, hand-over, report in
       progress, the valid mask, STATUS counters and the report sequence
       number; aborts BIST and clears its status. TREADY and TVALID fall at
       once, and TLAST is low from the first ``clk`` edge in reset until the
       next report. APB registers and the TAP keep their state, and a run bit left
       high does not restart BIST.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - returns CONFIG to its reset value. PREADY is low while it is
       asserted. TREADY falls at one of the first four rising ``clk`` edges
       after ``presetn`` asserts, and stays low until the reset configuration
       has reached the core. The beats taken up to that edge go on as usual,
       and a band that starts at one of them runs the old or the reset
       configuration. A band in progress keeps its configuration. Reports and
       BIST go on.
   * - ``trst_n``
     - 10 ns
     - returns the TAP to Test-Logic-Reset with IDCODE selected and the run
       bit low. A BIST in progress goes on, and its status can be read
       afterwards. TMS must be high while ``trst_n`` rises, so that a TCK
       edge next to the release leaves the TAP in Test-Logic-Reset.

An access in the first cycle after a reset has ended is served normally:
the first APB access in the first ``pclk`` cycle after ``presetn`` rises
(PREADY is high there), and the first TAP transition on the first TCK edge
after ``trst_n`` rises. After ``rst_n`` the first beat is accepted as soon as
TREADY rises.

Scan
----

Scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at
100 MHz with ``scan_en`` and ``test_mode`` high, and ``clk`` and ``pclk``
driven in phase. The chain order is delivered with the netlist.
