Make signoff at commit 39160b9, uninterrupted
=============================================

A clone of commit 39160b9 with an empty ``build/`` ran ``make signoff``
(8 flow threads, sign-off at ``-j 4``) from 01:17 to 04:41 UTC, once and
without a restart. Both levels reach SIGNOFF PASS with ``--record``. Every
own check passes except top-ir, so ``make`` ended with status 2.

Commit 39160b9 follows fa19cb8 (the far register's own clock buffer) with
a change to the tree scripts that is meant to leave every result alone: the
far-sink walk of clock_sinks.tcl became one procedure for both of its
steps, and the names of the tree's own clock buffers are made and matched
in tree_shared.tcl. Before this run the top's tree was rebuilt at 39160b9
on a copy of top-fix-4's build folder, and its database was byte for byte
that of top-fix-4 (SHA-1 9e045336 for 4_1_cts.odb).

Wall time
---------

From ``/usr/bin/time`` and the stage logs (scripts/stage_times.sh):

.. code-block:: text

   cdep_tile   synthesis 1.9, floorplan 0.9, placement 3.8, tree 2.0 min,
               global route 5.0, detailed route 43.9, fill 0.3, ECO 1.0,
               finishing 2.6, views 2.0 min: 63.5 min; sign-off 20.2 min
   cdep_top    synthesis 0.6, floorplan 0.8, placement 3.1, tree 7.9 min,
               global route 3.1, detailed route 39.7, fill 0.2, ECO 1.5,
               finishing 4.4 min: 61.3 min; sign-off 57.4 min
   wall time   3 h 24 min 40 s

The partition's sign-off ran beside the top's build. For about the first
25 minutes a tree rebuild (6 threads) and a bench and mutant run (4 jobs)
shared the machine, and later the CI command (4 threads) ran for another
25 minutes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cdep_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdep_top: 30 passed; not applicable: frozen, antenna, faults, record

The partition's databases, views and figures are those of runs signoff-7
and signoff-8 (its slow and fast Liberty views, LEF and insertion delay
have the same checksums as signoff-8's). The top's placement, tree, routed,
ECO and final databases have the same checksums as those of trial
top-fix-4 (runs/top-fix-4.rst), and its sign-off figures are equal to the
last digit, so this run is the clean confirmation of that trial.

Figures
-------

======================  ==============================  ====================================
Figure                  cdep_tile                       cdep_top
======================  ==============================  ====================================
cells                   48,933 synthesis, 52,882        15,045 synthesis, 20,604 placed,
                        placed                          194,029 with the partitions
setup, func             SS +11.6, TT +184.0,            SS +10.6, TT +131.1, FF +182.1 ps
                        FF +227.4 ps
setup, shift            SS +5.72 ns                     SS +0.897 ns
hold, func and shift    SS +19.4, TT +13.4, FF +7.4 ps  SS +16.6, TT +7.0, FF +3.8 ps
port-register skew      15.1 ps                         clk 32.4 ps SS (limit 47.15)
clock skew, slew        48.0 ps, 27.6 ps                89.4 ps, 32.5 ps (limit 60)
area, utilization       7,442.9 um2 cells, 52.2%,       3,043.4 um2 cells, die 423.63 x
                        die 207.792 x 103.68 um         251.91 um, 86.3% with the partitions
DRC, LVS                0 (64,664 stock markers),       0 (751,693 stock markers), pass
                        pass
router violations       0                               0
global route overflow   0 (setup +0.8 ps, hold +10.0)   0 (setup -0.0 ps, hold +12.8 ps)
IR drop (estimate)      0.399% VDD, 0.393% VSS          1.10% VDD, 1.18% VSS in sign-off's model
power (estimate)        116.3 mW                        483.1 mW with the partitions
wire length             293,621 um                      341,318 um
======================  ==============================  ====================================

Own checks
----------

.. code-block:: text

   scan-shift PASS (partition), scan-shift PASS (top), four-state PASS, bank-assert PASS
   flat-timing PASS: func slow setup +0.011 ns, hold +0.017; func fast setup +0.175, hold +0.004;
                     shift slow +0.897 / +0.025; shift fast +0.918 / +0.008
   slvt-share PASS (23.6% partition, 12.7% top, 22.6% over the block), utilization PASS (channel 8.04 um)
   mbist-netlist PASS: clean BIST_RESULT 0x8000; injected faults 0x8018 (u_tile3, seam buffers)
   top-ir FAIL: VDD 2.29% over 1.4% at u_tile3 (357.4, 2.4); VSS 2.50% over 1.4% at u_tile2 (418.2, 249.2)

Flat timing reports 2,666 drivers without parasitics. They were read out
of its log: 2,618 are the trees' dummy loads (clkload*, 262 at the top and
589 in each partition, whose outputs sit on no net in the final databases)
and 48 are the unused particle bits 127:104 at the ports, so no wire of a
timed path lacks its parasitics.

The top-ir miss is the one left open (signoff/pending, runs/top-ir-1.rst,
runs/top-ir-2.rst). The hand-off views, drop maps and layout picture of the
README come from this run's build folder.

Release bars
------------

After the run, ``signoff run --release`` judged the same databases at both
levels, each into a folder of its own (partition ``-j 4``, top ``-j 5``,
beside a CI run, 04:53 to 05:52 UTC):

.. code-block:: text

   SIGNOFF PASS cdep_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdep_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  record       21 of 21 items passed, 0 s

The record check compares each figure with runs/signoff.csv, which this
run's ``--record`` wrote. The own check top-ir is not one of sign-off's
checks, so its row in signoff/pending does not bar the release; it stays
open.
