cts-4: clock gates one size up, tree stage only
===============================================

``make hold-causes`` on ``route-8`` (``runs/route-8.rst``) puts 75% of the
hold buffers on the accumulator's ring and hand-over copies, which see a
median of 32.0 ps of skew, and finds the clock gates' delays set by their
wires: on one path read in full, 54.5 ps at a ring gate and 80.6 ps at a
hand-over gate (fast corner). Each gate is an ICGx1 that drives the BUFx24
at the head of its subtree. The trial asked whether a stronger gate takes
that spread out at the tree stage.

The trial
---------

In a clone of commit 06614b4, ``flow/pre_cts.tcl`` swapped every
``ICGx1_ASAP7_75t_R`` for ``ICGx4_ASAP7_75t_R`` before the tree was
built::

    Trial: 55 clock gates to ICGx4_ASAP7_75t_R

and nothing else changed. The tree stage ran on the placement of the clean
checkout (``3_place.odb`` equal byte for byte to that of ``release-1`` and of
the clean run of commit 12bb945), at 8 threads as the flow pins them; it
also ran at 4 threads first and wrote the same database (the same digest).
It was read with ``make clock-groups GROUPS_SPEF=`` (wires estimated from
the placement) and ``make hold-buffers``, as was the tree of ``release-1``,
the flow's own, on the same placement.

.. list-table::
   :header-rows: 1

   * - figure, tree stage
     - flow (``release-1``)
     - ICGx4 gates
   * - hold buffers
     - 7,044 (6.2%)
     - 10,813 (9.2%)
   * - gated registers, skew fast / slow
     - 56.4 / 60.9 ps
     - 87.5 / 95.9 ps
   * - gated registers' mean against all, fast / slow
     - +9.5 / +14.8 ps
     - +22.0 / +27.0 ps
   * - the accumulator's 16 ring and hand-over branches against all, fast
     - +15.7 to +25.6 ps
     - +46.6 to +58.6 ps
   * - spread inside each of those branches, fast
     - 5.5 to 18.6 ps
     - the same, branch by branch
   * - ungated mean, slow (the balance step's reading)
     - 539.2 ps
     - 516.7 ps

The subtrees below the gates are unchanged, since each branch's own spread
is the same to the tenth of a picosecond. What moved is where the gates
sit: the accumulator's sixteen branches arrive 23 to 41 ps later against
the mean than in the flow's tree, and the ungated registers earlier. The
ICGx4's clock pin has the ICGx1's capacitance (2.39 fF at the fast corner),
so the net that feeds the gates carries the same load; the later arrival
lies in the larger gate's own delay into its subtree, which was not read
cell by cell. The trial was rejected and the flow is unchanged.

What this run shows
-------------------

The flow's own tree leaves the accumulator's gated branches 16 to 26 ps
after the register mean at the fast corner already at the tree stage, by
the estimate, and routed they see a median of 32.0 ps against the ring's
shift paths. A larger gate does not help. What is left to try is the feed
of those sixteen gates, which the balance step moves onto one net
(``delaynet_9_clk``, ``runs/cts-3.rst``), or one gate per lane for the
ring, which would be an RTL change with this report as its reason. Neither
has been run.
