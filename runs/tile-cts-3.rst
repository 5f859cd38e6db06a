Partition hold buffers with chains kept to their clock gates
============================================================

The partition's clock tree of tile-final-2 took 6,122 hold buffers, most of
them on SI pins where a scan chain passed between a gated branch and the free
branch of the tree. The tree builder balances those branches coarsely (skew up
to 170 ps in tile-cts-1), so every such link needed delay.

Cause and fix
-------------

The stitcher cut each chain as a stripe of the partition and walked it up the
west half and down the east half, so consecutive flops came from any clock
gate. It now keeps each gate's flops together, in the order the stripe first
meets them (c1c33a4), so a chain changes branch only where one group ends. A
second change (053cf62) starts each chain on the flop nearest its scan input
port and ends it on the one nearest its scan output port, for the port budgets
at the top, and sizes the outline for 7% of growth instead of 10%.

.. code-block:: text

   tile-cts-3  (c1c33a4)  [INFO RSZ-0046] Found 2112 endpoints with hold violations.
                          [INFO RSZ-0032] Inserted 4118 hold buffers.
   signoff-1   (053cf62)  [INFO RSZ-0046] Found 2036 endpoints with hold violations.
                          [INFO RSZ-0032] Inserted 3761 hold buffers.

Counted by the pin that each chain of hold buffers ends on, in the databases
after the tree (a script run by hand on 4_cts.odb):

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Ending on SI
     - Ending on D
     - Cell area after the tree
     - Utilization after the tree
   * - tile-final-2 (6914173, 209.952 x 104.760 um)
     - 6,122
     - most (not counted)
     - not counted
     - 7,468.5 um2 (final)
     - 51.3% (final)
   * - tile-cts-3 (c1c33a4, same outline)
     - 4,118
     - 376
     - 496
     - 7,389.6 um2
     - 50.5%
   * - signoff-1 (053cf62, 207.792 x 103.680 um)
     - 3,761
     - 403
     - 442
     - 7,360.6 um2
     - 51.4%

The rest of the hold buffers end on logic inputs in front of D pins and on the
banks' write data pins (u_bank_x2/u_ram/wdata_in[35] was the last to be
repaired), paths between gated and free branches that scan does not cause.
The outline shrank from 21,995 um2 to 21,544 um2 (the die-area goal is a
ceiling) so that the routed partition stays near 52%.

Not checked here: the hold buffers' effect on the routed partition, which the
sign-off run of the same database gives.
