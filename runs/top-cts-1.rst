First top clock tree
====================

The top was synthesized, placed and given its tree against the views of the
routed partition (tile-route-1). The tree step fed each partition clock pin
the partition's insertion delay at SS (232.3 ps) ahead of the top's mean
register arrival, with a buffer of its own from the root and three or four
delay stages beside the pin. The seam buffers stayed on their gated net.

.. code-block:: text

   partition insertion delay at slow: 232.3 ps
   register tree delayed by 0 stages, mean arrival 558.8 ps, partition pins due at 326.5 ps
   u_tile0/clk: 4 delay stages, arrival 329.3 ps against 326.5 ps
   u_tile3/clk: 3 delay stages, arrival 325.6 ps against 326.5 ps
   final | ... | -171.746 | ... | u_ring/shadow_tile_map\[11\]$_SDFFE_PN0P_/SI
   clk mean insertion delay at slow: 559.5 ps

Timed at both corners on placement parasitics after the repair:

.. code-block:: text

   slow setup worst slack -167.6
   slow hold worst slack 10.1
   fast hold worst slack 8.5
   u_ring/shadow_tile_map[11]$_SDFFE_PN0P_/SI  905.3  1072.9  -167.6 (VIOLATED)
   u_drain/u_port_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  1234.3  1241.0  -6.7 (VIOLATED)
   port registers: 880, farthest from the mean 44.4 ps at u_core_rst/first_stage$_DFF_P_/CLK (rst_n, slow)

The worst miss is a scan input in ``u_ring`` (rtl/top/cdep_ring.v) under the
943 ps bound that the functional constraints put on every path from ``clk``
to ``ring_clk``. Its start flop is in the core domain, so the chain crosses
the two clocks there, and the bound also covers the hold buffers of that
shift path. The fix belongs in the chain order (no chain should pass between
the domains) or in a shift-only exception with its reason. The core clock
group misses by 6.7 ps at the drain's port clock gate. The register farthest
from the mean is the first stage of the core reset synchronizer, which an
asynchronous input feeds under a maximum delay only.

The top was run with the stock flow's targets directly, not through make,
because the partition's stamps were stale (tile-route-1). Not run yet:
detailed routing, the final report and GDS of the top.

A global route of this database was started afterwards and ended with the
session that ran it, during its timing repair, with the same endpoint
still the worst:

.. code-block:: text

   120* | ... | -191.751 | -48793.4 | -2167.5 | 192 | u_ring/shadow_tile_map\[11\]$_SDFFE_PN0P_/SI

So the top has no global route result, and its gate before detailed
routing was never reached.
