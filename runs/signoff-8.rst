make signoff at commit f7e244d, uninterrupted
==============================================

A clone of commit f7e244d with an empty ``build/`` ran ``make signoff``
(8 flow threads, sign-off at ``-j 4``) from 20:38 to 00:31 UTC, once and without a
restart. It is the first clean run with the top's tree changes of
runs/top-fix-3.rst (no useful skew on port-register gates, far clock sinks
repeated halfway, hold repaired to 15 ps before routing). ``make`` ended
with status 2: the top's sign-off fails on clock slew at one pin
(and on the pending rows that this run closed), and the own check top-ir
fails.

Wall time
---------

From ``/usr/bin/time`` and the stage logs (scripts/stage_times.sh):

.. code-block:: text

   cdep_tile   synthesis 1.9, floorplan 1.0, placement 3.9, tree 1.7 min,
               global route 4.5, detailed route 49.0, ECO 1.1, finishing 3.2,
               views 2.6 min: 69.0 min; sign-off 25.0 min
   cdep_top    synthesis 0.7, floorplan 1.0, placement 5.8, tree 10.9 min,
               global route 3.7, detailed route 43.4, ECO 1.5, finishing 4.9 min:
               72.2 min; sign-off 62.9 min
   wall time   3 h 52 min 24 s

For most of the run one or two trials of the top (runs/top-fix-3.rst,
runs/top-fix-4.rst, 6 threads), their sign-off runs and the CI command
(4 threads) ran on the other cores, so the stage times are upper bounds.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cdep_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cdep_top (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, antenna, faults, record

The partition's databases and views are those of run signoff-7: its
timing views, LEF and insertion delay are byte for byte the same, and its
sign-off figures are equal. The top's misses of signoff-7 are closed but
one::

   fail pending/hold/*/FF: nothing fails under the pending row cdep_top:slack:hold/*/FF: remove the row
   fail pending/port_skew/func/*/clk: nothing fails under the pending row cdep_top:clocks:port_skew/func/*/clk: remove the row
   fail slew/func/TT: 82.243 ps (at most 60), u_core_rst/first_stage$_DFF_P_/CLK; 1 of 3491 pins over
   fail slew/shift/TT: the same pin

Its figures equal those of trial top-fix-3 (the same commit at 6 threads)
to the last digit, and the cause of the remaining clock slew is read there:
the port-skew step moved the reset synchronizer's first stage back from
its halfway repeater onto its 100 um leaf wire. Commit fa19cb8 gives such a
register a buffer of its own and keeps the step from climbing past it; run
top-fix-4 judged it (runs/top-fix-4.rst).

Figures
-------

======================  ==============================  ====================================
Figure                  cdep_tile                       cdep_top
======================  ==============================  ====================================
cells                   48,933 synthesis, 52,882        15,045 synthesis, 20,623 placed,
                        placed                          194,029 with the partitions
setup, func             SS +11.6, TT +184.0,            SS +5.7, TT +111.2, FF +159.5 ps
                        FF +227.4 ps
setup, shift            SS +5.72 ns                     SS +0.898 ns
hold, func              SS +19.4, TT +13.4, FF +7.4 ps  SS +25.1, TT +14.3, FF +4.8 ps
hold, shift             as func                         SS +11.7, TT +8.5, FF +4.8 ps
port-register skew      15.1 ps                         clk 32.9 ps SS, 24.5 TT, 21.3 FF (47.15)
clock skew, slew        48.0 ps, 27.6 ps                95.7 ps, 82.2 ps (one pin, limit 60)
area, utilization       7,442.9 um2 cells, 52.2%,       3,043.6 um2 cells, die 423.63 x
                        die 207.792 x 103.68 um         251.91 um
DRC, LVS                0 (64,664 stock markers),       0 (754,801 stock markers), pass
                        pass
router violations       0                               0
IR drop (estimate)      0.399% VDD, 0.393% VSS          1.18% (worse rail) in sign-off's model
power (estimate)        116.3 mW                        483.0 mW with the partitions
wire length             293,621 um                      341,227 um
======================  ==============================  ====================================

Own checks
----------

.. code-block:: text

   scan-shift PASS (partition), scan-shift PASS (top), four-state PASS, bank-assert PASS
   flat-timing PASS: func slow setup +0.006 ns, hold +0.014; func fast setup +0.157, hold +0.005;
                     shift slow +0.898 / +0.012; shift fast +0.918 / +0.008
   slvt-share PASS (12.6% top, 22.6% over the block), utilization PASS (channel 8.04 um), mbist-netlist PASS
   top-ir FAIL: VDD 2.29% over 1.4% at u_tile3 (357.4, 2.4); VSS 2.50% over 1.4% at u_tile2 (418.2, 249.2)

Flat timing passes for the first time since signoff-6 (it failed by 4 ps
setup and 2 ps hold in signoff-7). The hand-off, drop maps and picture of
the README come from run top-fix-4, not from this run.
