Top IR drop: the partition's M7 as a supply layer
=================================================

Three attempts on the top's grid and bumps (runs/top-ir-1.rst) left the top
at 2.54% VDD / 2.85% VSS in sign-off's model and 3.13% / 3.68% in the own
check top-ir (run signoff-6), against 1.4%.

Cause
-----

Sign-off draws each partition's current at one node, tied to every M7
supply pin of the partition at its centre height. Its current file
(run signoff-1) shows each pin carrying up to 8 mA over the last few
microns to that height::

   M7,222.2560,196.9750,M7,222.2560,200.0700,3.022e-03
   M7,222.2560,200.0700,M7,222.2560,201.0250,7.974e-03

A pin was 0.544 um wide, with one pin of each net every 10.8 um, so the
partition's M7 gave each net 5% of the layer. That is 0.74 ohm a micron of
pin, several millivolts on those segments alone, and over the partition the
current reached the bump rows in y almost only on M9 (a third of the layer a
net). In the own check, which draws the current at the partition's own
joints, the same vertical path from the banks at the die's north and south
edges to the nearest bump row sets most of the drop.

The partition routes no signal above M6, so its M7 was free.

Fix
---

flow/cdep_tile/pdn.tcl fills the partition's M7 with supply straps of the
widest width in the layer's width table (0.544 um) at 0.096 um spacing, the
two nets alternating on a 1.28 um pitch: 42.5% of the layer a net instead
of 5%. The straps are the partition's supply pins, and the top's M8 straps
join them with via arrays where they cross, as before (commit 8eeac3d).

Trial on placed databases
-------------------------

Before routing, the change was judged on placed partitions and tops built
with the former and the filled M7. ``make grid-trial-top``
(scripts/grid_trial.tcl) runs the flow's drop analysis on the placed top,
fed at the bump points, with each partition drawing 116.2 mW at its
instance (sign-off's way), the seam buffers 8.4 mW and all other cells
none. For the own check's way, each partition's current was spread over its
M6 to M7 joints as the flow's drop analysis of the placed partition gives
them (banks at 7.7 mW each, other cells at the analysis's default activity,
scaled to 166 mA a net), and ``scripts/top_ir.py`` solved the top with it.
Those partition currents came from a one-off session
(``analyze_power_grid -source_type STRAPS -em_outfile`` on the placed
partition) that is not in the repository, so the last column is a rougher
estimate than the first.

.. list-table::
   :header-rows: 1

   * - Placed trial
     - Partitions drawn at one node (grid-trial-top), VDD / VSS
     - Partitions drawn at their joints (top-ir), VDD / VSS
   * - partition M7 as before
     - 2.45% / 2.79%
     - 2.89% / 3.37%
   * - partition M7 filled
     - 1.12% / 1.21%
     - 2.15% / 2.31%
   * - filled, with M8 and M9 at 0.48 um on a 1.12 um pitch
     - 1.04% / 1.04%
     - 1.56% / 1.74%

The trial's first row matches sign-off on the routed top of signoff-6
(2.54% / 2.85%) and the own check there (3.13% / 3.68%) to within 10%.

The third row is not a legal grid. The LEF's spacing table lets M8 and M9
straps narrower than 0.5 um sit 0.04 um apart, but the kit's DRC deck asks
1.0 um between any two M8 (or M9) shapes of which one has an edge of 1 um or
longer (rules M8.S.8 and M9.S.8), which every strap has. At 1.0 um of
spacing a net gets at most a third of either layer, with 2.0 um straps on a
6.0 um pitch as built, so the top's M8 and M9 are at their limit.

Routed result
-------------

Run signoff-7 (runs/signoff-7.rst) built both levels with the filled M7
from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (M7 as before)
     - signoff-7 (M7 filled)
   * - top, sign-off (one node a partition), VDD / VSS
     - 2.54% / 2.85% (open)
     - 1.10% / 1.18% (pass)
   * - top, own check top-ir, VDD / VSS
     - 3.13% / 3.68%
     - 2.29% / 2.50%
   * - partition, sign-off, the worse net
     - 0.681%
     - 0.399%
   * - partition setup at SS
     - +11.7 ps
     - +11.6 ps

Sign-off's lines::

   drop/VDD pass 1.1016 % (at most 1.4), 7.71 mV at u_tile2 (319.68, 200.07)
   drop/VSS pass 1.1813 % (at most 1.4), 8.27 mV at u_tile3 (319.68, 51.84)
   top-ir FAIL: VDD 2.29% over 1.4% at u_tile3 (357.4, 2.4); VSS 2.50% over 1.4% at u_tile2 (418.2, 249.2)

The top's ir check now passes, so its 'tool:' row was removed from the
pending list before the run (f5359fe). The own check still fails, at the
same places as before: the partitions' outer corners beside the banks, on
the die's north and south edges, 24 um and more from the nearest bump row
and up to 50 um from the nearest bump of the net.


What is left
------------

The own check's what-ifs on the placed trial top, with the partition
currents of signoff-7's own run (so the top's own cells draw nothing there),
give 2.29% / 2.50% for the grid as built and 1.72% / 1.48% with each
partition's currents mirrored in y, as if the bank row faced the spine. The
mirrored current file was written by a one-off command, not kept. A
placed trial of that floorplan (bank row at the partition's pin edge, the
pins left where they are) ended its global route with 35 overflows, 17 of
them on M4, so it would also need the pins moved into the channels between
the banks. Neither the legal grid nor that floorplan alone reaches 1.4% in
the own check. The current per bump (about 30 mA at 45 bumps on the
required 50 um pitch) is what remains, and about 58% of the top's power at
the workload is the partitions' register-file models' own power (about
5.9 mW a macro, counted beside the specification's 1.8 mW). The top-ir row stays in the
pending list with the signoff-7 figure.
