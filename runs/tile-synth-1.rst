First partition synthesis
=========================

The partition was synthesized at its RTL default of ``LANES`` = 4 with the
settings in flow/common.mk (slang reader, ``CORNER`` = WC, ``-noabc``, no adder
map, hierarchical, LVT RVT SLVT, DFFHQx4 barred).

.. code-block:: text

   48514 9.66E+03 cells
    7296 2.13E+03   DFFHQNx1_ASAP7_75t_L
      33    8.661   ICGx1_ASAP7_75t_R
      12  3.3E+03   fakeregfile_128x64
   Chip area for top module '\cdep_tile': 9664.618080

The count is 1.87 times the planned 26,000 and just under the ceiling of
52,000. The three component pipes (5,400 to 5,550 cells each), the flux unit
(4,100) and the twelve accumulators (1,390 each) hold most of it. About 5,900
cells are inverters, largely on the QN outputs of the flops, since DFFHQx4 is
barred so that every flop has a scan twin.

The floorplan is sized from this netlist: 6,894 um2 of cells after the scan
swap, times 1.16 for tree and repair growth, plus 3,371 um2 of banks, at 52%.
That gives a die of 212.976 x 106.380 um instead of the plan's 174 x 87 um,
and a top of about 434 x 263 um.

SLVT was 29.6% of the cells after synthesis, over the limit of 28%, and came
down during placement (see tile-place-1).

========  ======  =====  ======  ======
LANES     cells   flops  area    SLVT
========  ======  =====  ======  ======
4         48,514  7,296  9,665   29.6%
========  ======  =====  ======  ======

Not run yet: ``LANES`` = 2 and 3.
