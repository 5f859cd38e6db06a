Make signoff after the drain clock gate change
==============================================

Run signoff-11 lays out the design of commit 1c360ee (RTL) at the top and
signs off both levels. The partition's inputs did not change, so its stages
and views are those of signoff-10. Both levels reach SIGNOFF PASS with
``--record``, the top in a second sign-off run after the first failed on
its levels check alone. Every own check passes except top-ir, as before,
and flat timing, which now misses hold at FF by 5.9 ps.

The fault and its mend
----------------------

The drain clears ``cur_valid`` one cycle before its own reset acts
(``rst_next_n``, the top's ``control_rst_n``), but that clear acts only on
a tick of the drain's gated clock, and the gate opened for a reset only
once ``drain_rst_n`` was low, one cycle later. In operation ``cur_valid``
is high only while ``drain_enable`` is, so the gate is open. From a start
state with the gate closed (power-up, or on leaving scan) ``cur_valid``
kept its start value up to the edge at which the drain resets, and with
``cur_ready`` high a beat of random data moved at edge 5 after the
``rst_n`` fall. The gate now also opens while ``control_rst_n`` is low
(commit 1c360ee). No other register takes a reset one cycle early behind
a gated clock: the router's ``stream_ready`` runs on the ungated core
clock.

The new unit test tests/top_reset writes 256 start states of the reset
path, the drain's gate enables, ``cur_valid`` and the stream controls,
lowers ``rst_n`` 846 ps and 300 ps before an edge (512 cases), and checks
at every edge that no beat moves on ``cur_*`` from edge 5 and no particle
from edge 4, and none while the logic behind the port is in reset. It
also runs the first reset after 40 random power-up states. On the RTL of
c9361f8 it fails: a beat at edge 5 in 8 cases, beats at edges 2 to 4
while the drain is in reset in 64 more, and power-up seeds 5, 9, 12, 28
and 40. On 1c360ee all 512 cases and 40 seeds pass. The top-level
testbench cannot write a start state, since it reaches the block through
its ports only.

The routed top and its ECO
--------------------------

The top was rebuilt from synthesis at 1c360ee. After detailed routing the
flow's own timing read -11.5 ps of setup at SS, and the ECO step's cell
flavours brought it to -2.0 ps at ``u_drain/work_gen[0].word[63]``, with
every cell between its registers already SLVT. The routed design also had
28 pins at up to 339 ps of slew against 320 ps, all loads of one BUFx2
(``u_router/fanout4464``) that drove 63 router gates. The resize step had
split that fanout into two nets of 32 and 31 loads, and the global route
stage's timing repair removed one of the two buffers ("Removed 2
buffers"), since the fanout limit is not in force in that session.

Two changes to the top's ECO step followed, both on the routed database:

* commit 71b1393: the launch and capture registers of a path still below
  the setup target move one Vt faster, under the same 20 ps hold room as
  the path's cells. Three registers became SLVT and setup read +5.1 ps,
  hold unchanged at +8.4 ps.
* commit 0ae6bbb: the routed repair is on at the top. It found the one
  slew net, added two buffers on it, and rerouted 66 nets (6 new or moved
  cells and their neighbours). Detailed routing went from 697 violations
  to 0 in five iterations, and the step read setup +5.8 ps, hold +7.9 ps,
  no slew or load violation.

.. code-block:: text

   before the flavour changes: functional setup -11.5 ps (all paths)
   after functional setup: functional setup 5.1 ps (all paths)
   routed: setup 5.1 ps, hold 8.4 ps, setup TNS 0.0 ps, 28 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   6 new or changed cells, 27 with their neighbours
   rerouting 66 nets
   [INFO DRT-0199]   Number of violations = 0.
   repaired: setup 5.8 ps, hold 7.9 ps, setup TNS 0.0 ps, 0 slew and 0 capacitance violations

A trial in another clone, not signed off and not landed, kept the resize
step's fanout splits instead (``SKIP_BUFFER_REMOVAL`` in the top's global
route stage) and rerouted from global route: the flow read setup +7.5 ps,
hold +7.6 ps and no slew violation after the same ECO flavours, in 62
minutes. It would address the cause before routing, and is left for a
later layout.

