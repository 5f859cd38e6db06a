Make signoff with the early derate on the partition's views
===========================================================

Run signoff-12 is one ``make signoff`` at commit 57a8208 (RTL as of
1c360ee). It lays out the top again for a change of the top's constraints
and signs off both levels in the same run. Both levels reach SIGNOFF PASS
with ``--record``. Every own check passes except top-ir, whose figures
are those of signoff-11. Flat timing now passes. It failed in signoff-11
with -5.9 ps of hold at FF.

Cause of the flat-timing miss
-----------------------------

In signoff-11 the top's sign-off read +8.1 ps of hold at FF on the
drain's line registers fed by ``u_tile3``'s ``drn_data`` pins. Flat timing
read -5.9 ps on the same path. On ``drn_data[228]`` the fast view gives
210.6 ps from the partition's ``clk`` pin and the flat netlist 194.4 ps.

A session on the partition's routed database, with the fast Liberty, the
view's SPEF and the partition's constraints as the views are written
(flow/cdep_tile/abstract.tcl), gave these results:

- ``write_timing_model`` writes the same tables with the constraints'
  derates and without them (both files compared). The arc is a delay
  without derates.
- At the partition's port, the output's rising edge arrives at 207.7 ps
  and its falling edge at 219.2 ps (no derate). The view's ``cell_rise``
  and ``cell_fall`` tables are both near the later edge: 217.5 and
  218.1 ps at 1.44 fF. The view therefore does not split the arc by edge.
- The top multiplies the arc by its early derate (0.95, so 221.7 x 0.95 =
  210.6 ps). The partition's own early timing gives 197.3 ps at its port,
  since its early path takes the faster edge and the early derate on
  every cell of it.

Over all 272 outputs and the three corners, the partition's earliest
arrival is 0.8696 to 0.965 of the view's arc, and the least is
``scan_out[5]`` at the slow corner (now the own check view-arcs). The
latest arrival is 1.004 to 1.147 of the arc against the top's late
derate of 1.05. That side was not changed; see below.

Timed with the signoff-11 database and an early derate on ``cdep_tile``
alone, the top's fast-corner hold was:

.. code-block:: text

   early 0.95 (as signoff-11)   no endpoint below 0
   early 0.90                   -3.0 ps, 13 endpoints, TNS -14.7 ps
   early 0.87                   -9.7 ps, 64 endpoints, TNS -238.9 ps, worst u_drain/line[228] D from u_tile3/drn_data[228]
   early 0.86                   -11.9 ps, 92 endpoints, TNS -403.1 ps

At the slow corner, a late derate of 1.10 on ``cdep_tile`` gave -8.8 ps
of setup on 17 endpoints, and 1.15 gave -29.4 ps on 59, at
``u_drain/line[161]``. Flat timing read +16 ps on that path. A late
derate that covered every arc would be pessimistic on the drain's paths
by up to 45 ps, so the late side stays at the global 1.05, and flat
timing judges setup across the boundary.

The change
----------

- Commit f32fb44 gave the top's constraints, in both modes, an early
  derate of 0.87 on the ``cdep_tile`` cells. That derate applies only
  where the partition is a view: the flat netlist has no such cell and
  keeps the global derate.
- Commit 57a8208 lowered the derate to 0.86 and added the own check
  view-arcs (scripts/view_arcs.*). The check times every output of the
  partition as its views are written, and fails if an earliest arrival
  lies below the top's early derate times the view's arc. It failed on
  0.87 (0.8696 at ``scan_out[5]``, slow) and passes on 0.86.

The first ``make signoff`` of f32fb44 was stopped in the top's placement
and begun again at 57a8208 (row signoff-12-stopped in runs.csv; it
judged nothing). The top timings with the early derate on the signoff-11
database above are row view-derate-1 (0.87 at FF: hold -9.7 ps, TNS
-238.9 ps).

The routed top
--------------

The top was rebuilt from synthesis. Its tree stage inserted 698 and 2,842
hold buffers, against 696 and 2,383 in signoff-11. The global route stage
inserted 9, against 405. Global route read overflow 0, setup -0.4 ps and
hold +10.0 ps (signoff-11: setup -8.7, hold +14.3). The ECO step found
-5.2 ps of setup after detailed routing and +5.3 ps after its cell
flavours. Its routed repair buffered one net and rerouted 66 nets with no
violation left:

.. code-block:: text

   before the flavour changes: functional setup -5.2 ps (all paths); shift-mode hold core to ring -1.0 ps, ring to core 86.7 ps, between all registers -1.0 ps
   after the flavour changes: functional setup 5.3 ps (all paths); shift-mode hold core to ring 10.4 ps, ring to core 77.2 ps, between all registers 10.4 ps
   routed: setup 5.3 ps, hold 5.7 ps, setup TNS 0.0 ps, 17 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   6 new or changed cells, 27 with their neighbours
   rerouting 66 nets
   [INFO DRT-0199]   Number of violations = 0.
   repaired: setup 5.2 ps, hold 5.7 ps, setup TNS 0.0 ps, 0 slew and 0 capacitance violations

How the run was made
--------------------

A clone of 57a8208 took the partition's stages and views from signoff-11's
build folder, copied into its own empty ``build/``. The partition's inputs
had not changed, and make reran none of its stages, going by their
content stamps. Its view files were touched, since their rule goes by
file dates. The ``ana`` logs of the analysis sessions above were deleted
from the copy. ``make signoff NUM_CORES=8 SIGNOFF_CORES=6`` then ran from
22:51 UTC:

