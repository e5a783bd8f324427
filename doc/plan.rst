Sounding beam selector: design specification
=============================================

The RTL is frozen at commit 35b5336. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Three changes have followed. ``m_axis_tlast`` is loaded only with a beat,
because the four-state simulation of the final netlist showed it unknown
after reset. The 41-bit band-sum adder was split into three carry-select
parts instead of two, because its 21-bit upper part missed setup by 96 ps
after the clock tree of run ``route-2``; the split did not shorten the
path, since synthesis maps the add as one carry chain through the parts
(run ``route-3``, setup -71.0 ps at sign-off). The band-sum add is now split
across two cycles instead: the ring tail keeps the low part's carry, which
is added into the upper part on the way to the next ring position, and the
hand-over register takes the finished sums from the ring one cycle after the
band's last step (see Accumulators and hand-over).

The beam selector takes the sounding reference signal of a 6 x 10 antenna
array one subcarrier at a time, forms 60 fixed beams with a two-dimensional
DFT, and reports for each UE the strongest beams of a running power average.
It is one flat block, ``beam_selector``, in ASAP7 at 1.125 GHz (888.9 ps),
with nine SRAM macros. What is seen at the ports and registers is given in
the interface specification; this document says how the block produces it,
down to the bit, so that the RTL, the reference model and the testbench agree
exactly.

Data flow
---------

A snapshot is one subcarrier across the array. It arrives as six beats of the
sample stream, one antenna row per beat, and a band is a run of snapshots of
one UE closed by a snapshot with end of band set.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - ingest
     - ``sample_ingest``
     - pin registers and skid buffer with a registered TREADY, framing check,
       band configuration, Good-Thomas input map (wiring only)
   * - column module
     - ``column_dft10``
     - one row per cycle: 10-point DFT from radix-2 and Winograd radix-5
       modules, rounded to 12-bit I/Q
   * - snapshot store
     - ``snapshot_store``, six ``row_sram``
     - writes one row per cycle with a deferred write, reads a whole
       snapshot; 64 slots
   * - crossbar
     - ``snapshot_crossbar``
     - from the snapshot read registers to the lane inputs in one cycle,
       LANES column bins a cycle
   * - row lanes
     - ``row_dft6``, LANES copies
     - 6-point DFT from radix-2 and Winograd radix-3 modules, six beams a
       cycle in beam order
   * - beam power
     - ``beam_power``, LANES copies
     - squared magnitude of six beams
   * - accumulators
     - ``beam_accumulator``
     - 60 band sums and the hand-over register
   * - averager
     - ``power_average``, three ``average_sram``
     - running average per UE and beam in floating point
   * - top-k
     - ``topk_select``
     - the eight strongest of 60 beams
   * - report
     - ``report_stream``
     - report beats on the 64-bit master stream
   * - registers
     - ``apb_regs``
     - APB completer on ``pclk``
   * - crossings
     - ``cdc_handshake``
     - four-phase handshake with held data between two clocks
   * - test access
     - ``tap_controller``
     - IEEE 1149.1 TAP on ``tck``
   * - memory BIST
     - ``mbist_controller``
     - March C- on all nine macros at the core clock
   * - wrappers
     - ``clock_gate``, ``sync_bit``, ``reset_sync``, ``row_sram``,
       ``average_sram``
     - the only modules that name kit cells or macros

``LANES`` is the top's sizing parameter (1 or 2). With two lanes a snapshot
takes five lane cycles and the six input beats set the rate, one snapshot
every 6 cycles. A 273-PRB symbol of 3,276 snapshots then takes 19,656 cycles
of input plus the pipeline latency, within the 20,000 that the requirements
allow. With one lane a snapshot takes 10 cycles and the input is throttled to
that rate.

Latency and cycle count
~~~~~~~~~~~~~~~~~~~~~~~

The reference model assumes a pipeline latency of ``L = 120`` cycles, split
at the lanes. From the cycle in which a snapshot's last beat is accepted to
its first lane step we allow 24 cycles, for the pin register and skid buffer,
the column module, the deferred row write, the three-cycle SRAM read and the
crossbar. From the last lane step of a band to the first beat of its report
we allow 96 cycles, for the row module, power, accumulator and hand-over,
the averager and top-k (at most 40 cycles a band) and the report register.

A snapshot takes ``S = 10 / LANES`` lane cycles. With the input never idle
and the host always ready, a stream of ``B`` beats that holds ``G`` good
snapshots, and whose last report has depth ``k``, takes::

    N = max(B - 1, 5 + S (G - 1)) + S + L + k - 1

cycles from the first accepted beat to the last report beat, both counted.
With two lanes the input sets the first term, and with one lane the lanes do.
For a 273-PRB symbol (B = 19,656, G = 3,276, k = 8) this gives 19,787
cycles with two lanes and 32,892 with one, so two lanes leave 213 cycles
under the 20,000 that the requirements allow. The formula holds while every
band has at least 12 snapshots, so that the averager never holds the lanes.

Arithmetic
----------

All arithmetic is exact two's-complement integer arithmetic with the
rounding points named here and nowhere else. Rounding is always half up:
``round(v / 2^s) = (v + 2^(s-1)) >> s`` with an arithmetic shift.

Samples
~~~~~~~

Beat ``r`` of a snapshot carries antenna row ``r`` (0 to 5). Column ``c``
(0 to 9) is I in TDATA bits ``24c+11:24c`` and Q in bits ``24c+23:24c+12``,
each a signed 12-bit number. Bits 255:240 are not read.

Column module
~~~~~~~~~~~~~

The column module computes, for each row, ``X[k] = sum x[n] W10^(nk)`` with
``W10 = exp(-j 2 pi / 10)``, as a prime-factor DFT with ``N1 = 2`` and
``N2 = 5``. The input map ``n = (5 n1 + 2 n2) mod 10`` is wiring in the
ingest, so that position ``5 n1 + n2`` of the row handed to the column module
holds column ``n``:

