place-1: first placement of the whole block
===========================================

The first full synthesis and placement, at ``LANES = 2`` with scan flops in,
53% starting utilization on a 286.1 x 204.4 um die (1.4:1). Placement
closed at -299.8 ps WNS and -570.1 ps TNS at the slow corner in ``func``,
from only 20 failing endpoints::

    s_axis_tready (output)                       283.9  583.7 -299.8 (VIOLATED)
    accumulator.handover_sum[819]$_DFF_P_/D      833.9  865.5  -31.6 (VIOLATED)
    accumulator.g_lane[1].g_position[3].sum_d[204]  833.9  865.5  -31.6 (VIOLATED)
    report.sequence_q[6]$_SDFFE_PN0P_/D          833.7  857.1  -23.4 (VIOLATED)
    lanes[1].squarer.beam[3].saved[44]$_DFF_P_/D 834.6  856.7  -22.1 (VIOLATED)

The TREADY gate took the core reset after that reset had been buffered out
to every control flop of the block, about 500 ps of tree. The ring adders of
the band sums were plain 41-bit adds behind a load multiplexer, and the
report sequence count sat three gates behind ``m_axis_tready``.

Fixes, all in the RTL: TREADY and TVALID each take a three-stage reset copy
of their own, which still asserts at once and has a fanout of one; the ring
adders use the carry-select form; the sequence count moves one cycle after a
report's last beat. ``place-2`` shows the result.
