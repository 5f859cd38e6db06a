Second partition, to GDS and sign-off
=====================================

The partition was rebuilt from its synthesized netlist (48,933 cells, the
same as tile-final-1's) with the flow of commit 6914173: scan_en buffered at
its port after global placement and freed for the resize step, buffers on
the scan inputs, a clock buffer of its own for each bank, M5 and M6 straps at
2.16 and 4.32 um, and an outline that allows 10% of growth (209.952 x
104.760 um). Stages on 8 threads:

.. code-block:: text

   placement     1,230 buffers in 218 nets; scan_en tree 135 buffers in 2 nets
   clock tree    24 bank clock pins on 12 buffers of their own; 6,122 hold buffers
                 mean insertion 323.1 ps SS, 185.5 ps FF (placement parasitics)
   global route  overflow 0, setup -0.5 ps, TNS -0.5 ps, hold +10.0 ps
   detail route  17,410 violations at the first pass, 0 after 6 passes, 41 min

The ECO step then went through three versions. The first extracted in the
session that wrote the routed database, which dropped the router's 84,080
patches: a first sign-off run of it (build/signoff/tile_full2) found 10
database wires missing from the GDS (lvs), 4,471
router markers (routing) and 16,006 DRC markers (drc), all gone once the
patches stayed (426f3b0). The second repaired 16 slew misses and hold to a
5 ps margin, and its rerouting stopped twice with DRT-1231 at
u_pipe_y/lane_gen[1].stage4_product[30] SI, the second time with the nets
of the changed cells' neighbours in three rows rerouted too; the repair is
off for the partition since (4e19517). The last adds an east VDD strap on M7
(FLW-0981: 206.288 to 206.832 um, joined at 24 M6 straps) and moves the one
driver of the slew misses, u_accum_z3/place3219, from BUFx10 LVT to SLVT
(580bf61):

.. code-block:: text

   routed: setup 6.0 ps, hold 2.8 ps, setup TNS 0.0 ps, 0 slew and 0 capacitance violations

The east strap came from tile-signoff-2's IR result, 1.46% on VDD at the
east bank with every other bank under 5.2 mV, the last VDD strap of the M7
pattern lying at 198.3 um. Sign-off's own IR script, rerun by hand on a copy
of the routed database with the strap added, gave 0.73% before the step was
written.

Run tile-signoff-2 judged the database of 4e19517 (strap, no slew change):
26 checks passed and electrical stayed open on the 16 slew pins; run
tile-signoff-3 judges the database of 580bf61 (see runs/signoff.csv and the
README for its figures).

.. code-block:: text

   SIGNOFF OPEN cdep_tile (not signed off): 26 passed; open: electrical
   slack   setup func SS +6.0 ps, TT +184.7 ps, FF +223.9 ps; hold SS +10.6 ps, TT +7.0 ps, FF +3.5 ps
   clocks  port registers 34.2 ps from the mean at SS (at most 47.15); clock slew 33.0 ps at TT
   ir      VDD 0.731%, VSS 0.759% (at most 1.0), an estimate
   drc     0 (34,907 stock markers in 16 rules not judged; 47 of 231 windows)
   size    48,933 cells at synthesis, 54,079 placed; utilization 51.26%
   power   116.4 mW at the workload, 92.1 mW of it in the banks, an estimate
