make signoff at commit 21e4e85, uninterrupted
==============================================

A clone of commit 21e4e85 with an empty ``build/`` ran ``make signoff``
(8 flow threads, sign-off at ``-j 4``) from 06:05 to 09:16 UTC, once and
without a restart. ``make`` ended with status 2, since the top's sign-off is
open on IR drop and the own check top-ir fails.

It reproduced the runs that it repeats, at the same thread count: the
partition's routed and final databases (5_route.odb, 6_final.odb) are byte
for byte those of run signoff-5, and the top's placed, tree, routed and
final databases (3_place.odb, 4_cts.odb, 5_route.odb, 6_final.odb) are
byte for byte those of run top-fix-2 (runs/top-fix-2.rst), which had been
assembled from stages of other runs. The figures of top-fix-2 now come from
one clean run.

Wall time
---------

From ``/usr/bin/time`` and the stage logs (scripts/stage_times.sh):

.. code-block:: text

   cdep_tile   synthesis 1.9, floorplan 1.1, placement 4.2, tree 2.0 min,
               global route 4.3, detailed route 40.9, ECO 1.2, finishing 2.8,
               views 2.1 min: 60.8 min; sign-off 20.5 min
   cdep_top    synthesis 0.6, floorplan 0.8, placement 2.9, tree 8.7 min,
               global route 3.4, detailed route 39.0, ECO 1.2, finishing 2.4 min:
               59.2 min; sign-off 48.1 min
   own checks  about 8 min
   wall time   3 h 11 min 0 s (User 57,418 s, 521% of a core)

Beside it ran, on this machine: for the first 40 minutes, the CI command
(20 min 36 s) and the tree and ECO runs that show commit c01c090 changes no
database, with the partition's stages held on 8 of the 15 cores meanwhile;
and, during the top's sign-off, ``make handoff RUN=signoff-6`` in the same
build folder. The stage times are therefore upper bounds. The build
folder's stage_times.txt also lists the hand-off's sessions, and its
"all stages" totals count them; the totals above are the flow stages' sums.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cdep_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cdep_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The top's ir check is the 'tool:' row of signoff/pending, tried again here:
its model is unchanged (worst VDD point u_tile2's centre, (319.456,
200.07))::

   drop/VDD fail 2.5353 % (at most 1.4), 17.7 mV at u_tile2 (319.456, 200.07) PENDING
   drop/VSS fail 2.8506 % (at most 1.4), 20 mV at u_tile3 (320.544, 51.84) PENDING

Figures
-------

======================  ==============================  ====================================
Figure                  cdep_tile                       cdep_top
======================  ==============================  ====================================
cells                   48,933 synthesis, 52,882        15,045 synthesis, 20,486 placed,
                        placed                          194,029 with the partitions
setup, func             SS +11.7, TT +183.1,            SS +5.5, TT +118.0, FF +173.8 ps
                        FF +228.3 ps
setup, shift            SS +5.72 ns                     SS +0.886 ns
hold, func              SS +18.5, TT +12.8, FF +6.7 ps  SS +30.2, TT +17.0, FF +9.1 ps
hold, shift             as func                         SS +30.2, TT +16.0, FF +9.1 ps
port-register skew      15.1 ps                         clk 25.5 ps SS (47.15), ring_clk
                                                        26.1 ps SS; none over
clock skew, slew        48.0 ps, 27.7 ps                151.5 ps, 33.3 ps
area, utilization       7,442.9 um2 cells, 52.2%,       3,033.1 um2 cells, 86.3% with
                        die 207.792 x 103.68 um         the partitions, die 423.63 x 251.91 um
DRC, LVS                0 (34,668 stock markers),       0 (240,376 stock markers), pass
                        pass
router violations       0                               0
IR drop (estimate)      0.681% (4.77 mV)                2.54% VDD, 2.85% VSS in sign-off's
                                                        model ('tool:' row)
power (estimate)        116.2 mW                        483.0 mW with the partitions
wire length             293,607 um                      345,078 um
======================  ==============================  ====================================

Own checks
----------

.. code-block:: text

   scan-shift PASS (partition), scan-shift PASS (top), four-state PASS
   flat-timing PASS: func slow setup +0.005 ns, hold +0.024 ns; func fast setup +0.170, hold +0.007;
                     shift slow setup +0.886, hold +0.024; shift fast setup +0.913, hold +0.008
   slvt-share PASS (23.6% partition, 12.9% top, 22.6% over the block), utilization PASS (52.2%, widest channel 8.04 um), bank-assert PASS
   top-ir FAIL: VDD 3.13% over 1.4% at u_tile3 (351.9, 2.4); VSS 3.68% over 1.4% at u_tile2 (417.7, 249.2)
   mbist-netlist PASS: clean BIST_RESULT 0x8000; faults 0x8018 (u_tile3 and the seam buffers)

Hand-off
--------

``make handoff RUN=signoff-6`` collected 26 files from this run's
databases (handoff PASS); its manifest, written by scripts/handoff_manifest.sh,
is runs/handoff-signoff-6.csv.
