cts-trial: stock clock tree on the placed block
===============================================

A trial of the flow's stock clock-tree step on the ``place-2`` database (RTL
of commit aaf6581), to see where the tree stands before it is designed. It
was stopped in global routing, so nothing after the tree was judged. The
tree step's final report, slow corner, propagated clocks::

    wns max -584.32
    tns max -20969.47
    Clock clk
     641.41 source latency lanes[0].squarer.side_pipe[0][38]$_DFF_P_/CLK ^
    -289.84 target latency accumulator.g_handover[0].handover_gate.gate/CLK ^
     378.57 setup skew

The stock tree takes up to 641 ps to reach the registers, and the clock
gates of the band-sum rings sit about 350 ps earlier than the registers
that feed them, so the ring paths lose most of their cycle. Placement had
left every register-to-register path with at least +36.7 ps, so this is the
tree and not the logic.

What the clock-tree stage needs, from this run: clock wires estimated on M5
rather than the platform's 51 ohm/um, a buffer tree sized for 20,000 scan
flops and 54 clock gates, the SRAM clock pins taken off the macro tree and
hung ahead of their wrapper registers, and the gated branches balanced
against the free ones. None of this has been built yet.