=========== = = = = = = = = = =
position    0 1 2 3 4 5 6 7 8 9
column n    0 2 4 6 8 5 7 9 1 3
=========== = = = = = = = = = =

The radix-2 stage gives ``z[k1][n2] = y[0][n2] + (-1)^k1 y[1][n2]`` exactly
(13 bits). Each of the two radix-5 modules then computes the Winograd
5-point DFT below, with the constants scaled by 2^14, and bin
``k = (5 k1 + 6 k2) mod 10`` is read from output ``k2`` of module ``k1``:

=========== = = = = = = = = = =
k1, k2      0,0 0,1 0,2 0,3 0,4 1,0 1,1 1,2 1,3 1,4
bin k       0 6 2 8 4 5 1 7 3 9
=========== = = = = = = = = = =

Winograd 5-point module on ``z0 .. z4`` (complex). ``-j C t`` means real
part ``C * Im(t)`` and imaginary part ``-C * Re(t)``::

    t1 = z1 + z4        t2 = z2 + z3
    t3 = z1 - z4        t4 = z3 - z2
    t5 = t1 + t2
    m0 = (z0 + t5) * 2^14
    m1 = -20480 * t5              (-1.25 * 2^14, exact)
    m2 =   9159 * (t1 - t2)       (0.5590170 * 2^14)
    m3 = -j 15582 * (t3 + t4)     (sin 72 degrees * 2^14)
    m4 = -j 25212 * t4            ((sin 72 + sin 144) * 2^14)
    m5 =  j  5952 * t3            ((sin 72 - sin 144) * 2^14)
    s1 = m0 + m1        s2 = s1 + m2        s4 = s1 - m2
    s3 = m3 - m4        s5 = m3 + m5
    Z0 = m0   Z1 = s2 + s3   Z2 = s4 + s5   Z3 = s4 - s5   Z4 = s2 - s3

Each output is rounded once, ``Y = round(Z / 2^18)``, that is the DFT scaled
by 1/16. No saturation is needed: each component of ``X`` is at most
``10 * 2048 * sqrt(2) = 28,963`` in magnitude, and 28,963 / 16 = 1,810 lies
inside the 12-bit range with room for the constants' rounding. The products
are exact, so the RTL may order its additions freely as long as it forms
these sums; the widths that the exact sums need are 15 bits for ``t5`` and
``t1 - t2`` and about 32 bits for the outputs before rounding.

Row SRAM word
~~~~~~~~~~~~~

Word bits ``24k+11:24k`` hold I and ``24k+23:24k+12`` Q of bin ``k`` of the
column output (natural bin order). Row 0's word also holds the snapshot's
tag in bits 253:240, and the other rows hold zero there:

=========== ====================================================
bits        field
=========== ====================================================
245:240     UE index
246         end of band
250:247     averaging weight ``w`` of the snapshot's band
253:251     report depth minus one of the snapshot's band
255:254     zero
=========== ====================================================

The tag is the 14-bit value ``{depth_m1, weight, eob, ue}`` wherever it
travels with a row or snapshot.

Row module
~~~~~~~~~~

Each lane computes, for one column bin ``kc``, ``B[kr] = sum v[r] W6^(r kr)``
over the six antenna rows, as a prime-factor DFT with ``N1 = 2`` and
``N2 = 3``. The crossbar delivers the rows in the input order
``r = (3 n1 + 2 n2) mod 6``, position ``3 n1 + n2``:

=========== = = = = = =
position    0 1 2 3 4 5
row r       0 2 4 3 5 1
=========== = = = = = =

After the radix-2 stage, the Winograd 3-point module with constants scaled
by 2^14 is::

    t1 = z1 + z2
    m0 = (z0 + t1) * 2^14
    m1 = -24576 * t1              (-1.5 * 2^14, exact)
    m2 = -j 14189 * (z1 - z2)     (sin 60 degrees * 2^14)
    s1 = m0 + m1
    Z0 = m0   Z1 = s1 + m2   Z2 = s1 - m2

and ``kr = (3 k1 + 4 k2) mod 6``:

=========== === === === === === ===
k1, k2      0,0 0,1 0,2 1,0 1,1 1,2
beam row kr 0   4   2   3   1   5
=========== === === === === === ===

Each output is rounded to an integer, ``B = round(Z / 2^14)``, a signed
16-bit number with no saturation (at most ``6 * 2048 * sqrt(2) = 17,378``).
The lane emits its six outputs in ``kr`` order.

Beam index and power
~~~~~~~~~~~~~~~~~~~~

Beam ``b = 10 kr + kc`` (0 to 59). Its power for one snapshot is
``P = I^2 + Q^2`` of the row output, exact, at most 604,000,000, so 30 bits
unsigned.

Band sums
~~~~~~~~~

A band sum is the exact sum of ``P`` over the band's snapshots. A band holds
at most 3,276 snapshots (a whole 273-PRB symbol), so a sum is below
``3,276 * 604,000,000 = 1.98e12 < 2^41``, and the sums are 41-bit unsigned
registers that can never overflow.

Averages
~~~~~~~~

An average is a 25-bit unsigned floating-point number with a 5-bit exponent
``e`` (bits 24:20) and a 20-bit mantissa ``m`` (bits 19:0), in units of
2^-10 of a band sum::

    e = 0:      value = m * 2^-10
    e > 0:      value = (2^20 + m) * 2^(e - 11)

The encoding is monotonic, so two averages compare as unsigned integers.
The averager works in a 51-bit fixed-point word ``a`` with 10 fraction bits
(``a = m`` for ``e = 0``, else ``(2^20 + m) << (e - 1)``). For a band with sum
``S``, weight ``w`` (0 to 15) and stored average ``A``::

    s = S << 10
    first band of the UE (valid bit clear):   r = s
    otherwise:   d = s - a                     (signed, 52 bits)
                 r = a + ((d + h) >>> w)       (h = 2^(w-1), or 0 for w = 0)

