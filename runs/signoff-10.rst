Make signoff after the ring, reset and stamp repairs
====================================================

Run signoff-10 lays out the design of commit 619e6ad (RTL) at both levels
and signs it off. Both levels reach SIGNOFF PASS with ``--record``. Every
own check passes except top-ir, which is as in signoff-9.

The faults and their mends
--------------------------

Four faults broke rules of the specification and the requirements. Each was
mended at its cause, and the testbench or an own check gained a test that
failed before the mend and passes after it (commits b84e153 and 190980d).

Ring data flit. The ring node chose its third output flit from
``frame_read``, decoded from ``header``. With one idle cycle between frames,
the collector had already written the next frame's header when the data
flit left, so the data flit followed the next frame's kind: an own read
followed by an own write returned the read's address flit as data (0x0BAD
for 0x5555), and a write for a later node followed by an own read passed on
this node's CHARGE1 instead of the written value. The node now registers the
choice in the idle cycle that ends the frame (``emit_read``). The ring run
sends every ordered pair of seven frame kinds with one and two idle cycles:
16 of 49 pairs failed with one idle cycle on 169ccdd, and none fails now.

Status under a core reset. The core reset cleared ``status_dropped`` to
``status_bist_result`` and dropped ``acknowledge`` in the same cycle, while
the ring's synchronized acknowledge still read high for up to three ring
cycles. The ring latched the cleared word, dropped its request, and no
abort followed. A reset of minimum length could also let the abort rewrite
the word while the ring still saw the old acknowledge. The core now keeps a
raised acknowledge through its reset until the request falls, leaves reset
into the acknowledge state when it is still up, and loads the status word
only in FINISH, with no reset. The reset sweep now compares STATUS, DROPPED
and BIST_RESULT with the command's own and the aborted outcome at every
step: on 169ccdd 17 apply steps, 18 drain steps and 21 BIST steps read
0x0000, 0, 0x0000; none does now (apply 71 own and 28 aborted, drain 36 and
5, BIST 40 and 12).

Ready under a core reset. ``stream_ready`` was reset by the same
``control_rst_n`` as the router's buffer, so it fell one cycle after the
router's reset had acted, and a beat moved at the edge at which the buffer
reset. The drain's ``cur_valid`` had the same timing against the drain's
reset. Each register now takes the reset one cycle early (``rst_next_n``:
the synchronizer output for the router, ``control_rst_n`` for the drain),
so ``ptclN_ready`` is low from the third ``clk`` edge after ``rst_n`` falls
and ``cur_valid`` from the fourth. Every core reset in the bench now counts
the edges: on 169ccdd a particle moved at edge 4 on both streams in every
reset in traffic, and a current beat at edge 5 in five of six drain resets.

Stage stamps. ``flow/cdep_top/outline.tcl`` (run before the top's
floorplan) and ``flow/supply.tcl`` (run after detailed placement at both
levels) were hashed by no stage. The floorplan and placement stamps now
hash them, and the own check ``stamps`` holds every hook script and every
script that one sources to its stage's stamp. It fails on the Makefile
before 169ccdd.

How the run was made
--------------------

A clone with an empty ``build/`` ran ``make final-tile views-tile`` at
169ccdd (the stamp change, 8 threads, 1 h 18 min 30 s, 11:50 to 13:08 UTC),
while the RTL and its tests were written. At 13:09 the same clone was moved
to commit 77cdd58 and ran ``make signoff`` (8 flow threads, sign-off at
``-j 4``). No input of a partition stage differs between the two commits,
so the partition's stages stayed up to date by their stamps and the run
rebuilt the top from synthesis. The partition's views have the checksums
of signoff-9's (LEF 68797248, slow Liberty 13dd0744, fast 09a7ce68), so
its figures are those of signoff-9. CI (``.ci/run``, 4 threads) ran in
another clone of 77cdd58 from 12:19 to 12:46 and passed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cdep_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdep_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures
-------

======================  ==============================  ====================================
Figure                  signoff-9 (top)                 signoff-10 (top)
======================  ==============================  ====================================
cells                   15,045 synthesis, 20,604        15,201 synthesis, 20,717 placed,
                        placed, 194,029 in all          194,176 in all
setup, func             SS +10.6, TT +131.1,            SS +6.7, TT +132.1, FF +182.4 ps
                        FF +182.1 ps
