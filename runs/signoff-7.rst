make signoff at commit f5359fe, uninterrupted
==============================================

A clone of commit f5359fe with an empty ``build/`` ran ``make signoff``
(8 flow threads, sign-off at ``-j 4``) from 15:19 to 18:50 UTC, once and
without a restart. It is the first run with the partition's M7 filled with
supply straps (commit 8eeac3d, runs/top-ir-2.rst). ``make`` ended with
status 2: the top's sign-off fails on slack and clocks, and the own checks
flat-timing and top-ir fail.

The later commits 3ebe1a9 (``make grid-trial-top``) and 18ed61f (the
what-if bumps of top-ir's ``--grid``) add a target and change an option
that ``make signoff`` does not use, so they change no database.

Wall time
---------

From ``/usr/bin/time`` and the stage logs (scripts/stage_times.sh):

.. code-block:: text

   cdep_tile   synthesis 2.2, floorplan 1.0, placement 4.7, tree 2.0 min,
               global route 4.3, detailed route 42.7, ECO 1.0, finishing 2.9,
               views 2.2 min: 63.0 min; sign-off 22.3 min
   cdep_top    synthesis 0.6, floorplan 0.8, placement 3.4, tree 16.8 min,
               global route 3.3, detailed route 37.9, ECO 1.8, finishing 4.2 min:
               68.9 min; sign-off 54.5 min
   wall time   3 h 30 min 54 s (User 61,209 s, 504% of a core)

For its first 20 minutes the CI command ran beside it at 6 threads, and
for its first hour the placed trials of runs/top-ir-2.rst ran on the other
cores, so the stage times are upper bounds. The top's tree took 16.8 min
instead of signoff-6's 8.7 min.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cdep_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cdep_top (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, antenna, faults, record

The top's ir check passes for the first time, in sign-off's own model::

   drop/VDD pass 1.1016 % (at most 1.4), 7.71 mV at u_tile2 (319.68, 200.07)
   drop/VSS pass 1.1813 % (at most 1.4), 8.27 mV at u_tile3 (319.68, 51.84)

The top failed on misses that signoff-6 did not have::

   fail hold/func/FF: -0.001786 ns (at least 0), u_core_rst/second_stage$_DFF_P_/QN to u_drain/cur_data[138]$_DFF_P_/SI; 2 of 8042 endpoints miss
   fail hold/shift/FF: -0.001786 ns (at least 0), the same path
   fail port_skew/func/SS/clk: 0.081858 ns (at most 0.04715), u_drain/cur_data[191]$_DFF_P_/CLK at 0.7166, mean 0.6348; 153 of 688 port registers over
   fail port_skew/func/TT/clk: 0.066816 ns, 85 of 688 over; port_skew/func/FF/clk: 0.0565 ns, 85 of 688 over
   fail slew/func/TT and slew/shift/TT: 91.337 ps (at most 60), u_core_rst/first_stage$_DFF_P_/CLK; 1 of 3491 pins over

Cause of the new top misses
---------------------------

The partition's routed database changed (the M7 straps sit over its M6
wires), so its timing views and insertion delay changed by a few
picoseconds, and the top was synthesized, placed and given its tree anew
against them. The top's steps that close the port registers and the
scan links judge them on placement parasitics. At the tree, the port-skew
step reported a worst skew of 46.3 ps against 47.15, a margin of 0.9 ps::

   688 port registers of clk, mean arrival 646.8 ps, worst skew 51.4 ps
   port skew: 160 registers moved, mean arrival 651.8 ps, worst skew 46.3 ps

and the routed tree gave 81.9 ps at SS, with the drain's port registers on
u_drain/port_clock the late ones. The hold miss is a scan link from the
core reset synchronizer (on the register tree) into the drain's port chain
(on the later port tree), whose four hold buffers were sized at the tree
and fall 1.8 ps short at FF on routed wires. The routed repair stays off at
the top (DRT-1231, runs/top-eco-1.rst). In signoff-6 the same steps had
left enough margin by chance of placement. None of these misses was worked
on yet. They stand as rows of signoff/pending, and ``signoff run
signoff/cdep_top.toml --only slack,clocks`` on this run's databases with
those rows (commit 587e94f) reads::

   OPEN  slack        34 of 36 items passed
   OPEN  clocks       8 of 13 items passed

A whole run with the rows would therefore read SIGNOFF OPEN at the top;
none was made.

Figures
-------

======================  ==============================  ====================================
Figure                  cdep_tile                       cdep_top
======================  ==============================  ====================================
cells                   48,933 synthesis, 52,882        15,045 synthesis, 20,235 placed,
                        placed                          194,029 with the partitions
setup, func             SS +11.6, TT +184.0,            SS +8.8, TT +141.7, FF +196.3 ps
                        FF +227.4 ps
setup, shift            SS +5.72 ns                     SS +0.897 ns
hold, func              SS +19.4, TT +13.4, FF +7.4 ps  SS +15.2, TT +3.3, FF -1.8 ps
hold, shift             as func                         as func
port-register skew      15.1 ps                         clk 81.9 ps SS, 66.8 TT, 56.5 FF
                                                        (47.15); ring_clk 27.5 ps SS
clock skew, slew        48.0 ps, 27.6 ps                127.0 ps, 91.3 ps (one pin)
area, utilization       7,442.9 um2 cells, 52.2%,       3,015.8 um2 cells, 86.3% with
                        die 207.792 x 103.68 um         the partitions, die 423.63 x 251.91 um
DRC, LVS                0 (64,664 stock markers),       0 (740,338 stock markers), pass
                        pass
router violations       0                               0
IR drop (estimate)      0.399% VDD, 0.393% VSS          1.10% VDD, 1.18% VSS
power (estimate)        116.3 mW                        483.1 mW with the partitions
wire length             293,621 um                      341,316 um
======================  ==============================  ====================================

The stock DRC markers grew with the M7 straps and their via arrays (the
deck's via rules that a stock block also breaks). No class of error beyond
a stock block's was found.

Own checks
----------

.. code-block:: text

   scan-shift PASS (partition), scan-shift PASS (top), four-state PASS
   flat-timing FAIL: func slow setup -0.004 ns at u_tile2/ptcl_data_pin[2]$_DFF_P_/SI, hold +0.015;
                     func fast setup +0.194, hold -0.002 ns at u_drain/line[117]$_DFF_P_/D;
                     shift slow setup +0.897, hold +0.025; shift fast setup +0.918, hold +0.008
   slvt-share PASS (13.0% top, 22.6% over the block), utilization PASS (52.2%), bank-assert PASS
   top-ir FAIL: VDD 2.29% over 1.4% at u_tile3 (357.4, 2.4); VSS 2.50% over 1.4% at u_tile2 (418.2, 249.2)
   mbist-netlist PASS

Hand-off
--------

``make handoff RUN=signoff-7``, run in the same build folder after
``make signoff`` had ended, collected 26 files from this run's databases
(handoff PASS); its manifest is runs/handoff-signoff-7.csv.
