Runs
====

Each row is one flow run that decided something. Slack figures are at the
slow corner in ``func`` with ideal clocks and parasitics estimated from the
placement; hold is the worst hold slack there. Overflow and DRC are empty
until a run reaches global and detailed routing.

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