``r`` lies between ``a`` and ``s``, so it never overflows. It is encoded back
with one rounding: below 2^20, ``e = 0`` and ``m = r``. Otherwise, with ``n``
the position of the leading one (20 to 50), ``q = round(r / 2^(n-20))``; if
``q`` reaches 2^21 it is halved and ``n`` incremented. Then ``e = n - 19`` and
``m = q - 2^20``. Because ``S < 2^41``, ``e`` never exceeds 31.

With ``w = 5``, a beam stored at 40 whose new sums are 70 moves by 30/32 of a
unit each band, and one whose new sums are 41 still moves by 1/32, so weak
beams are ranked as they converge.

Average SRAM word
~~~~~~~~~~~~~~~~~

Average SRAM ``s`` (0 to 2) holds beams ``20s`` to ``20s + 19`` of every UE.
UE ``u`` occupies words ``4u`` to ``4u + 3``; word ``4u + w`` holds beams
``20s + 5w + p`` at bits ``25p+24:25p`` for ``p`` = 0 to 4, and zero in bits
127:125.

Top-k
~~~~~

Each beam gets the 31-bit key ``{average, 63 - b}``. Keys are distinct, and
the report lists the beams of the eight largest keys in descending order, so
ties in the average go to the lower beam index. The report carries the first
``k`` of them.

Units and their interfaces
--------------------------

Every unit in the ``clk`` domain takes ``rst_n``, the core reset from its
``reset_sync``, which asserts at once and releases on a clock edge. Control
flip-flops take it synchronously; datapath registers have no reset. Each
pipelined unit has a fixed latency, named in the unit as a ``localparam`` and
passes a sideband (valid, framing marks and tag) along with its data. Units
with wide enabled registers use ``clock_gate`` with ``test_enable`` tied to
``scan_en``. Every unit that can hold work exports ``idle``, high when it
holds no snapshot, row, sum or report.

Ingest to column module
~~~~~~~~~~~~~~~~~~~~~~~

The ingest forwards one row a cycle while rows are available and the store
has a slot. Its sideband is 20 bits, ``{snapshot_start, commit, abort,
index[2:0], tag[13:0]}``:

- ``index`` is the row (beat) number 0 to 5.
- ``snapshot_start`` marks row 0 and reserves a store slot at once (it is
  also sent straight to the store, ahead of the column pipeline).
- ``commit`` marks row 5 of a good snapshot; the slot then becomes readable.
- ``abort`` marks the last forwarded row of a bad snapshot; the reservation is
  returned and the slot is reused by the next snapshot.

A snapshot is the beats up to and including TLAST. It is good if it has
exactly six beats and TUSER is the same on all six. At a sixth beat without
TLAST the snapshot is aborted there, and the beats after it are dropped up to
and including the next TLAST. Each bad snapshot counts one framing error.

The ingest keeps the open band's configuration, UE and snapshot count. A
snapshot opens a band when no band is open, when its UE differs from the open
band's, or when the open band already holds 3,276 snapshots, which is where
the accumulator loads rather than adds. At the first beat of such a snapshot
the ingest takes the configuration that has crossed from APB, and the band
keeps it only if the snapshot is good. A bad snapshot leaves the open band's
configuration, UE and count as they were. Every snapshot of a band carries
the band's configuration in its tag.

``column_dft10`` has ``in_valid``, ``in_data[239:0]`` in the input-map order
above, ``in_side[SIDE-1:0]``, and returns ``out_valid``, ``out_data[239:0]``
in natural bin order and ``out_side`` a fixed number of cycles later. It
never stalls.

Snapshot store and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store writes each row into its ``row_sram`` at the slot of the current
write pointer. A row SRAM is single-port, and at full rate a write meets each
snapshot read, so each ``row_sram`` registers its row when it passes on the
write bus and performs the write in the next cycle in which its macro is not
read. The write pointer advances on ``commit``. A slot is readable once its
sixth row is in the macro. ``store_full`` is high while all 64 slots are
reserved, and the ingest then starts no snapshot.

A request at a wrapper's inputs in cycle ``t`` is registered at the end of
cycle ``t``, performed by the macro at the end of cycle ``t+1``, and its read
data is in the wrapper's read register from cycle ``t+3`` until the next read.
The six read registers together are the snapshot read register (1,440 bits
and the tag).

The crossbar steps through ``S = 10 / LANES`` cycles per snapshot. At step
``t``, lane ``l`` takes column bin ``kc = l + LANES t`` of all six rows, in
the 6-point input order, into its input register, straight from the read
registers. The next snapshot is read so that its first step follows the last
step of the one before, so the lanes run without a bubble while the store
holds complete snapshots. The lane sideband is 20 bits, ``{first, last,
step[3:0], tag[13:0]}``.

A snapshot with end of band waits in the read register, before its first
step, until the accumulator's hand-over register is free, and reserves it as
it starts (``handover_free``, ``handover_reserve``). Its tag is known only
after the read, so this is the one place where the lanes wait.

Lanes and power
~~~~~~~~~~~~~~~

``row_dft6`` has ``in_valid``, ``in_data[143:0]`` (position ``j`` at bits
``24j+23:24j``, I low), ``in_side``, and returns ``out_data[191:0]`` with beam
row ``kr`` at bits ``32kr+31:32kr`` (16-bit I low, Q high). ``beam_power``
takes that and returns ``out_power[179:0]``, beam row ``kr`` at bits
``30kr+29:30kr``. Both never stall, and all lanes run in lockstep.

Accumulators and hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator holds the open band's UE, its snapshot count and 60 sums.
For each snapshot, on its tag:

- with no band open, it loads the sums with the snapshot's powers and opens
  a band;
- with a band open for the same UE and fewer than 3,276 snapshots, it adds;
- otherwise (another UE, or a 3,277th snapshot) it discards the open band,
  counts one framing error, and loads the snapshot as a new band.

If the snapshot has end of band, the finished sums go into the hand-over
register with the UE and the band's configuration, and the band closes. The
next snapshot loads rather than adds, so the hand-over never stalls the
lanes.

