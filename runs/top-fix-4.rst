Top run top-fix-4: the far register's own clock buffer
======================================================

What ran
--------

The top's stages from its clock tree onward at commit fa19cb8, in the build
folder of trial top-fix-3 (6 flow threads). The partition and the top's
synthesis, floorplan and placement are those of run signoff-7, kept by
their content stamps; the partition's views equal those of the clean run
signoff-8 byte for byte. Then the whole sign-off of the top,
``signoff run signoff/cdep_top.toml -j 5 --record`` (runs/signoff.csv's
top rows come from it), with the three top rows of signoff/pending that
signoff-8 had closed taken out, and the own checks flat-timing,
scan-shift-top, slvt-share, utilization, mbist-netlist and top-ir on its
databases; ``make handoff`` (runs/handoff-top-fix-4.csv), ``make ir-maps``
and ``make picture-top`` from the same folder. The partition's own checks
(scan-shift-tile, four-state, bank-assert) read the same partition and RTL
as signoff-8 and were not run again here.

This is not a clean ``make signoff``: the partition and the top's first
three stages were taken from signoff-7 by their content stamps. No clean
run of commit fa19cb8 or later was made in this session.

Fix
---

Trial top-fix-3 left the core reset synchronizer's first stage on its
100 um leaf wire (82.2 ps of clock slew at TT against 60), because the
port-skew step climbed it back from its halfway repeater. Commit fa19cb8
gives a far register a BUFx12 of its own beside it, fed from the input of
its leaf buffer, and stops the port-skew step at such a buffer. Gates keep
the halfway repeater.

Stages
------

.. code-block:: text

   tree          u_core_rst/first_stage$_DFF_P_: 100.3 um from clkbuf_leaf_23_core_clock_regs, given a buffer of its own
                 [INFO FLW-0993] 5 far clock sinks given a buffer
                 688 port registers of clk, mean arrival 625.6 ps, worst skew 29.4 ps
                 port skew: 49 registers moved, mean arrival 627.1 ps, worst skew 28.0 ps
                 hold buffers: 849 in shift mode, 1,947 after the tree (top-fix-3: 803, 646)
   global route  congested global cells: 0; worst slack max -0.0 ps, min 12.8 ps; 74 hold buffers
   detailed      0 violations
   ECO           port registers: 688, mean 619.0 ps, spread -22.5 ps to +35.8 ps
                 [INFO FLW-0984] 13 cells changed flavour
                 routed: setup 6.8 ps, hold 4.8 ps, setup TNS 0.0 ps, 0 slew and 0 capacitance violations

The tree's hold repair reported three times as many buffers as in
top-fix-3 (1,947 against 646), but the two repairs are about the same size.
Both started from 1,119 to 1,174 endpoints with the worst at -101 to
-103 ps at u_router/stream_gen[1].entry0[53], and both left 20,182 and
20,215 cells after the tree. In top-fix-3 and signoff-8 the repair's count
went back to 22 at its iteration 700, after 1,258 buffers, so its last line
gives only the buffers after that point. Read in the trees' logs (4_1_cts.log)
after the run.

Of the routed top's 2,516 hold buffers, 997 follow the particle data inputs
(385 on ptcl0_data, 612 on ptcl1_data). Their minimum input delay of 0 is
taken at the port registers' mean clock arrival, and at FF the worst of
them, u_router/stream_gen[1].entry0[53], captures 50 ps after that
reference (353.7 ps against 403.6 ps), so its input takes eight BUFx2 for
53.3 ps of hold slack. Read on the sign-off's database and FF parasitics
after the run; no other endpoint was traced.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cdep_top: 30 passed; not applicable: frozen, antenna, faults, record
   clocks pass slew/func/TT 32.46 ps (at most 60), u_router/stream_gen[1].entry1[72]$_DFF_P_/CLK; 0 of 3491 pins over
   clocks pass port_skew/func/SS/clk 0.032388 ns (at most 0.04715), u_drain/cur_data[119]$_DFF_P_/CLK at 0.6548, mean 0.6224; 0 of 688 port registers over
   ir pass drop/VDD 1.1016 % (at most 1.4), 7.71 mV at u_tile2 (319.68, 200.07)
   ir pass drop/VSS 1.1813 % (at most 1.4), 8.27 mV at u_tile3 (319.68, 51.84)
   levels pass cdep_tile build/signoff/cdep_tile/report.json says PASS

The levels check read the partition's sign-off of run signoff-7 in that
build folder (SIGNOFF PASS, the same figures as signoff-8).

======================  ====================================  ====================================
Figure (cdep_top)       signoff-8 (f7e244d, clean)            top-fix-4 (fa19cb8)
======================  ====================================  ====================================
cells                   15,045 synthesis, 20,623 placed       15,045 synthesis, 20,604 placed,
                                                              194,029 with the partitions
setup, func             SS +5.7, TT +111.2, FF +159.5 ps      SS +10.6, TT +131.1, FF +182.1 ps
setup, shift            SS +0.898 ns                          SS +0.897 ns
hold, func              SS +25.1, TT +14.3, FF +4.8 ps        SS +16.6, TT +7.0, FF +3.8 ps
hold, shift             SS +11.7, TT +8.5, FF +4.8 ps         as func
port-register skew clk  32.9 / 24.5 / 21.3 ps SS/TT/FF        32.4 / 25.6 / 21.8 ps (limit 47.15)
clock slew at TT        82.2 ps (one pin, limit 60)           32.5 ps
clock skew              95.7 ps                               89.4 ps
area                    3,043.6 um2 cells                     3,043.4 um2 cells, die 423.63 x
                                                              251.91 um (106,717 um2)
DRC, LVS                0 (754,801 stock markers), pass       0 (751,693 stock markers), pass
IR drop (estimate)      1.10% VDD, 1.18% VSS                  1.10% VDD, 1.18% VSS
power (estimate)        483.0 mW                              483.1 mW with the partitions
wire length             341,227 um                            341,318 um
======================  ====================================  ====================================

Own checks
----------

.. code-block:: text

   flat-timing PASS: func slow setup +0.011 ns, hold +0.017; func fast setup +0.175, hold +0.004;
                     shift slow +0.897 / +0.025; shift fast +0.918 / +0.008
   scan-shift PASS (top, with the partition's netlist in all four places)
   slvt-share PASS (12.7% top, 20,604 cells; 22.6% over the block), utilization PASS (channel 8.04 um)
   mbist-netlist PASS: clean BIST_RESULT 0x8000; injected faults 0x8018 (u_tile3, seam buffers)
   top-ir FAIL: VDD 2.29% over 1.4% at u_tile3 (357.4, 2.4); VSS 2.50% over 1.4% at u_tile2 (418.2, 249.2)
   handoff PASS: 26 files (runs/handoff-top-fix-4.csv)
