First top placement
===================

The top was synthesized and placed against an abstract of the placed
partition (tile-place-2): its LEF from ``write_abstract_lef`` and one timing
view a corner from ``write_timing_model``, each written in a session that
loaded only that corner, with ideal clocks and without the clock port's
driving cell. Figures that rest on this abstract, and on the typical-only
views of both macros, are estimates.

.. code-block:: text

   outline: partitions 213.840 x 106.920 um, east column at x 221.880 um, spine 50.22 um, die 435.726 x 264.060 um
   placed 640 pins on M4 and M6 from y 107.92 to 156.14 um, 0.075 um apart
   swapped 3485 flops for scan flops
   36 VDD and 38 VSS feed points under 8 x 5 bumps
   chain 39: 216 flops on ring_clk, ends u_ring/shadow_charge\[18\]$_SDFFE_PN0P_
   worst slack max -27.0
   tns max -345.4
   cells 15883, SLVT 2454 (15.5%)

The worst paths start at ``tile_reset[0]`` in rtl/top/cdep_top.v and end at
``u_drain/seam_b`` in rtl/top/cdep_drain.v. The reset crosses the spine
through two long-wire buffers, then an AND5 with a fanout of 50 gates every
bit of ``seam_b``: 914 ps against 887 ps required.

Chains 32 to 38 hold the core domain's flops, 467 each, and chain 39 the ring
domain's 216, so no chain mixes the two trees. The top outline follows the
partition: 435.7 x 264.1 um against the plan's 356 x 224 um. Cells fill
12.5% of the spine and channel area.

=============  ========  ========  =========  ======  =========
run            WNS (ns)  TNS (ns)  hold (ns)  SLVT    die (um)
=============  ========  ========  =========  ======  =========
top-place-1    -0.027    -0.345    +0.039     15.5%   435.7 x 264.1
=============  ========  ========  =========  ======  =========

Not run yet: the tree at either level, flat timing across both, the shift
mode and IR drop from the bump feed points.