- the partition's sign-off ran beside the top's build;
- the top's sign-off ran after both;
- the own checks and the layout picture followed.

It ended at 01:39 with exit status 2, from top-ir alone. Both verdicts
were written to runs/signoff.csv by ``--record``. ``make handoff
RUN=signoff-12``, ``make ir-maps`` and ``make picture-top`` ran afterwards
on the same build folder.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cdep_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdep_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures
-------

======================  ====================================  ====================================
Figure                  signoff-11 (top, second run)          signoff-12 (top)
======================  ====================================  ====================================
cells                   15,201 synthesis, 21,121 placed,      15,201 synthesis, 21,691 placed,
                        194,176 in all                        194,176 in all
setup, func             SS +5.8, TT +139.8, FF +189.7 ps      SS +5.2, TT +134.2, FF +184.7 ps
setup, shift            SS +0.896 ns                          SS +0.894 ns
hold, func              SS +31.0, TT +17.4, FF +8.1 ps        SS +36.1, TT +21.3, FF +6.2 ps
hold, shift             SS +12.5, TT +9.8, FF +8.1 ps         SS +34.6, TT +19.2, FF +6.2 ps
port-register skew      clk 21.4 ps SS, 18.0 TT, 15.9 FF;     clk 18.0 ps SS, 15.3 TT, 14.0 FF;
                        ring_clk 37.1 ps SS (limit 500)       ring_clk 37.7 ps SS (limit 500)
clock slew              44.2 ps (limit 60)                    44.4 ps (limit 60)
area, utilization       3,102.7 um2, 86.4%                    3,144.4 um2, 86.4%
DRC, LVS                0 (755,862 stock), pass               0 (754,329 stock), pass
router violations       0                                     0
global route overflow   0 (setup -8.7, hold +14.3 ps)         0 (setup -0.4, hold +10.0 ps)
IR drop (estimate)      1.10% VDD, 1.18% VSS                  1.10% VDD, 1.18% VSS
power (estimate)        483.1 mW                              483.1 mW
wire length             341,221 um                            341,789 um
mutants                 29 of 30, control 18 of 20            29 of 30, control 18 of 20
======================  ====================================  ====================================

The partition's sign-off gives exactly signoff-10's and signoff-11's
figures (setup SS +11.6 ps, TT +184.0, FF +227.4; hold SS +19.4, TT
+13.4, FF +7.4; 48,933 cells at synthesis, 52,882 placed; 7,442.9 um2;
52.2%; IR 0.399%; 116.3 mW; DRC 0 with 64,664 stock markers).

The top's worst setup path at SS is the drain's seam sum, as before
(``u_drain/stage3_select[2]`` to ``u_drain/work_gen[0].word[63]``). The
worst hold paths are:

- at FF, in both modes: ``u_drain/seam_b[56]`` to the scan input of
  ``u_drain/sum_word[42]``, inside the top;
- at SS: the drain's line register ``u_drain/line[182]`` fed by
  ``u_tile3/drn_data[182]``, at +36.1 ps.

Own checks
----------

.. code-block:: text

   stamps PASS (45 scripts), scan-shift PASS (partition), scan-shift PASS (top), four-state PASS, bank-assert PASS
   flat-timing PASS: func slow setup +0.005 ns, hold +0.025; func fast setup +0.184, hold +0.006;
                     shift slow +0.894 / +0.025; shift fast +0.918 / +0.008
   view-arcs PASS: earliest / arc at least 0.8696 (slow), 0.8787 (fast), 0.8746 (typical) against 0.86;
                   latest / arc up to 1.147 (slow), not judged
   slvt-share PASS (23.6% partition, 14.2% top, 22.7% over the block), utilization PASS (channel 8.04 um)
   mbist-netlist PASS
   top-ir FAIL: VDD 2.29% over 1.4% at u_tile3 (357.4, 2.4); VSS 2.50% over 1.4% at u_tile2 (418.2, 249.2)

Flat timing's worst hold paths out of the partitions:

- FF: ``u_drain/line[209]`` D, at +15 ps (signoff-11: -5.9 ps at
  ``line[228]``);
- SS: ``line[182]``, at +48 ps.

The worst flat hold at FF, +6 ps, is the path inside the top that the
top's sign-off reports. top-ir stays open with the figures of signoff-9
to signoff-11.

Wall time
---------

.. code-block:: text

   make signoff  22:51 to 01:39 (2 h 48 min), 8 flow threads, 6 sign-off threads
   cdep_top      synthesis 0.8, floorplan 0.9, placement 3.3, tree 6.7, global route 4.5,
                 detailed route 40.0, fill 0.2, ECO 30.6, finishing 4.9 min (92 min)
   sign-off      partition 16.3 min (beside the top's build), top 45.4 min
   own checks    01:09 to 01:39

``build/stage_times.txt`` gives 593 min for the partition's stages. That
figure comes from the logs copied from earlier runs, with the hand-off
logs, and was not measured here.

What was not run
----------------

- No clean clone rebuilt the partition from an empty ``build/``. Its
  stages came from the signoff-11 build folder, with the same inputs.
- No ``signoff run --release`` was made.
- The late side of the partition's views was not changed: the view's arc
  times 1.05 is below the partition's latest arrival on some outputs, by
  up to 1.147 / 1.05 at ``scan_out[1]``. Only flat timing judges setup
  across the partition boundary.
- The top's own views in the hand-off were not measured against the top.
