cts-3: buffers at the lifted clock gates, and the tree stage's thread count
===========================================================================

The register skew of ``route-7`` (110.4 ps at the slow corner) comes from the
accumulator's gated branches, which end up to 64 ps after the register mean
once routed. The gate balance of the tree stage finds each of their 16
clock gates 28 to 42 ps late and moves its clock input one tree level up,
to ``delaynet_9_clk``, which is about 51 ps earlier. All 16 gates then hang
on that one net, whose wire crosses the accumulator (68 fF and 155 ps of
slew at the fast corner in ``route-7``).

The trial
---------

In a clone, each lifted gate got a ``BUFx4_ASAP7_75t_L`` of its own beside it,
fed from the upper net, and the level was chosen with the buffer's 18 ps
counted in. The change to ``flow/clock_balance.tcl`` in the clone::

    -    set advance [expr {$gate_arrival - [balance_arrival "[$upstream getName]/Y"]}]
    +    set advance [expr {$gate_arrival - [balance_arrival "[$upstream getName]/Y"] - $delay_step_ps}]
    ...
    -    $clock_pin connect $best_net
    +    set buffer [odb::dbInst_create $block $delay_master "clock_lift_${delayed}"]
    +    ... A on $best_net, Y to the gate's clock pin, placed at the gate

The tree stage ran on the placement that every run since ``route-5`` uses
(``3_place.odb`` equal byte for byte to the clean checkout's). The log::

    Clock balance: accumulator.g_lane\[0\].g_position\[1\].ring_gate.gate 36.9 ps late, moved to a buffer on delaynet_9_clk, 33.3 ps earlier
    Clock balance: ungated mean 539.2 ps, ungated spread 507.1 to 591.3 ps, worst branch offset -61.7 ps

``make clock-groups GROUPS_SPEF=`` then read both tree-stage databases with
the tree stage's own wire estimate (from the placement, clock wires as M5).
The skew is over the registers that are not meant to lead (gated, ungated
and the sample port's), as ``make clock-tree`` takes it.

.. list-table::
   :header-rows: 1

   * - tree stage, placement parasitics
     - flow (clean checkout)
     - buffers at lifted gates
   * - gated branches, slow corner, mean after all registers
     - +14.8 ps
     - +17.4 ps
   * - latest register, slow corner
     - 553.8 ps
     - 559.2 ps
   * - register skew, slow / fast corner
     - 77.5 / 62.0 ps
     - 82.9 / 62.0 ps
   * - hold buffers from the tree stage's repair
     - 5,702
     - 4,055
   * - SLVT buffers for the sample port's hold
     - 1,342
     - 1,274
   * - worst setup after the tree stage's repair
     - +1.5 ps
     - +0.1 ps

By the tree stage's own estimate the buffers made the gated branches later,
not earlier: the buffer costs more than the 18 ps counted for it, so the
lifted gates now come after the level they aimed at. The hold repair needed
1,647 fewer buffers (29%), which was not expected and was not traced.

Neither run went on to global or detailed routing, because a clean-checkout
``make signoff`` held the machine's memory at the time. The tree stage's
estimate also reads the flow's own skew as 77.5 ps where the routed and
extracted layout reads 110.4 ps, so this estimate does not decide the skew.
The change is not in the flow.

The thread count
----------------

The same trial first ran at 4 threads (``FLOW_CORES=4``). The tree builder
then built another tree, before any of the project's changes act on it::

    Clock balance: 8692 ungated clk registers, mean arrival 639.1 ps
    Clock balance: ungated mean 640.7 ps, ungated spread 591.3 to 691.5 ps, worst branch offset -69.9 ps

At 8 threads, as the flow pins it, the same placement gives a mean arrival
of 538.8 ps. The root-buffer trial in ``runs/route-7.rst`` also ran at 4
threads and read the same spread (591.3 to 691.5 ps), so its comparison with
the flow is void, and that record now says so.

What is next
------------

Route both trees and compare them on extracted parasitics, at 8 threads.
Size the lift buffer from the branch's load rather than taking the fixed
18 ps, and trace where the 1,647 hold buffers went.
