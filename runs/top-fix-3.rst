Top trial run top-fix-3: port skew, clock slew and hold after signoff-7
=======================================================================

What ran
--------

The top's stages from its clock tree onward at commit f7e244d, in a copy
of run signoff-7's build folder (6 flow threads). The partition and the
top's synthesis, floorplan and placement were those of signoff-7, kept by
their content stamps; the partition's views were written again and came out
byte for byte the same, and they equal those of the clean run signoff-8
(``cdep_tile.lef`` and the three Liberty views compared by checksum). Then
``signoff run signoff/cdep_top.toml -j 4 --only slack,clocks,electrical``
and the own check flat-timing on the routed databases. This is a trial,
not a clean ``make signoff``.

Causes read on signoff-7's routed top
-------------------------------------

Port-register skew (81.9 ps at SS against 47.15, 153 of 688 over). The
port registers' routed arrivals, read in OpenSTA on signoff-7's routed
database with sign-off's SPEF, grouped by clock gate:

.. code-block:: text

   group (registers)                                   arrival against the port mean (SS)
   u_drain/u_port_gate/u_icg          (85, cur_data)   +61.2 to +70.9 ps
   u_drain/u_port_gate/u_icg_split_2  (86, cur_data)   +35.1 to +38.2 ps
   u_drain/u_port_gate/u_icg_split_1  (85, cur_data)    +2.5 to  +8.4 ps
   u_router/stream_gen (410)                           -37.7 to  -7.4 ps

The tree step's useful-skew pass (gate_enables.tcl) had delayed the port
gate by two stages and one of its splits by one::

   u_drain/u_port_gate/u_icg_split_2: input slack 47.2 ps after 1 stages, was 22.7 ps; output slack 74.7 ps
   u_drain/u_port_gate/u_icg: input slack 42.1 ps after 2 stages, was -12.1 ps; output slack 71.1 ps

Such a delay moves a whole gated group, and the port-skew step after it
can only move a register within its gate's branch: it moved 160 registers,
its cap, and left 46.3 ps at the placement estimate. Routed, those inputs
kept 93.7 ps of setup behind the two stages (87 ps).

Clock slew (91.3 ps at TT, u_core_rst/first_stage CLK). The register
stands at x = 3.8 um beside rst_n, on the leaf net of
clkbuf_leaf_23_core_clock_regs at x = 96.7 um, the nearest leaf of its
branch (100 um by centres); the far-sink step moves a register only to a
nearer leaf of the same branch, and there is none.

Hold (-1.8 ps at FF, u_core_rst/second_stage to u_drain/cur_data[138] SI):
a scan link into the port gate's group that the two stages made 60 ps
later. The flow's global-route hold was +8.0 ps; the routed repair is off
at the top.

Fix (f7e244d)
-------------

- The useful-skew pass leaves out every clock gate whose group holds a
  port register (14 groups here; in signoff-7 only the port gate and one
  split had taken stages).
- A register or clock gate more than 60 um from its leaf buffer, with no
  nearer leaf of its branch, gets a BUFx4 halfway along its clock wire
  (5 here: the first stage and four gates).
- Hold is repaired to 15 ps at the top before routing (HOLD_SLACK_MARGIN).

Stages
------

.. code-block:: text

   tree          [INFO FLW-0993] 5 far clock sinks repeated
                 688 port registers of clk, mean arrival 625.8 ps, worst skew 52.2 ps
                 port skew: 56 registers moved, mean arrival 627.4 ps, worst skew 27.7 ps
                 hold buffers: 803 in shift mode, 646 after the tree (signoff-7: 760, 1,617)
   global route  congested global cells: 0; worst slack max -0.9 ps, min 14.5 ps; 326 hold buffers (signoff-7: 213)
   detailed      0 violations
   ECO           port registers: 688, mean 619.5 ps, spread -22.5 ps to +31.3 ps   (signoff-7: -53.5 ps to +70.9 ps)
                 routed: setup 5.7 ps, hold 2.0 ps, setup TNS 0.0 ps, 0 slew and 0 capacitance violations

Sign-off (slack, clocks, electrical)
------------------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed     (only the pending row's "remove the row")
   FAIL  clocks       11 of 14 items passed
         fail slew/func/TT: 82.243 ps (at most 60), u_core_rst/first_stage$_DFF_P_/CLK; 1 of 3491 pins over
         fail slew/shift/TT: the same pin

==============================  ===============  ===============
Figure (sign-off)               signoff-7        top-fix-3
==============================  ===============  ===============
setup, func SS                  +8.8 ps          +5.7 ps
hold, func SS / TT / FF         +15.2/+3.3/-1.8  +25.1/+14.3/+4.8 ps
port skew clk SS / TT / FF      81.9/66.8/56.5   32.9/24.5/21.3 ps (limit 47.15)
clock slew TT                   91.3 ps          82.2 ps (limit 60)
flat timing func SS setup       -4 ps            +6 ps
flat timing func FF hold        -2 ps            +5 ps
==============================  ===============  ===============

Flat timing (own check) passed: func SS setup +0.006 ns and hold +0.014,
func FF setup +0.157 and hold +0.005, shift SS +0.898 / +0.012, shift FF
+0.918 / +0.008.

The clock slew was not mended: the port-skew step found the first stage,
now behind the halfway repeater, more than 35 ps late at the placement
estimate (the repeater moved it 32 ps later there) and moved it back up to
its leaf net, leaving the repeater without a load. At the tree's placement
estimate, with the first stage on its own BUFx12 fed from the leaf's input
instead, it read 18.6 ps of slew (85.9 on the leaf) and 5.5 ps later than
on the leaf. That is the next step (fa19cb8, runs/top-fix-4.rst).

A weakness read on the way, not mended: the partition's timing views are
written without a driving cell (so that write_timing_model does not add the
clock driver to every arc), so each input's setup and hold are scalars
taken at an ideal input slew. The top drives some partition inputs over
long wires: the slew at u_tile2/scan_in[2] was 100 ps and at
u_tile3/scan_in[5] 141 ps in signoff-7, where flat timing found that scan
input 50 ps worse than the top's own timing (-3.5 ps against +47.0 ps).
Flat timing passes here, but only flat timing sees that difference.
