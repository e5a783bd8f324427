rtl-1 and rtl-1f: carry-select adds at the ring tail, to global route
=====================================================================

Run ``cts-5`` brought the accumulator's sixteen ring and hand-over clock
gates to the register mean with a feed buffer of their own, and global
route then missed setup by 33.7 ps. The row lanes' paths into the ring
tail had lived on the ring's lateness. Read on release 1.1's routed
database (``release-2``, ``6_final.odb`` with its SPEF), such a path
runs from ``lanes[1].squarer.beam[4].total[22]`` through three hold
buffers (93 ps at the slow corner) and then a ripple of seven ``MAJx2``
and five ``OR3x1``/``OR2x2`` cells in the upper part's 20-bit add, and
meets setup by 6.7 ps. The skew between the two ends changes sign with
the corner: the lanes' power register is clocked about 40 ps after the
tail register at the slow corner and 81 ps before it at the fast one
(``lanes[0].squarer.beam[0].total[0]`` at 250.8 ps against 331.7 ps), so
the fast corner's hold buffers sit on the slow corner's setup path.

The fix
-------

Commit d2a4929 makes each of the tail's two adds a carry-select add
through ``carry_select_adder``. The low 21-bit part splits at bit 11 and
the upper part at bit 9 (the top of the power's bits), so that no carry
chain at the tail is longer than 11 bits. The function does not change:
``make formal-accumulator`` proves the module equal to release 1.1's for
both lane counts (16,811 and 15,875 equivalence cells, none unproven), and
its self-test finds the difference in a copy whose low add takes a carry
in. The unit benches and the locked top bench pass, and the symbol still
takes 19,759 cycles.

Runs
----

``rtl-1`` is a clone of d2a4929 with the flow unchanged, built from
synthesis to global route at the pinned 8 threads. ``rtl-1f`` starts from
``rtl-1``'s placement and adds ``cts-5``'s feed block to the tree stage
(in the clone only, as in ``cts-5``), with the global-route stage at 4
threads. The reference is the clean run of release 1.1 (``release-2``).
Figures are the stages' own readings, both corners loaded; the paths into
the tail were read on each ``5_1_grt.odb`` with wires estimated from the
global route.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release-2``)
     - ``rtl-1``, flow tree
     - ``rtl-1f``, ring gates fed at the mean
   * - synthesized standard cells (area with the macros)
     - 106,018 (27,980.3 um2)
     - 106,370 (28,000.9 um2)
     - as ``rtl-1``
   * - hold endpoints before the tree stage's repair
     - 4,371
     - 3,301
     -
   * - tree-stage hold buffers, repair plus sample port
     - 5,702 + 1,342 = 7,044
     - 4,381 + 1,502 = 5,883
     - 4,238 + 1,541 = 5,779
   * - global route, worst setup / TNS
     - -2.4 / -2.4 ps
     - -0.6 / -1.4 ps
     - -37.4 ps / -5.11 ns, 464 endpoints left (``RSZ-0062``)
   * - lanes into the tail's upper part, worst setup at global route
     - (``cts-5``: -12.1 and -21.6 ps)
     - +69.5 (lane 0), +53.9 ps (lane 1)
     - +23.6 ps (lane 0; the reading stopped before lane 1)
   * - worst endpoint at global route
     - ``s_axis_tready``
     - ``accumulator.g_lane[1].g_position[4].g_tail.carry_q[1]``
     - ``topk.g_list[3].g_entry[4].pop_value[4]``

With the flow's tree, the tree stage needs 1,161 fewer hold buffers (the
placement is new as well, so not all of that is the adds' doing), and
global route reads about as before. The tail's low-part registers
are then the tightest in the ring (+4.2 and +5.6 ps), on paths from the
ring's head, which its own gate clocks 85 ps after the tail's at the slow
corner in this tree.

With the ring's gates fed at the mean, the lanes' paths into the tail meet
setup with 23.6 ps to spare, where ``cts-5`` missed them by up to 21.6 ps,
so the RTL change has given the upper part the margin that it took from
the late ring. Of the 470 endpoints that miss setup at global route
(wires estimated from the global route, slow corner)::

    454  topk.g_list[0..4] entries and list registers (worst -37.4 ps)
     13  ingest.pin_data_q (sample port, worst -12.5 ps)
      6  accumulator tail, low part and its carry (-6.5 to -20.1 ps)

So the low part's 11-bit chains are still too long for a ring at the
mean, and a three-part split of the low add would be the next RTL step.
The top-k lists are the larger class, as in ``cts-5``: their gated
branches, which the feed step does not measure, arrive earlier once the
sixteen clock pins have left the upper tree nets. ``rtl-1f`` is rejected
in this form. A next form must measure every gate's branch after the
feeds, not only the lifted gates, or build the gates' feeds from a
planned trunk, and neither was tried here.

Not done: neither run was routed in detail, and ``make clock-groups`` and
``make hold-causes`` were not run on either tree.