Each lane keeps its sums in a ring of ``S`` positions of six sums (one
column group each). At every lane step the head group is added to the
lane's six powers and re-enters at the tail. The add is split at bit 21:
bits 20:0 of the sum and the power, and bits 40:21 of the sum with the
power's bits 29:21, are added side by side, and the carry out of the low
part is held beside the tail and added into bits 40:21 as the group moves
to the next position. So no carry runs through more than 21 bits in one
cycle, and a group is whole again long before it returns to the head
(``S`` is at least 5). Each of the two adds is a carry-select add, split
at bit 11 of the low part and at the top of the power's bits in the upper
part, so that the longest carry chain at the tail is 11 bits. The lanes'
power registers and the ring sit on different branches of the clock tree,
whose skew between them changes sign from the slow corner to the fast one
(about 40 ps early at the slow corner and 80 ps late at the fast one in
release 1.1), and the shorter chains give the paths into the tail the
setup margin that hold buffers on them, or a ring clocked at the mean,
cost. The UE, weight and depth of a closing band are taken
with its last step, and its 60 sums, each made whole, are copied from the
ring in the next cycle, when every group stands at its own position; the
register is full from the cycle after that. The copy reads the ring's
registers, so a snapshot that starts in that cycle does not disturb it. The
hand-over register is ``free``, ``reserved`` by the crossbar, or
``full`` until the averager releases it. Hand-over sum of beam ``b`` is at
bits ``41b+40:41b``.

Averager and top-k
~~~~~~~~~~~~~~~~~~

The averager takes a full hand-over register when the top-k selector is
ready, reads the UE's twelve words (SRAM 0 words 0 to 3, then SRAM 1, then
SRAM 2), updates five averages a cycle, writes them back, and passes each
word's five new averages to the top-k selector with their beam indices. It
releases the hand-over register when it has read the last sum, and finishes
all twelve writes before it reads for the next band. A 64-bit valid mask,
cleared by core reset and by BIST, marks the UEs with a stored average.

The top-k selector keeps the eight largest keys of the band and hands the
result (UE, depth and eight ranked beams with their averages) to the report
stream, which sends the first ``k``. Averager and top-k together finish one
band in at most 40 cycles, inside the 60 cycles that the shortest sustained
band (12 snapshots, 5 lane cycles each while a backlog drains) leaves. A
shorter band throttles the input and loses nothing, since each stage waits
for the next.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 888.9 ps
     - datapath, SRAMs, BIST
   * - ``pclk``
     - 10 ns
     - APB registers
   * - ``tck``
     - 40 ns
     - TAP

The three clocks are asynchronous. ``rst_n`` and ``presetn`` pass through a
``reset_sync`` in their own domain, which asserts at once and releases after
two edges. The TAP's flip-flops are reset directly by ``trst_n``. In
``test_mode`` each ``reset_sync`` passes its reset pin straight through, so
the tester controls the resets in capture.

A reset of one domain must never reach logic of another domain that stays
out of reset between that logic's clock edges. If it did, some flip-flops
of a word would see it at an edge and others not. Only the ports' own reset
acts at once: ``rst_n`` drops TREADY and TVALID with no clock edge. Every
other crossing reset goes through ``reset_seen``, two flip-flops of the
reading domain that are cleared by that domain's own reset.

Crossings use ``cdc_handshake``, a four-phase handshake with held data whose
sender starts a new transfer as soon as the last has finished, so the
receiver always holds a recent copy. Each end sees the other's reset through
a ``reset_seen`` and then drops its side of the handshake. The hold register
stays still while the link is down, so a request cut short by the sender's
reset is still taken whole if the receiver takes it before it sees the reset.
The configuration crosses from ``pclk`` to ``clk`` (7 bits) and the status
from ``clk`` to ``pclk`` (32 bits). A full round takes at most 6 ``pclk`` and
6 ``clk`` cycles.

The configuration's receiver keeps its word through ``presetn`` until the
reset value has crossed, and only lowers its valid flag, so a band never
takes a cleared configuration. The synchronized ``presetn`` from the same
receiver also closes TREADY, at one of the first four ``clk`` edges after
the assertion. The core takes each beat by the register that drives the
TREADY pin, so the source and the core agree on every beat. The status's
receiver clears its word when it sees the core reset, at a ``pclk`` edge, so
a STATUS read returns the old word whole or zero. A core reset can be as
short as 14.2 ns, while ``pclk`` needs up to three periods to see a request
go, so the status sender waits 32 ``clk`` cycles after a reset before its
next load.

BIST start is the run bit of a TAP data register, synchronized into ``clk``
with no reset and acted on at its rising edge. The edge detector is loaded
from the synchronized level while ``rst_n`` is asserted, so a reset can only
lower it. The BIST status stays held in ``clk`` from the end of a run until
the next start or a core reset. ``done`` is synchronized into ``tck``, and the
TAP copies pass, fail and the mask at the first ``tck`` edge that sees it.
BIST_STATUS shows that copy once the synchronized ``done`` has stayed high
for two more edges. A core reset clears ``done`` and the status at one
``clk`` edge, so a copy taken across that edge is never shown, and a capture
returns the old status whole or zero.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - timed
   * - ``func``
     - 888.9 ps
     - 0
     - 0
     - mission paths
   * - ``shift``
     - 10 ns
     - free
     - 1
     - chains and lockup latches, ``scan_en`` to every scan flip-flop and
       clock gate, hold at the macros
   * - ``capture``
     - 888.9 ps
     - 0
     - 1
     - functional paths with test-mode reset and clock-gate control
   * - ``bist``
     - 888.9 ps
     - 0
     - 0
     - BIST paths with the macro inputs selected to BIST, TAP running

Memory BIST
-----------

On a rising edge of the run bit the controller clears its status, asks the
ingest to stop at the next snapshot boundary, and waits until every unit is
idle: the ingest between snapshots with no beat held, the column pipeline,
store, lanes, accumulator pipeline, hand-over register, averager, top-k
selector and report stream all empty. Only then does it select the macro
inputs to BIST. It runs March C-, ``{up(w0); up(r0,w1); up(r1,w0);
down(r0,w1); down(r1,w0); up(r0)}`` with solid data, one operation a cycle,
on the six row SRAMs together and then the three average SRAMs together, and
records each macro that reads a wrong bit. It then clears the valid mask,
returns the macros and releases the input. The open band's sums stay in the
accumulators.

