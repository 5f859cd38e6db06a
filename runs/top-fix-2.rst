Top closure run top-fix-2
=========================

What ran
--------

The partition of run signoff-5 (commit 7a4e91e; its views byte for byte,
the SPEF's date line aside) and a top rebuilt in a checkout whose flow,
constraints, RTL and sign-off configuration equal commit c5842d4:

- synthesis and floorplan of run top-fix-1 (commit 867c7ce, the same
  inputs; the floorplan holds the centred 9 x 5 bump array, runs/top-ir-1.rst);
- placement onward anew, with the long-wire repeaters (runs/top-flat-1.rst),
  the port-skew step's 12 ps early window (runs/top-portskew-1.rst) and the
  ECO step's cell-flavour changes (runs/top-eco-2.rst);
- 8 flow threads; ``signoff run signoff/cdep_top.toml -j 8`` (not
  ``--record``: runs/signoff.csv keeps the release run's figures); the own
  checks scan-shift-top, slvt-share, utilization, mbist-netlist,
  flat-timing and top-ir in the same build folder.

This is not a clean ``make signoff``: the partition and the top's first
two stages were copied from the runs named above by their content stamps.

Stages
------

.. code-block:: text

   placement    [INFO RSZ-0037] Found 333 long wires.
                [INFO RSZ-0038] Inserted 601 buffers in 334 nets.
   tree         port skew: 15 registers moved, mean arrival 650.5 ps, worst skew 32.8 ps
                shift mode hold after repair: 20.0 ps
   global route overflow 0
   ECO          before the flavour changes: functional setup -8.2 ps (all paths); shift-mode hold core to ring 2.2 ps, ring to core 77.2 ps, between all registers 2.2 ps
                after the flavour changes: functional setup 5.5 ps (all paths); shift-mode hold core to ring 10.6 ps, ring to core 70.1 ps, between all registers 10.0 ps
                [INFO FLW-0984] 24 cells changed flavour
                routed: setup 5.5 ps, hold 7.4 ps, setup TNS 0.0 ps, 0 slew and 0 capacitance violations

Detailed route took 57 minutes with other runs beside it.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL cdep_top (not signed off): 29 passed; failed: record; open: ir; not applicable: frozen, antenna, faults

Record fails because runs/signoff.csv holds the release run's figures
(cell area 2,824 um2; the 17.79 mW power of the committed file came from
run signoff-4 and is replaced by signoff-5's 482.765 mW at this commit).
IR is open under its 'tool:' row.

=======================  =====================================================
Figure                   top-fix-2
=======================  =====================================================
cells                    15,045 at synthesis, 20,486 placed
setup, func              SS +5.5 ps, TT +118.0, FF +173.8
setup, shift             SS +0.886 ns
hold, func               SS +30.2 ps, TT +17.0, FF +9.1
hold, shift              SS +30.2 ps, TT +16.0, FF +9.1
port-register skew, clk  25.5 ps SS, 18.3 TT, 15.6 FF (47.15), none over
clock skew, slew         151.5 ps, 33.3 ps
area, utilization        3,033.1 um2 of cells, 86.3% with the partitions
DRC, LVS                 0 (240,376 stock markers), pass
IR drop (estimate)       2.54% VDD, 2.85% VSS (sign-off's model)
power (estimate)         483.0 mW with the partitions
wire length              345,078 um
=======================  =====================================================

Own checks
----------

.. code-block:: text

   scan-shift PASS (top)
   slvt_share: cdep_top   20486 cells,   2651 SLVT,  12.9%
   slvt_share: block     232014 cells,  52499 SLVT,  22.6% (top and 4 partitions)
   utilization: widest plain channel 8.040 um, limit 12 um
   mbist-netlist PASS
   flat-timing PASS (func slow setup +0.005 ns, func fast hold +0.007 ns)
   top-ir FAIL: VDD 3.13% over 1.4% at u_tile3 (351.9, 2.4); VSS 3.68% over 1.4% at u_tile2 (417.7, 249.2)

Before and after
----------------

=============================  =========================  =========================
Class                          signoff-5 (7a4e91e)        top-fix-2 (c5842d4)
=============================  =========================  =========================
shift-mode hold                -1.07 ps SS, -3.48 ps TT   +30.2 ps SS, +16.0 TT
port-register skew             64.6 ps SS, 49.5 ps TT     25.5 ps SS, 18.3 ps TT
flat timing, func setup SS     -67 ps                     +5 ps
IR, sign-off's model           2.81% / 2.88%              2.54% / 2.85%
IR, own check                  5.97% / 4.16%              3.13% / 3.68%
=============================  =========================  =========================
