First routed top, to GDS and sign-off
=====================================

The top was synthesized, placed, given its tree, routed and finished against
the views of tile-final-2 (slow 251.3 ps, fast 155.0 ps, typical 190.2 ps of
partition insertion delay), with the drain's select change (6fe0a46), on
12 threads. Stages up to the ECO step ran at commit 4e19517 and the final
stage at 8fed614; the ECO step is the same at both.

.. code-block:: text

   floorplan     die 427.950 x 259.740 um, partitions 209.952 x 104.760 um, spine 50.22 um
   clock tree    6 clock gates over 128 registers split into 18; 33 gates made SLVT
                 gated groups balanced to 613.9 ps; mean insertion 626.4 ps SS, 379.4 ps FF
                 partition pins fed at 365.9 to 370.8 ps against 373.8 ps due
                 repair: setup +2.3 ps; 2,520 hold buffers, hold +10.0 ps
   global route  overflow 0, setup -4.4 ps, TNS -16.5 ps, hold +10.0 ps (gate at -35 ps)
   detail route  0 violations after the stubborn-tile passes, 26 min
   ECO           routed: setup -5.5 ps, hold -7.9 ps, 106 slew misses
                 138 changed cells, 395 with their neighbours, 792 nets rerouted, 0 violations
                 repaired: setup -1.0 ps, hold -4.0 ps, TNS -1.0 ps, 44 slew misses
   final         one VSS rail piece (211.032 to 216.864 um at y 0) and 8 fill cells removed

The gate before detailed routing was given -35 ps for this run in place of
its -25 ps, since detailed routing gained 19 ps on the earlier trial
(top-cts-2.rst). The first final stage stopped on VSS connectivity
(PSM-0069) at that rail piece, in the channel between the partition
columns, which no strap reaches (8fed614 removes such pieces).

Run top-signoff-1 (``signoff run --record``, started at commit 8fed614 with
no top rows in signoff/pending; the crossing and allow entries came during
the run, in 201e997) judged it:
see the README for the verdict and signoff/pending for every miss with its
figure. Run top-structure-1 (``--only structure,crossings``) passed both
checks with those entries.
