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

Third step (b674495, c964d96, 867c7ce): routed and signed off
--------------------------------------------------------------

The second step was restored (c964d96), and an early register now gets
delay stages when it is more than 12 ps early instead of 35 ps (b674495).
The closure run top-fix-1 rebuilt the top from synthesis over the
partition of run signoff-5. At the step::

   689 port registers of clk, mean arrival 648.1 ps, worst skew 90.8 ps
   port skew: 18 registers moved, mean arrival 648.0 ps, worst skew 33.8 ps

At the tree's end (placement estimate, the same read-out on the tree
databases of signoff-5 and top-fix-1)::

   signoff-5    -43.0 ps  u_router/stream_gen[0].count[0]  ...  +67.6 ps  u_drain/fifo_gen[0].entry[132]
   top-fix-1    -22.1 ps  u_router/stream_gen[1].count[1]  ...  +42.2 ps  u_drain/fifo_gen[0].entry[132]

Sign-off of the routed top-fix-1 read 47.74 ps at SS on 5 of 688 port
registers, worst u_router/ptcl1_ready at 625.5 ps against a mean of
673.2 ps. The flow's routed view put the same group 18.0 ps before a mean
of 643.5 ps: the group's arrival agrees, and sign-off's mean sits 30 ps
later. So the ECO step (867c7ce, runs/top-eco-2.rst) gives the port-skew
step's own stages one Vt slower where a register is still more than 12 ps
early in that view: on top-fix-1's routed database the router's nine stages
went from LVT to RVT and the early end from -18.0 to -12.3 ps.

The run that decided the class is top-fix-2 (c5842d4, the top rebuilt
from placement with the long-wire repeaters of runs/top-flat-1.rst). Its
ECO step found the early end at -21.2 ps in the flow's view and changed no
stage (the cause was not read out: either those registers had no stage of
their own or the setup and hold guard took each change back). Sign-off read
the port registers of clk within 25.5 ps at SS, 18.3 ps at TT and 15.6 ps
at FF, against 47.15 ps, with none over (runs/top-fix-2.rst).

Fourth step (f7e244d): no useful skew on port-register gates
-------------------------------------------------------------

Run signoff-7 rebuilt the top against changed partition views and sign-off
read 81.9 ps at SS (66.8 TT, 56.5 FF) on 153 of 688 port registers. The
cause (runs/top-fix-3.rst) was the tree step's useful-skew pass, which
delayed the drain's port gate by two stages and one of its splits by one:
their cur_data registers arrived 61 to 71 ps and 35 to 38 ps after the
port registers' mean routed. The port-skew step cannot move a whole gated
group, so it spent its 160 moves and left 46.3 ps at the estimate.

The pass now leaves out every gate whose group holds a port register. In
trial top-fix-3 the step read 52.2 ps before its moves and 27.7 ps after
56; routed, the flow's view gave -22.5 to +31.3 ps, and sign-off 32.9 ps at
SS, 24.5 ps at TT and 21.3 ps at FF, with none over 47.15 ps.
