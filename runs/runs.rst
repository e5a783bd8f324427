Runs
====

Each row is one flow run that decided something. Slack figures are at the
slow corner in ``func``: for the placement runs with ideal clocks and
parasitics estimated from the placement, for routed runs from the sign-off
run on the routed layout, with the tree propagated and extracted
parasitics. Hold is the worst hold slack at any corner there. Overflow and
DRC are empty until a run reaches global and detailed routing; DRC counts
the router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core area (um2)
   * - `place-1 <place-1.rst>`_
     - cae4364
     - global and detailed placement
     - -299.8
     - -570.1
     -
     -
     -
     - 56,385
   * - `place-2 <place-2.rst>`_
     - aaf6581
     - global and detailed placement
     - -16.5
     - -16.5
     - +12.2
     -
     -
     - 56,385
   * - `place-3 <place-3.rst>`_
     - 09c7613
     - global and detailed placement (landing checks)
     - -45.2
     - -45.2
     - +12.1
     -
     -
     - 56,385
   * - `cts-trial <cts-trial.rst>`_
     - aaf6581
     - stock clock tree (stopped in global routing)
     - -584.3
     - -20,969.5
     -
     -
     -
     - 56,385
   * - `place-4 <place-4.rst>`_
     - 4ff87c6
     - global and detailed placement (landing checks)
     - 0.0 (+4.5)
     - 0.0
     - +12.1
     -
     -
     - 56,385
   * - `cts-1 <cts-1.rst>`_
     - 4ff87c6
     - clock tree, stopped in its repair (runs 1 and 2)
     - -4,161 / -365.6
     -
     -
     -
     -
     - 56,385
   * - `cts-2 <cts-2.rst>`_
     - 4ff87c6
     - global route, stopped in its hold repair (run 3)
     - +0.1 (after the tree)
     -
     - -54.9 (after the tree)
     - 0
     -
     - 56,385
   * - `route-1 <route-1.rst>`_
     - 35b5336
     - detailed route, fill, GDS; the ECO ran out of memory
     - -8.0
     - -11.6
     - -45.7
     - 0
     - 0
     - 56,385
   * - `route-2 <route-2.rst>`_
     - d49c24a
     - global route (grid and clock-tree trials; stopped)
     - -123.7 (at global route)
     -
     -
     - 0
     -
     - 56,385
   * - `route-3 <route-3.rst>`_
     - dff0ca3
     - detailed route, ECO, fill, GDS (sign-off ``pass2``)
     - -71.0
     - -1,007
     - -2.4
     - 0
     - 0
     - 56,385
   * - `route-4 <route-4.rst>`_
     - 50b4741
     - detailed route, ECO, fill, GDS (sign-off ``pass3``)
     - -38.5
     - -494
     - -3.7
     - 0
     - 0
     - 56,385
   * - `route-5 <route-5.rst>`_
     - 50b4741
     - tree stage (four trials), detailed route, ECO, fill, GDS (sign-off
       ``pass4``)
     - -29.6
     - -47.7
     - -15.7
     - 0
     - 0
     - 56,385
   * - `route-6 <route-6.rst>`_
     - 50b4741
     - ECO in passes on ``route-5``'s first pass (threshold-voltage swaps,
       no route), fill, GDS (sign-off ``pass5``)
     - +6.7
     - 0
     - -12.1
     - 0
     - 0
     - 56,385
   * - `route-7 <route-7.rst>`_
     - 50b4741
     - ECO swap passes with clock cells on ``route-5``'s first pass, fill,
       GDS (sign-off ``pass6``, ``pass7``)
     - +6.7
     - 0
     - +2.2
     - 0
     - 0
     - 56,385
   * - `cts-3 <cts-3.rst>`_
     - 50b4741
     - tree stage with buffers at the lifted clock gates (4 and 8 threads)
     - +0.1 (after the tree)
     -
     -
     -
     -
     - 56,385
   * - `release-1 <release-1.rst>`_
     - 50b4741
     - one ``make signoff`` from a clean checkout of 7bbce04: synthesis to
       GDS, the ECO's four passes, views, sign-off; the layout of
       ``route-7``
     - +6.7
     - 0
     - +2.2
     - 0
     - 0
     - 56,385
   * - `route-8 <route-8.rst>`_
     - 50b4741
     - ECO with delay buffers on the early clock branches, from
       ``route-5``'s detailed route; fill, GDS (sign-off ``pass8``);
       register skew 85.7 ps
     - +4.9
     - 0
     - +1.4
     - 0
     - 0
     - 56,385
   * - `cts-4 <cts-4.rst>`_
     - 50b4741
     - tree stage with ICGx4 clock gates (rejected: 10,813 hold buffers
       against 7,044)
     -
     -
     -
     -
     -
     - 56,385
   * - `release-2 <release-2.rst>`_
     - 50b4741
     - one ``make signoff`` from a clean checkout of 2610a03 (release
       1.1): synthesis to GDS, the ECO's four passes with the skew step,
       views, sign-off; the layout of ``route-8``
     - +4.9
     - 0
     - +1.4
     - 0
     - 0
     - 56,385
   * - `cts-5 <cts-5.rst>`_
     - 50b4741
     - tree stage and global route with a feed buffer for the lifted
       clock gates, placed at their centre and stepped to the mean (hold
       buffers 5,364, 4.8%, against 7,044 after the tree; setup -33.7 ps
       at global route against -2.4 ps; rejected)
     - -33.7 (global route)
     -
     -
     -
     -
     - 56,385
   * - `rtl-1 <rtl-1.rst>`_
     - d2a4929
     - synthesis to global route with the ring tail's carry-select adds
       and the flow unchanged (tree-stage hold buffers 5,883 against
       7,044)
     - -0.6 (global route)
     - -1.4
     -
     -
     -
     - 56,385
   * - `rtl-1f <rtl-1.rst>`_
     - d2a4929
     - ``rtl-1``'s placement, tree stage with ``cts-5``'s feed buffers
       for the lifted ring gates, global route: the lanes' paths into the
       tail meet (+23.6 ps); 454 top-k and 6 tail low-part endpoints miss
       (rejected)
     - -37.4 (global route)
     - -5,114
     -
     -
     -
     - 56,385
   * - `repair-1 <repair-1.rst>`_
     - 81875b0
     - synthesis to GDS with the four repairs, flow of release 1.1;
       sign-off FAIL on crossings (mended after), the slew of one net and
       the port window (both pending)
     - +7.9
     - 0
     - +6.1
     - 0
     - 0
     - 56,385
   * - `patch-1 <patch-1.rst>`_
     - 81875b0
     - ``repair-1``'s ECO result, then the patch stage (slew repair of the
       ``test_mode`` inverter's net, clock buffers for 12 early port
       registers, hold), its route, GDS; slew and port window pass
     - +7.7
     - 0
     - +5.9
     - 0
     - 0
     - 56,385
   * - `rebuild-1 <rebuild-1.rst>`_
     - 81875b0
     - one ``make signoff`` from a clean checkout of main (6c450ee):
       synthesis to GDS, ECO and patch, views and sign-off; the layout of
       ``patch-1``, byte for byte; SIGNOFF PASS
     - +7.7
     - 0
     - +5.9
     - 0
     - 0
     - 56,385