setup, shift            SS +0.897 ns                    SS +0.894 ns
hold, func              SS +16.6, TT +7.0, FF +3.8 ps   SS +37.5, TT +21.9, FF +8.5 ps
hold, shift             as func                         SS +13.7, TT +11.9, FF +8.5 ps
port-register skew      clk 32.4 ps SS                  clk 20.4 ps SS, 16.7 TT, 14.8 FF;
                                                        ring_clk 12.6 ps SS
clock skew, slew        89.4 ps, 32.5 ps                122.2 ps, 35.9 ps (limit 60)
area, utilization       3,043.4 um2, 86.3%              3,072.6 um2, 86.4%
DRC, LVS                0 (751,693 stock), pass         0 (764,912 stock), pass
router violations       0                               0
global route overflow   0 (setup -0.0, hold +12.8 ps)   0 (setup +0.4, hold +11.7 ps)
IR drop (estimate)      1.10% VDD, 1.18% VSS            1.10% VDD, 1.18% VSS
power (estimate)        483.1 mW                        483.2 mW
wire length             341,318 um                      339,257 um
mutants                 --                              29 of 30, control 18 of 20
======================  ==============================  ====================================

The top's worst setup path is in the drain's seam sum
(``u_drain/stage3_select[0]`` to ``u_drain/work_gen[2].word[31]``), as
before. The worst func hold path at FF is a scan input inside the drain,
and at SS in shift the status word into the ring's copy, whose flops lost
their reset. After routing, the ECO step's threshold-voltage changes (16
cells, 12 of them in the drain) took setup from +4.6 to +6.7 ps, and it
read hold +7.6 ps. The partition's figures are those of
signoff-9 (runs/signoff-9.rst).

Own checks
----------

.. code-block:: text

   stamps PASS (45 scripts), scan-shift PASS (partition), scan-shift PASS (top), four-state PASS, bank-assert PASS
   flat-timing PASS: func slow setup +0.007 ns, hold +0.025; func fast setup +0.173, hold +0.007;
                     shift slow +0.894 / +0.014; shift fast +0.916 / +0.008
   slvt-share PASS (23.6% partition, 15.5% top, 22.8% over the block), utilization PASS (channel 8.04 um)
   mbist-netlist PASS: clean BIST_RESULT 0x8000; injected faults 0x8018 (u_tile3, seam buffers)
   top-ir FAIL: VDD 2.29% over 1.4% at u_tile3 (357.4, 2.4); VSS 2.50% over 1.4% at u_tile2 (418.2, 249.2)

Against signoff-9, flat timing's func hold at the fast corner rose from
+0.004 to +0.007 ns and its func setup at the slow corner fell from +0.011
to +0.007 ns. The top's SLVT share rose from 12.7% to 15.5%, under its 28%
limit. top-ir reads the same figures as in signoff-9, since the top's grid,
bumps and partition currents did not change, and stays open
(signoff/pending, runs/top-ir-1.rst, runs/top-ir-2.rst). ``make signoff``
ended with status 2 for that check alone.

Wall time
---------

.. code-block:: text

   cdep_tile   synthesis 2.6, floorplan 1.1, placement 4.9, tree 2.3 min,
               global route 5.5, detailed route 55.3, fill 0.2, ECO 1.0,
               finishing 2.8, views 2.5 min: 78.2 min (make final-tile views-tile, 1 h 18 min 30 s);
               sign-off 23.1 min
   cdep_top    synthesis 0.7, floorplan 0.9, placement 3.5, tree 6.6 min,
               global route 3.3, detailed route 40.4, fill 0.3, ECO 1.6,
               finishing 5.1 min: 62.4 min; sign-off 69.2 min
   make signoff  2 h 50 min 14 s (13:09 to 15:59 UTC)

The partition's build shared the machine with the bench and mutant runs
of this work and with CI (4 threads) from 12:19 to 12:46. ``make handoff``
(2 threads) and ``make ir-maps`` ran beside the last own check,
mbist-netlist. The stage-time
script ran while ``make handoff`` was writing its views, so its total for
the partition in ``build/stage_times.txt`` counts a handoff session as a
stage. The figures above add the partition's stages by hand.

What was not run
----------------

No ``signoff run --release`` was made on this run's databases, so release
1.1 (commit 39160b9) stays the last release, and it carries the four faults
above.
