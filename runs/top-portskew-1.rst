Top port-register skew
======================

Sign-off holds each register at a port of ``clk`` within 47.15 ps (5% of
the period) of the port registers' mean clock arrival. Run signoff-2 found
two of the drain's FIFO entries at 49.7 ps at SS, below the entry gates
that the gate balancing step delays.

First step (9720eb2)
--------------------

port_skew.tcl runs after the gate balancing in the top's tree step. It
finds the 689 port registers as sign-off does, from the timed paths from
the inputs (less ``scan_en`` and ``test_mode``) and to the outputs, and
moves a register that is more than 35 ps late to the input net of its leaf
buffer, or gives one that is more than 35 ps early delay stages. It keeps a
move only where the register does not land more than 35 ps early.

In run signoff-4 (the same step at 278d728) the step did little::

   689 port registers of clk, mean arrival 648.1 ps, worst skew 90.8 ps
   port skew: 6 registers moved, mean arrival 647.8 ps, worst skew 59.7 ps

Reading the tree's database again at the placement estimate showed the
drain's entries still late and a group of the router's registers early:

.. code-block:: text

   u_drain/fifo_gen[0].entry[132]   +67.6 ps   leaf clkbuf_0_u_drain/fifo_gen[0].entry_clock (BUFx12)
   u_drain/fifo_gen[1].entry[192]   +65.3 ps
   u_router/stream_gen[0].count[0]  -43.0 ps   leaf clkbuf_leaf_20_core_clock_regs (BUFx12)

Cause
-----

An entry register sits one BUFx12 below its gate. One buffer up it is more
than 35 ps early, so the step took the move back and left it late. The
router's registers lie inside the window at the step and drift out of it
during the later repair and legalization, which the step does not see.

Second step (8a47a0a, judged at the tree only)
-----------------------------------------------

A late register now climbs up to three buffers and gets BUFx2 stages back
while it is too early, and a move stays where it brings the register nearer
the mean. The tree step was run again on run signoff-4's placement in a
copy of its build folder:

.. code-block:: text

   689 port registers of clk, mean arrival 648.1 ps, worst skew 90.8 ps
   port skew: 6 registers moved, mean arrival 647.6 ps, worst skew 34.2 ps

======================================  ==============  ================
At the tree's end (placement estimate)  First step      Second step
======================================  ==============  ================
u_drain/fifo_gen[0].entry[132]          +67.6 ps        +42.6 ps
u_drain/fifo_gen[1].entry[192]          +65.3 ps        +38.3 ps
worst early, router                     -43.0 ps        -42.8 ps
======================================  ==============  ================

The second step was not routed or signed off. It would rebuild the top from
its tree, which the release run could not take in time, so it was taken
back for that run (5295e83). The router's early group is not addressed by
either step. The routed release run found it 64.6 ps early at SS, the
worst of 11 port registers over 47.15 ps (run signoff-4).