Macro ``i`` in the failing-macro mask is row SRAM ``i`` for ``i`` = 0 to 5
and average SRAM ``i - 6`` for ``i`` = 6 to 8.

Each wrapper takes the BIST bus ``bist_active``, ``bist_ce``, ``bist_we``,
``bist_addr[7:0]`` (the row SRAMs use bits 5:0), ``bist_wdata`` (one bit,
written to every bit of the word), ``bist_check`` and ``bist_expect``, all
presented in the same cycle as the operation, and returns a one-cycle
``bist_error`` five cycles after a checked read whose word has any bit other
than ``bist_expect``. The controller drives a separate ``bist_ce`` for each
group (``bist_ce_row``, ``bist_ce_avg``), so only one group runs at a time.

Timing budget
-------------

The core clock leaves 888.9 ps less 27 ps of setup uncertainty, and every
cell and net is derated by 5% (10% on the SRAMs, which have a typical view
only). The port budgets count from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - path
     - room at the slow corner
     - how the RTL meets it
   * - sample stream pins to registers
     - 888.9 - 578 - 27 = 284 ps
     - pin registers with no logic ahead of them
   * - ``s_axis_tready``
     - 284 ps
     - a register and one AND gate with a reset copy of its own
   * - report outputs, ``m_axis_tready``
     - 888.9 - 400 - 27 = 462 ps
     - output registers behind a clock gate enabled through one gate
   * - APB
     - 10 ns - 4.5 ns - 27 ps on ``pclk``
     - registers read combinationally, zero wait states
   * - test port
     - 40% of the 40 ns TCK each way
     - TDO from a falling-edge register
   * - SRAM read
     - 218 ps plus 10% to the read register at the macro pins
     - nothing between the macro and its read register
   * - crossbar
     - one cycle across about 150 um of macro edge
     - a one-hot select and one mux level
   * - datapath stages
     - about 780 ps after uncertainty and derate
     - at most about 600 ps of logic per stage unplaced; wide adds split
       into carry-select parts of at most 15 bits, and the 41-bit band
       sums split across two cycles at bit 21 (as one cycle, synthesis
       mapped them as 713 ps of logic)

The sample port has the narrowest window in the block. Its input delays
count from a reference register at the mean clock arrival, and the port
register's clock path parts from the reference's at the clock pin, so the
derates apply to both whole paths: about a tenth of the insertion delay is
lost on each side (some 50 ps of a 500 ps tree at the slow corner, 28 ps of
280 ps at the fast one). With the port register's clock ``o`` ps after the
mean (midway between early and late) and ``d`` the path from the pin to the
register's D:

.. list-table::
   :header-rows: 1

   * - check
     - condition
     - with this tree
   * - setup, slow corner
     - d(slow, late) <= 888.9 - 578 - 27 - 18.7 (setup) - 50 + o(slow)
     - d <= 215 + o(slow) ps
   * - hold, fast corner
     - d(fast, early) >= 8 + 5 (hold) + 28 + o(fast)
     - d >= 41 + o(fast) ps

A BUFx2 in SLVT is about 2.0 times slower late at the slow corner than early
at the fast one (2.4 in RVT, from the tree-stage reports), and the input
buffer adds about 35 ps at the slow corner. Meeting hold then costs
35 + 2.0 (41 + o(fast)) of the setup room, so the window is open while
o(slow) - 2.0 o(fast) > -98 ps, less what routing takes (20 to 40 ps
between the tree stage and sign-off in run ``route-4``). We hold the port
registers at about 10 ps before the mean at the slow corner. At the fast
corner they come out about 20 ps after it (run ``route-5`` at the tree
stage), which leaves about 45 ps for routing. The hold
buffers on these paths are SLVT for the lower ratio. The tree stage fixes
their hold to 15 ps short of its margin and the ECO on the routed layout
fixes the rest, because the tree stage's estimate of the routed clock is
too rough to set a few picoseconds of hold without taking setup.

Crossings between ``clk``, ``pclk`` and ``tck`` are bounded at one core
clock period with ``set_max_delay -ignore_clock_latency`` and carry no hold
check. Each is a two-flop synchronizer or the held data of a four-phase
handshake, so the bound only keeps the wires short.

Floorplan
---------

The die is a 1.4:1 rectangle of 286.1 x 204.4 um, with the core 2.16 um
inside it. The first synthesis gave 14,854 um2 of standard cells, scan
replacement adds 1,459 um2 and the nine macros take 13,550 um2 (six of
33.25 x 46.8 um and three of 16.72 x 84 um), so 53% starting utilization
needs a core of 56,345 um2. The frozen floorplan is that outline, 58,485 um2
of die, and ``make utilization`` on the floorplan of run ``route-1`` reads
52.87% of the 56,385 um2 core (53.26% with the taps).

The data flow runs west to east. The sample stream enters on the west edge
into the ingest and column module. The six row SRAMs stand in two columns of
three, 34 um in from the west edge of the core, with a 34 um spine between
them: rows 0 to 2 are mirrored (MY) so that their pins face east into the
spine, rows 3 to 5 are unturned (R0) with their pins facing west. The
snapshot read registers, crossbar, lanes and band sums fill the spine and
the region east of it. The three average SRAMs stand side by side at the
east edge, 20 um apart, with their pins facing west toward the averager and
top-k selector. The report stream, APB and the test port sit on the east
edge, ``clk`` and ``rst_n`` on the north edge and the scan ports on the
south edge. Macros are never turned by 90 degrees, because their pins are
M4 shapes on one vertical edge.

Signals route on M1 to M7. The grid has the kit's M1 and M2 rails, straps
on M5 to M7, and M8 and M9 covered with straps under bumps on a 50 um
checkerboard of VDD and VSS (6 columns by 4 rows over the block).