No script or patch of an earlier ECO is left outside the flow: every ECO
step runs in ``make`` (flow/eco.tcl with each level's hook).

How the run was made
--------------------

A clone of commit 1c360ee took the partition's stages and views from run
signoff-10's build folder (the same partition inputs) and ran ``make
final-top`` at 8 threads from 17:21 UTC. The partition's views were
written again there, since their rule goes by file dates, with the
checksums of signoff-10's. ``make final-top`` took 1 h 18 min. The
ECO stage was then run again at 0ae6bbb with the two changes above (make
reran only the ECO and finishing stages, by their stamps; 41.6 minutes,
most of it in rerouting, 18:56 to 19:37), and ``make signoff`` ran at
0ae6bbb from 19:47. The partition's sign-off passed. The top's sign-off ran beside it,
since the top was already built, and its levels check found no partition
report: ``fail cdep_tile: no run of its own has judged this GDS``. A
levels-only run afterwards passed. Commit 1af802d makes ``make signoff``
start the top's sign-off after the partition's, and ``signoff run
signoff/cdep_top.toml -j 8 --record`` ran again at that commit on the
same databases, into a folder of its own, while the own checks of ``make
signoff`` ran.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cdep_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cdep_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS cdep_top: 30 passed; not applicable: frozen, antenna, faults, record   (second run, 1af802d)

The first top run counted only the top's own power (18.0 mW) and drop
(0.58%), since its levels check gave it no partition run. The second
run's figures are below.

Figures
-------

======================  ====================================  ====================================
Figure                  signoff-10 (top)                      signoff-11 (top, second run)
======================  ====================================  ====================================
cells                   15,201 synthesis, 20,717 placed,      15,201 synthesis, 21,121 placed,
                        194,176 in all                        194,176 in all
setup, func             SS +6.7, TT +132.1, FF +182.4 ps      SS +5.8, TT +139.8, FF +189.7 ps
setup, shift            SS +0.894 ns                          SS +0.896 ns
hold, func              SS +37.5, TT +21.9, FF +8.5 ps        SS +31.0, TT +17.4, FF +8.1 ps
hold, shift             SS +13.7, TT +11.9, FF +8.5 ps        SS +12.5, TT +9.8, FF +8.1 ps
port-register skew      clk 20.4 ps SS, 16.7 TT, 14.8 FF;     clk 21.4 ps SS, 18.0 TT, 15.9 FF;
                        ring_clk 12.6 ps SS                   ring_clk 37.1 ps SS (limit 500)
clock skew, slew        122.2 ps, 35.9 ps                     122.9 ps, 44.2 ps (limit 60)
area, utilization       3,072.6 um2, 86.4%                    3,102.7 um2, 86.4%
DRC, LVS                0 (764,912 stock), pass               0 (755,862 stock), pass
router violations       0                                     0
global route overflow   0 (setup +0.4, hold +11.7 ps)         0 (setup -8.7, hold +14.3 ps)
IR drop (estimate)      1.10% VDD, 1.18% VSS                  1.10% VDD, 1.18% VSS
power (estimate)        483.2 mW                              483.1 mW
wire length             339,257 um                            341,221 um
mutants                 29 of 30, control 18 of 20            29 of 30, control 18 of 20
======================  ====================================  ====================================

The partition's sign-off gives exactly signoff-10's figures (setup SS
+11.6 ps, hold FF +7.4 ps, 52,882 cells, 52.2%, IR 0.399%, 116.3 mW).
The top's worst setup path is the drain's seam sum as before
(``u_drain/work_gen[0].word[63]``), and its worst hold at FF is the
drain's line register ``u_drain/line[228]`` fed by ``u_tile3``.

Own checks
----------

.. code-block:: text

   stamps PASS (45 scripts), scan-shift PASS (partition), scan-shift PASS (top), four-state PASS, bank-assert PASS
   flat-timing FAIL: func slow setup +0.006 ns, hold +0.009; func fast setup +0.193, hold -0.006 (TNS -0.058);
                     shift slow +0.896 / +0.013; shift fast +0.918 / +0.008
   slvt-share PASS (23.6% partition, 14.9% top, 22.8% over the block), utilization PASS (channel 8.04 um)
   mbist-netlist PASS: clean BIST_RESULT 0x8000; injected faults 0x8018 (u_tile3, seam buffers)
   top-ir FAIL: VDD 2.29% over 1.4% at u_tile3 (357.4, 2.4); VSS 2.50% over 1.4% at u_tile2 (418.2, 249.2)

Flat timing fails, and passed in signoff-10 (hold +7 ps at FF). Its worst
paths run from ``u_tile3``'s ``drn_data`` pins into the drain's line
registers: -5.9 ps at ``u_drain/line[228]`` D, where the top's sign-off,
timing the partition by its fast view, reads +8.1 ps. The view puts the
pin 210.6 ps after the partition's ``clk`` pin, while the flat netlist
gives 194.4 ps (clock inside the partition 145.8 ps, flop, inverter and
output buffer 48.5 ps), so the top's hold repair works to a margin that
is not there. The views are written without the clock port's driving
cell, and the cause of the 16 ps has not been found. In signoff-10 the same
family of paths had +9 ps flat. The miss is listed in signoff/pending.
top-ir reads the same figures as in signoff-10 and stays open.

.. code-block:: text

   u_tile3/drn_data[228]$_DFF_P_/CLK   345.124 (flat)      u_tile3/clk      199.3 (top)
   u_tile3/output333/Y                 393.695             u_tile3/drn_data 409.9
   u_drain/line[228]$_DFF_P_/D         438.206  -5.862     u_drain/line[228] D  452.1  +8.1

Wall time
---------

.. code-block:: text

   cdep_top    synthesis 0.7, floorplan 1.3, placement 4.3, tree 9.1 min,
               global route 5.6, detailed route 47.0, fill 0.2 min;
               make final-top 1 h 18 min 13 s (17:21 to 18:39, with the partition's views);
               ECO and finishing again at 0ae6bbb 41 min 36 s (ECO 36.9, of it rerouting about 30)
   make signoff  at 0ae6bbb from 19:47: partition sign-off 27.2 min, top sign-off 62.3 min (FAIL, levels),
               own checks to 21:22, exit status 2
   top sign-off  again at 1af802d, -j 8, 20:57 to 21:35

The machine also ran the trial clone's route (8 threads, 18:56 to 19:58)
and, from 17:50 to 18:13, CI in a clone of 3e17d96 (4 threads), which
passed. ``scripts/stage_times.sh`` counted this run's analysis sessions
(``ana``) as a top stage and the partition's logs copied from signoff-10,
so its totals in ``build/stage_times.txt`` are wrong; the figures above
are read from the logs.

What was not run
----------------

``make signoff`` did not run end to end at one commit with both levels
passing: the top passed in its second sign-off run, at a commit whose
only change to the build is the order of the two sign-offs in ``make
signoff``. No clean clone rebuilt both levels from an empty ``build/``.
No ``signoff run --release`` was made. ``make handoff`` and ``make
ir-maps`` ran after the second top run, the drop maps from its folder.
