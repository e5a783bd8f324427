place-4: landing checks with TREADY from its own register
=========================================================

``bash .ci/run`` in a fresh clone of commit 4ff87c6, in which TREADY comes
from a copy of its register that nothing else reads. All six steps passed
(``ci: 6 passed, 0 failed``, 32.5 minutes), among them sign-off bench and mutants (27 of 30
and 17 of 20), the floorplan check (53.1% utilization, 20,015 scan flops, 76
asynchronous-reset flops off the chains) and the early sign-off run.

Timing from ``make mode-timing`` on its placed database (slow corner, ideal
clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - ``func``
     - 0.0 (+4.5)
     - 0.0
     - ``s_axis_tready``
   * - ``shift``
     - 0.0
     - 0.0
     -
   * - ``capture``
     - 0.0 (+4.5)
     - 0.0
     - ``s_axis_tready``
   * - ``bist``
     - 0.0 (+4.5)
     - 0.0
     - ``s_axis_tready``

The TREADY path now reads 279.4 ps against 283.9 ps (it was 329.1 ps in
``place-3``). The worst register-to-register path keeps +22.4 ps, into the
band-sum ring. The worst hold slack is +12.1 ps with ideal clocks. Synthesis
gave 106,751 cells; 111,995 standard cells are placed, of which 28.6% LVT,
61.3% RVT and 10.2% SLVT.

.. image:: img/placed.png

The picture (``scripts/placement_picture.py`` on the placed DEF) shows cell
density in grey and the macros in blue: the two columns of row SRAMs with
the spine between them, and the three average SRAMs in the east region.