Scan chains
-----------

Every flip-flop on ``clk`` and ``pclk`` without an asynchronous reset is a
scan flop (20,013 of them), on 16 chains of 1,250 or 1,251 flops. The flops
with an asynchronous reset (the reset synchronizers, TREADY and the TAP's
state) and the two TAP flops on ``tck`` stay off the chains. The chains are
stitched after placement, before the clock tree, so that the tree and the
hold repair see them.

We cut the die into 16 vertical strips of equal flop count, west to east,
and each strip into six columns that its chain walks up and down, so a chain
starts and ends near the south edge, where its ports are. The 52 ``pclk``
flops sit by the APB pins in the east, so they close the last chain, behind
one lockup latch (``DLLx1``). The latch is clocked by the last ``clk`` flop's
clock and is open while that clock is low, so it holds the bit through the
high phase and a ``pclk`` edge up to half a period late still takes the right
bit. The second stage of each two-flop synchronizer follows its first stage
on the chain, and no chain ends on a synchronizer stage, so a first stage
feeds only its own second stage. ASAP7's scan flops have only ``QN``, so a
chain inverts at every flop. A buffer stands at each scan port.

Once the tree is built, each chain keeps its flops, ports and lockup latch,
and its ``clk`` flops are put in the order of a walk down the tree (children
and the flops under one leaf from south to north), so that neighbours on a
chain share as much of their clock path as they can. Stitched by placement
alone, neighbours often hung on branches that part near the clock pin, and
the derates over almost the whole tree then took some 8,000 hold buffers on
scan inputs (run ``route-4``). In the tree order the tree stage's repair
puts 52 there (run ``route-5``), at the cost of longer scan wires within
each strip.

The chain order is handed off as ScanDEF in ``scan_chains.def`` beside the
final database, and a copy of the routed run's file is kept in ``runs/``.

Clock tree
----------

The ``clk`` tree is built by the flow's tree builder from the stitched
placement, with clusters of at most 12 sinks within 30 um, and routed on M4
to M7, whose resistance is under half of the flow's default clock wire, so
the builder sizes the tree for M5. It hangs the 54 clock gates on a tree of
their own and balances that against the ungated registers by an estimate,
which left whole gated branches 50 to 200 ps off. After the tree is built we
measure each gate's branch against the mean arrival at the ungated
registers: a late gate's clock input moves up the tree by the levels that
come nearest, and an early gate gets clock buffers ahead of it.

The builder legalizes some tree buffers beside the SRAM columns, up to
70 um from the loads that they drive, so their nets crossed a column and
the sample-stream registers at the west edge got slow, late edges (68 ps of
slew at the typical corner in run ``route-1``). Before the balance, each
tree buffer with at least two loads whose centre lies 20 um or more away
moves to that centre, unless it lies on a macro, and its parent follows in
the next pass. This took the spread of the ungated registers from 117 ps
to 82 ps in the slow-corner estimate after the tree (run ``route-2``, one
placement with and without the moves). The builder also leaves a few
registers on a net that drives the next level's buffers, so they skip that
level and clock 50 to 80 ps before their neighbours. Each of them moves to
the output of the nearest buffer on its net.

Each SRAM has a clock gate of its own, which is aimed 80 ps ahead of that
mean at the slow corner. The gate stands by the wrapper registers, up to
85 um from the macro's clock pin, so a ``BUFx6f`` beside the pin drives the
pin and the gate drives only the buffer. The SRAM read registers' gates are
aimed 60 ps ahead of the mean as well: the macro output reaches them with
more than 600 ps to spare, while their paths into the averager's decode
missed by 56 ps when they were clocked at the mean. The macro inputs need about 50 ps of hold at every
corner, which the advance provides without buffers on the 2,000 or so macro
input pins, and it costs the write paths 80 ps of the 888.9 ps period and
gives the read paths the same. The post-tree timing report gives the hold
slack at each macro's inputs at the fast corner.

The builder hung the sample port's 249 input registers some 25 to 35 ps
after the mean, which the port's window cannot carry (see the timing
budget). Each leaf that clocks them gets a twin of its own beside them, fed
from the tree level whose arrival comes nearest 10 ps before the mean, and
the port registers move to the twins. The ports count from the register
nearest the mean at each corner, chosen as the constraints are read, so
every session reads its parasitics first.

The tree's targets at every corner and mode are an insertion delay of at
most 600 ps and a skew of at most 100 ps (about 11% of the period) over the
registers, the planned lead of the SRAMs and of the read registers aside.
Each lead is reported beside the skew, and a read register that ends up
later than every other register fails the check. ``make clock-tree`` measures both on the
routed layout with extracted parasitics.

