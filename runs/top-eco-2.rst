Top ECO by cell flavours
========================

The routed repair stays off at both levels (runs/top-eco-1.rst: its
rerouting stops with DRT-1231). Run signoff-4 left the top with shift-mode
hold at -1.07 ps (SS) and -3.48 ps (TT) from the core's registers into the
ring's. The closure run top-fix-1 (commit 0b0eae2, the top rebuilt from
synthesis over the partition of run signoff-5) found after detailed route,
in the flow's own view at the slow corner::

   before the flavour changes: functional setup -1.6 ps (all paths); shift-mode hold core to ring -10.9 ps, ring to core 84.3 ps, between all registers -10.9 ps

The functional miss is new in this run: the port-skew step's delay stages
(runs/top-portskew-1.rst) moved the drain's FIFO entries, and the paths
from u_drain/stage4_line[2] into u_drain/fifo_gen[0].entry[73] and [86] run
over RVT and LVT cells. The shift-mode miss is the class of run signoff-4,
status_dropped[4] into u_ring/dropped[4]: the launch reaches 643.8 ps and
the ring's capture 857.2 ps, behind the 32 BUFx2 stages of the ring mux's
scan_clk leg (shift_balance.tcl). The data path already runs over RVT hold
buffers, so slower cells could give only a few picoseconds.

Cause and fix
-------------

A flavour of a cell has the same footprint and pins, so a Vt change needs
no rerouting. flow/cdep_top/vt_eco.tcl runs in the ECO step on the routed
parasitics:

1. A cell on a functional path below 5 ps of setup moves one Vt faster where
   its hold in both modes has 20 ps of room.
2. Stages of the ring's shift-mode clock chain move from LVT to SLVT, one at
   a time, while the core-to-ring hold is below 10 ps and the ring-to-core
   hold stays above 10 ps. ring_clk does not pass the chain, so the
   functional clocks do not change. Cells on data paths still below 10 ps
   then move one Vt slower where their setup has 60 ps of room.
3. The driver of a net over its slew limit moves one Vt faster (the
   partition's step, flow/cdep_tile/slew_eco.tcl).

A path's pins run from its endpoint back through the launching clock's
tree. A first trial took the tree's buffers as data cells, moved 11 of them
and gave the functional paths nothing. The script now stops at the
startpoint and leaves every clock net alone.

After the step::

   after the flavour changes: functional setup 6.3 ps (all paths); shift-mode hold core to ring 10.0 ps, ring to core 72.0 ps, between all registers 10.0 ps
   [INFO FLW-0984] 35 cells changed flavour
   routed: setup 6.3 ps, hold 5.1 ps, setup TNS 0.0 ps, 0 slew and 0 capacitance violations

Fourteen chain stages (shift_balance_0 to _13) became SLVT; 21 cells on
the drain's setup paths became faster (two RVT hold buffers to LVT, within
their hold room); place4026 became SLVT for its 320.67 ps slew. No cell
became slower. The step took under a minute of the ECO step's 3 minutes.

Sign-off of this database (top-fix-1) ran twice and was stopped both times
after its timing checks, once for the port-skew change of 867c7ce and once
when the top was rebuilt for flat timing. Before that change it read every
slack item as passing (the shift-mode hold row in signoff/pending then had
nothing under it) and port skew 47.74 ps at SS; after it, slack passed and
clocks failed only on the pending port-skew row, which had nothing under it
either. The run that decided the class is top-fix-2 (c5842d4), with the
same step::

   before the flavour changes: functional setup -8.2 ps (all paths); shift-mode hold core to ring 2.2 ps, ring to core 77.2 ps, between all registers 2.2 ps
   after the flavour changes: functional setup 5.5 ps (all paths); shift-mode hold core to ring 10.6 ps, ring to core 70.1 ps, between all registers 10.0 ps

and sign-off's shift-mode hold of +30.2 ps at SS, +16.0 ps at TT and
+9.1 ps at FF, functional setup +5.5 ps at SS (runs/top-fix-2.rst).
