Partition placement with and without SLVT
=========================================

Two placements of the same RTL were compared at the slow corner with ideal
clocks, scan flops, clock gates open on ``scan_en``, 5% derates and 30 ps of
setup uncertainty (scripts/placed_timing.tcl). The run with LVT and RVT only
(tile-place-vt) was made to see whether SLVT could be left out, since
synthesis had put it at 29.6% of the cells.

.. code-block:: text

   tile-place-vt   worst slack max -133.1   tns max -3846.3   SLVT 0 (0.0%)
   tile-place-1    worst slack max -0.7     tns max -0.7      cells 45868, SLVT 12260 (26.7%)

Both worst paths run from ``u_flux/stage_charge`` to ``u_flux/flux_value``
(rtl/tile/cdep_flux.v), the signed charge times displacement product formed in
one cycle, 27 cells deep. The next group, 47 ps better, ends at
``u_pipe_y/lane_gen[2].stage4_product`` in rtl/tile/cdep_comp_pipe.v.

The flow keeps LVT RVT SLVT. Placement brought SLVT down to 26.7%, under the
28% limit, with little margin.

==============  ========  =========  =========  ======  ======
run             WNS (ns)  TNS (ns)   hold (ns)  SLVT    util.
==============  ========  =========  =========  ======  ======
tile-place-vt   -0.133    -3.846     -0.010     0%      47.0%
tile-place-1    -0.001    -0.001     -0.009     26.7%   46.0%
==============  ========  =========  =========  ======  ======

Hold is with ideal clocks before the tree and is repaired after it.

The flow check (scripts/check_flow.tcl) on tile-place-vt found 8,392 supply
pins of repair buffers off their nets:

.. code-block:: text

   u_accum_y0/place9403/VDD unconnected
   FAIL  8392 supply pins off their nets

The grid's ``global_connect`` ran before repair added those cells. The flow
now runs ``global_connect`` after detailed placement and after repair in the
tree stage. The floorplan check passed on tile-place-vt, and failed as it
should on a copy with ``u_bank_x1/u_ram`` turned to R90:

.. code-block:: text

   FAIL  u_bank_x1/u_ram inside the core
   FAIL  u_bank_x1/u_ram overlaps u_bank_x0/u_ram
   FAIL  582 cells inside a macro halo of 1.08 x 0.54 um
   FAIL  u_bank_x1/u_ram is R90, target R0
   FAIL  u_bank_x1/u_ram stands along the north edge
   FLOORPLAN CHECK FAILED: 5

Not checked yet: timing after the tree, the fast corner, and the shift mode.
