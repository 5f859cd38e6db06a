Partition placement on the revised flux unit
============================================

The partition was synthesized again from the RTL working tree, in which the
flux unit had been revised, and placed with supplies connected after repair.

.. code-block:: text

   worst slack max 15.6
   tns max 0.0
   worst slack min -10.5
   cells 46247, SLVT 12176 (26.3%)
   Design area 10176 um^2 46% utilization.

The flux path of tile-place-1 no longer limits. The worst paths now end at
``u_pipe_y/lane_gen[1].stage4_product`` in rtl/tile/cdep_comp_pipe.v, from
``lane_gen[2].stage3_weight_b`` of the neighbouring lane, 25 cells deep. Their
start flop drives ten loads from an SDFHx1 with 175 ps of slew, because SDF*
stays in the flow's dont-use list and repair cannot size scan flops.

==============  ========  ========  =========  ======  ======
run             WNS (ns)  TNS (ns)  hold (ns)  SLVT    util.
==============  ========  ========  =========  ======  ======
tile-place-1    -0.001    -0.001    -0.009     26.7%   46.0%
tile-place-2    +0.016    0.000     -0.011     26.3%   46.0%
==============  ========  ========  =========  ======  ======

The outline followed the larger netlist to 213.840 x 106.920 um. The flow
check and the floorplan check passed (``make ci-flow``). A copy of the
constraints without output delays on ``drn_data`` and with a query for a port
that does not exist failed the flow check as it should:

.. code-block:: text

   FAIL  1 queries in the constraints match nothing
         get_ports no_such_port
   FAIL  check_setup finds 2 problems
   Warning: There are 256 unconstrained endpoints.

Not checked yet: the tree, the fast corner and the shift mode.