The tree stage balances on estimated wires, and the routed tree of run
``route-7`` came out with 110.4 ps of register skew: the accumulator's
gated branches last, carrying the setup of the band sums into them, and
the ingest's gated branches and the sample port's valid and last registers
first. The ECO's first pass therefore reads the routed tree at both
corners before its repair, and gives each clock branch (a clock gate's, or
an ungated leaf's early registers) whose earliest register lies more than
94 ps below the latest register a ``BUFx4`` delay buffer, as long as the
branch's latest register stays below the top by the buffer's delay and
its launches keep the delay plus 10 ps of setup slack. The late end is
left where it is. Run ``route-8`` delayed the ingest's three gates and one
leaf of the sample port so, and read 85.7 ps (slow) and 87.0 ps (fast).

``pclk`` and ``tck`` have small trees of their own. Their registers talk to
``clk`` only through synchronizers and held data.

Tree plan for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's tree is the stock builder's with the fixes above after it.
Its facts, read by ``make clock-plan`` on the routed database of run
``release-2`` (extracted, slow corner unless named), are where the plan
starts. The arrival is the mean of each group's registers.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - centre (um)
     - arrival slow / fast (ps)
     - against the register mean, slow / fast (ps)
   * - ungated registers
     - 8,443
     - 131.5, 105.2
     - 444.5 / 274.6
     - -7.0 / -4.4
   * - gated registers (55 gates)
     - 9,456
     - 168.2, 86.4
     - 468.4 / 290.3
     - +16.8 / +11.4
   * - SRAM clock pins
     - 9
     - 134.4, 131.3
     - 406.6 / 236.2
     - -45.0 / -42.8
   * - SRAM read registers
     - 1,838
     - 115.1, 83.3
     - 398.4 / 240.8
     - -53.2 / -38.1
   * - sample port registers
     - 249
     - 5.0, 110.5
     - 443.2 / 277.8
     - -8.4 / -1.1

The tree has 2,168 buffers (919.5 um2), all but 87 of them ``BUFx24``
(2,069 in LVT), on 14 levels below the ``clk`` pin, and 49,446 um of
wire, 59% of it on M2 and M3, where the leaf nets mostly run (77 to 98%
of levels 10, 12 and 13) although the tree's nets start at M4.
The 55 clock gates (``ICGx1``) stand a median of 6.2 um from their
registers' centre, but the three ingest gates stand 63 to 68 um from it,
at x = 72 um with their registers along the west edge. Only 106 nets carry
the builder's double-spacing rule, and only 2,707 um of wire lies on it.
Routing moves every group 56 to 69 ps earlier than the tree stage's
estimate at the slow corner and 26 to 37 ps at the fast one, and the
sample port registers 11.0 and 8.6 ps earlier than the mean.

The plan for release 1.2 is in steps, each judged at the tree stage on
the extracted clock and at global route before any detailed route:

- The ring tail's adds have the margin that a ring at the mean needs on
  the lanes' paths into its upper part (run ``rtl-1f``, +23.6 ps at global
  route). The low part's 11-bit chains do not yet (-6.5 to -20.1 ps).
- Each gate stands at its registers' centre, with a clone for a gate
  whose registers lie apart, and is sized for its load. No gate is lifted
  onto a net whose delay is estimated as unloaded; each gets a feed of its
  own, measured after every move.
- A trunk of its own from the north ``clk`` pin on M6 and M7 with double
  width and spacing feeds leaf trees of the builder's, clustered by sink
  density.
- The ECO keeps the clock nets' wires, bounds its gate delays and clock
  cell swaps by this plan's skew and the port window, and aims its skew
  step at 70 ps.

The aims are an insertion of at most 420 ps at the slow corner and a
register skew of at most 70 ps at both corners. The per-group predictions
come with the trunk's design and are not made yet. The hold buffers get a
budget by class, against release 1.1's counts (``make hold-buffers`` and
``make hold-causes`` on ``route-8``, whose layout ``release-2`` rebuilt):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - budget
   * - sample port window
     - about 1,450 to 1,550
     - 1,450
   * - scan inputs
     - 314
     - 300
   * - SRAM read registers' lead
     - about 770
     - 700
   * - ring and hand-over copies
     - most of 3,579 register-launched paths
     - 500
   * - the rest of the tree stage's repair
     - the remainder
     - 1,500
   * - the ECO's repair
     - 2,755
     - 500
   * - all, of about 115,000 cells
     - 9,895 (8.5%)
     - 4,950 (4.3%), at most 5%

Power grid and drop
-------------------

Bumps stand on a 50 um checkerboard of VDD and VSS, centred on the core,
in as many columns and rows as keep each 16 um pad over the core: six
columns by four rows, 24 bumps, so each bump of a rail serves 4,870 um2 of
the die. M8 and M9 carry no signals, so both are covered
with straps 1.6 um wide that alternate between VSS and VDD every 3.125 um,
eight pairs to a bump pitch, and each rail has a strap every 6.25 um. A VDD
strap runs 0.8 um east of each bump column. The first grid had only one
strap of each rail under each bump column and row, and only five bump
columns, which left 41 um at the west and east edges. Each rail's M8 and M9
then had a sheet resistance of about 12.5 ohms a square (0.4 ohm a square
over 1.6 um of every 50 um), and the drop at the workload came to 6.1%,
against the 2.4% allowed, worst in the column module at the west edge. The
dense straps bring the sheet resistance to about 1.6 ohms a square, and the
sixth column puts a bump column 16 um from each edge. M7 straps run every
10.8 um, M6 and M5 every 5.4 um, and the kit's M1 and M2 rails carry the
cells. The SRAMs' M4 supply pins are joined by the M5 straps that pass over
them. For the drop analysis each bump's 16 um pad feeds every M9 strap of
its rail that lies wholly under it (three of VDD or two of VSS), at five
points along each.

The specification estimates 2.5 mW for each row SRAM and 3 mW for each
average SRAM, since the SRAM views carry no such figure. The power analysis
adds to each macro that estimate less the power that its Liberty view
already gives at the workload.

Verification
------------

The self-checking testbench ``beam_selector_tb`` drives the cases that the
reference model writes and compares every report beat with the model's. Its
runs are the twelve of ``design.json`` and the five under ``[[extra_bench]]``
in ``signoff/beam_selector.toml``: the four reset runs below and
``bist_restart``. Sign-off's bench check runs the twelve, and its coverage
and mutant checks run all seventeen, each of which must pass with no mutant
in. At a release only the twelve count.

``bist_restart`` stops both clocks at chosen points. The TAP enters Update-DR
for a new run bit while a BIST run is still busy, and ``tck`` stops there.
``clk`` stops as soon as the run has ended, the run bit then rises, and the
TAP sees the first run's done before the core starts the second run. A
BIST_STATUS capture in the second run's flush must show no fail, since no
macro is faulty, and the second run must then pass. The capture reads done
with pass and fail clear (0x001), which the interface specification
describes.

Reset tests
~~~~~~~~~~~

