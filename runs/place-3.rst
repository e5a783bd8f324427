place-3: the landing checks from a clean clone
==============================================

``bash .ci/run`` in a fresh clone of commit 09c7613 (with the floorplan
check's fix of commit 63d8ba4 applied; placement inputs are the same as at
63d8ba4). The whole script took 28.7 minutes on this machine and ended
``ci: 6 passed, 0 failed``: the model self-check, the vectors check, sign-off
lock, design, bench and mutants (27 of 30 and 17 of 20), the flow through
placement, the floorplan check (53.1% utilization, 20,015 scan flops) and
the early sign-off run on the placed database (lock, placement, sdc,
constrained, exceptions).

Timing from ``make mode-timing`` on its placed database (slow corner, ideal
clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
   * - ``func``
     - -45.2
     - -45.2
   * - ``shift``
     - 0.0
     - 0.0
   * - ``capture``
     - -15.4
     - -15.4
   * - ``bist``
     - -45.2
     - -45.2

The worst hold slack is +12.1 ps. Placed standard cells: 111,862, of which
28.7% LVT, 60.0% RVT and 11.4% SLVT. Synthesis gave 106,631 cells.

The one failing path is again ``s_axis_tready``, 1.2 ps beyond the 44 ps that
this stage allows::

    ingest_port_reset.g_third.third_stage/QN (DFFASRHQNx1)   61.6   61.6
    _178499_/Y (NAND2x1_ASAP7_75t_R)                          14.8   76.4
    _178501_/Y (OA211x2_ASAP7_75t_R)                         109.7  186.1
    place7790/Y (BUFx6f_ASAP7_75t_L)                          45.8  231.9
    wire1229/Y (BUFx16f_ASAP7_75t_R)                          95.4  327.4
    s_axis_tready (out)                                        1.7  329.1
    data required time                                              283.9

Synthesis merged the TREADY gate into an OA211 that it shares with the
ingest's own use of ``tready_q``, and placement put that gate with the
ingest control logic, about a buffer's reach from the west edge. The
register-to-register paths keep at least +23.0 ps. ``place-2`` had the same
RTL with earlier flow settings and read -16.5 ps on this path, so the
figure moves with placement. The fix, a TREADY register of its own that no
other logic reads, is in ``place-4``.
