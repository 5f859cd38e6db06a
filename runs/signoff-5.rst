make signoff for release 1.0, uninterrupted
============================================

A clone of commit 7a4e91e with an empty ``build/`` ran ``make signoff``
(8 flow threads, sign-off at ``-j 4``) from 00:47 to 04:02 UTC, once and
without a restart. It reproduced run signoff-4's databases: every stage's
log and every sign-off figure of both levels is the same, at the same thread
count. ``make`` ended with status 2, since the top's sign-off is open and
two own checks fail. ``signoff run --release`` then ran at both levels on
the same databases (the partition's beside the top's build of the closure
run, the top's after the checks).

Wall time, from build/stage_times.txt (scripts/stage_times.sh) and
``/usr/bin/time``:

.. code-block:: text

   cdep_tile   synthesis 1.7, floorplan 0.9, placement 4.2, tree 1.9 min,
               global route 4.6, detailed route 38.2, ECO 0.9, finishing 2.4,
               views 1.9 min: 57.0 min; sign-off 18.4 min
   cdep_top    synthesis 0.6, floorplan 0.9, placement 3.4, tree 7.6 min,
               global route 3.4, detailed route 36.7, ECO 0.6, finishing 2.8 min:
               56.2 min; sign-off 54.0 min
   own checks  about 6 min
   wall time   3 h 14 min 49 s (User 54,593 s, 486% of a core)

The top's stages and sign-off ran beside the closure run's top build and
sign-off (runs/top-fix-1.rst), up to about 20 threads on 15 cores, so its
stage times are upper bounds for this machine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cdep_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cdep_top (not signed off): 27 passed; open: ir, slack, clocks; not applicable: frozen, antenna, faults, record

Levels passed at the top this time, and the record in runs/signoff.csv
holds the top's whole power (482.765 mW), which run signoff-4 had written
without the partitions.

Figures
-------

======================  ==============================  ====================================
Figure                  cdep_tile                       cdep_top
======================  ==============================  ====================================
cells                   48,933 synthesis, 52,882        15,045 synthesis, 19,123 placed,
                        placed                          194,029 with the partitions
setup, func             SS +11.7, TT +183.1,            SS +3.0, TT +118.5, FF +163.0 ps
                        FF +228.3 ps
setup, shift            SS +5.72 ns                     SS +0.886 ns
hold, func              SS +18.5, TT +12.8, FF +6.7 ps  SS +28.4, TT +15.0, FF +3.8 ps
hold, shift             as func                         SS -1.07 ps (1 endpoint), TT -3.48
                                                        (4), FF +2.2 ps (pending)
port-register skew      15.1 ps                         64.6 SS, 49.5 TT ps against 47.15
                                                        (pending)
clock skew, slew        48.0 ps, 27.7 ps                182.6 ps, 38.5 ps
area, utilization       7,442.9 um2 cells, 52.2%,       2,824.0 um2 cells, 86.1% with
                        die 207.792 x 103.68 um         the partitions, die 423.63 x 251.91 um
DRC, LVS                0 (34,668 stock markers),       0 (238,772 stock markers), pass
                        pass
router violations       0                               0
IR drop (estimate)      0.681% (4.77 mV)                2.81% VDD, 2.88% VSS in sign-off's
                                                        model ('tool:' row)
power (estimate)        116.2 mW                        482.8 mW with the partitions
wire length             293,607 um                      340,048 um
======================  ==============================  ====================================

Own checks
----------

.. code-block:: text

   scan-shift PASS (partition), scan-shift PASS (top), four-state PASS
   flat-timing FAIL: negative slack: func slow setup -0.067 ns, shift slow hold -0.001 ns
   slvt-share PASS, utilization PASS, bank-assert PASS
   top-ir FAIL: VDD 5.97% over 1.4% at u_tile3 (416.7, 2.4); VSS 4.16% over 1.4% at u_tile0 (5.9, 249.2)
   mbist-netlist PASS: clean BIST_RESULT 0x8000; faults 0x8018 (u_tile3 and the seam buffers)

The closure that followed this run (runs/top-fix-1.rst) is not part of the
release.