The requirements ask for the reset tests below. Each run checks its outcome
at the ports: TREADY, TVALID and PREADY while a reset is asserted, the
registers, IDCODE, the run bit and BIST_STATUS afterwards, and every report
beat against the model. The minimum lengths are those of the interface
specification (16 ``clk`` cycles, 4 ``pclk`` cycles and 10 ns).

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what the run does
   * - ``rst_n`` alone in traffic
     - ``reset_core``
     - ``rst_n`` for 16 cycles at each beat of a snapshot and at each rank of
       a report beat. The reports restart at sequence number 0 and CONFIG
       keeps its value. Then ``rst_n`` in each cycle from the last beat of
       the case's first band to the first beat of its report (59 cycles, as
       the run prints it), the span in which the band's sums pass to the
       hand-over register; after each, no report beat may come before an
       input beat is sent, and the case then runs again from its start.
       Each pass must take the band's beats in the same number of cycles
       as the pass that measured the span.
   * - ``presetn`` alone in traffic
     - ``reset_apb``
     - ``presetn`` for 4 ``pclk`` cycles in traffic, and while the core runs
       another CONFIG. The band in progress keeps its configuration and the
       next one runs the reset value.
   * - ``trst_n`` alone in traffic
     - ``reset_tap``
     - ``trst_n`` for 10 ns with traffic and the run bit high. IDCODE is
       selected, the run bit is low and the BIST status is kept.
   * - access in the first cycle after ``rst_n``
     - ``reset_first``
     - the beat that waits when TREADY first rises after ``rst_n`` is taken
       in that cycle
   * - access in the first cycle after ``presetn``
     - ``reset_first``, ``reset_apb``
     - a read of CONFIG whose setup phase is the first whole ``pclk`` cycle
       after the release, with ``presetn`` released 0.3 ns before and after
       a ``pclk`` edge and in mid-cycle, completes with no wait state
   * - access in the first cycle after ``trst_n``
     - ``reset_first``
     - the first TCK edge after the release takes TMS low to
       Run-Test/Idle, which the IDCODE scan that follows shows
   * - each reset alone at its minimum length
     - ``reset_core``, ``reset_apb``, ``reset_tap``, ``reset_first``
     - as above, each at exactly its minimum length
   * - the resets together at their minimum length
     - ``reset_start``
     - the three resets fall in the same instant and each ends at its
       minimum length
   * - from a random start state
     - ``reset_start``
     - the design powers up with random register and memory contents
       (``+verilator+rand+reset+2``) and runs before the resets. Then three
       more rounds at random points of traffic, one with BIST running and
       one with the TAP in Shift-DR, each with an APB access started while
       ``presetn`` is asserted.
   * - in each cycle of the APB-to-core transfer
     - ``reset_config_crossing``
     - ``rst_n`` in each of the 96 ``clk`` cycles after a CONFIG write (a
       full round takes at most 6 ``pclk`` and 6 ``clk`` cycles, about 73
       ``clk`` cycles), each followed by six bands of traffic. Then
       ``presetn`` in each of the 9 ``pclk`` cycles after a write, each
       followed by a band that must run the reset value.
   * - in each cycle of the TAP-to-core transfer
     - ``reset_bist_crossing``
     - ``trst_n`` and ``rst_n`` in each of the 9 ``clk`` cycles after the
       run bit rises. After ``trst_n`` the BIST either never starts or passes,
       and it must start once the bit has been high for 4 cycles. After
       ``rst_n`` BIST_STATUS reads zero and no BIST starts until the run
       bit falls and rises again.
   * - the resets together, at random lengths
     - ``reset_all``
     - the three resets overlapping at random lengths from random states in
       traffic

Mutants that no test reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants of the sign-off draw survive every run, and ``make
formal-mutants`` proves for two of them that they change no output. A
fourth, mutant 10, survived the runs until ``bist_restart`` was added. Each
proof builds the mutant from the RTL, keeps the units named below, cuts every
other unit at its pins (its outputs are free inputs shared by both designs,
its inputs are compared in every cycle), leaves the SRAM contents free, holds
``scan_en`` and ``test_mode`` low as in mission mode, and lets ABC's PDR show
from a start of zeros that no input sequence, resets included, makes the two
designs differ. Where the units kept run on ``clk`` alone, one step of the
proof is one ``clk`` cycle. Where they also run on ``tck`` (the TAP and the
BIST controller), every clock and asynchronous reset is a free input, so any
ratio and phase of the clocks is covered, stopped clocks included. ``make
formal-selftest`` runs the proof on mutant 16 (``clk`` alone), on mutant 10
and on a change of the TAP's Capture-DR exit (free clocks), which the bench
catches, and each must find the difference.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 95
     - ``topk.band_depth_m1_q`` loaded from the candidates that are not a
       band's first
     - proved equivalent (``averager`` and ``topk``). Every candidate of a
       band carries the depth taken at the band's start, and the next band
       starts only after the merge has read it.
   * - 100
     - ``check_q`` of average SRAM 0 left out of ``rst_n``
     - proved equivalent (``averager`` with average SRAM 0, ``bist``). A
       stale check bit leaves the wrapper's error output within five
       ``clk`` edges of the reset, and the controller, which ignores errors
       outside March C-, takes at least six edges after the reset to start
       it.
   * - 96
     - the read register of average SRAM 0 loaded in every cycle
     - not proved. The macro output changes only on a read, so the
       register differs only after a read that ``rst_n`` cut, and the
       averager reloads it before it uses it. The proof needs the whole
       averager and top-k selector, update units included, and PDR found no
       invariant in 20 minutes. A bounded search found no difference in 21
       cycles. With the update units cut, so that the register's output is
       compared in every cycle, the proof finds that difference (a core
       reset during a read, ``96-reset-free`` in ``make formal-selftest``)
       and, with the core reset held inactive, proves the two equal
       (``96-reset-held`` in ``make formal-mutants``). That bounds where the
       mutant acts; that the averager never uses the cut read is not
       proved, so the mutant stays a survivor.
   * - 10
     - ``bist_fail`` high in the flush cycles at the end of BIST
     - caught by ``bist_restart``. With the core clock running, the TAP's
       synchronized done has fallen long before any flush, and the status
       shows no fail bit then. The proof with free clocks (``make
       formal-selftest``, the March counters left free) found the sequence
       that the run now drives.
