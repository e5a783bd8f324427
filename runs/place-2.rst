place-2: placement after the RTL timing fixes
=============================================

Same flow settings as ``place-1``, RTL of commit aaf6581. Figures from
``make mode-timing`` on the placed database (slow corner, ideal clocks,
placement parasitics, scan flops and clock gates in, 5% derate, 27 ps
setup uncertainty):

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
   * - ``func``
     - -16.5
     - -16.5
   * - ``shift``
     - 0.0
     - 0.0
   * - ``capture``
     - -5.7
     - -5.7
   * - ``bist``
     - -16.5
     - -16.5

The one failing endpoint in ``func`` and ``bist`` is ``s_axis_tready``
(300.3 ps against 283.9 ps), from the new port reset copy through its AND
gate to the pin. The worst register-to-register path has +36.7 ps, from a
squarer into the band-sum ring. WNS is within the 44 ps (5% of the period)
that this stage allows; the port path is left for the clock-tree stage,
where the port registers are placed near the mean clock arrival.

Other figures of the run:

- synthesis: 106,631 cells (``LANES = 2``); the same RTL at ``LANES = 1``
  gives 88,356
- placed: 110,627 standard cells, of which 27.9% LVT, 60.6% RVT and 11.5%
  SLVT; 20,015 scan flops and 75 asynchronous-reset flops off the chains
- utilization 53.0% (29,907 um2 of cells, taps and macros in a 56,385 um2
  core); die 286.1 x 204.4 um
- ``signoff run --early`` on the placed database: lock, placement, sdc,
  constrained and exceptions pass in every mode
- ``scripts/check_floorplan.tcl``: passes
