Partition size against LANES
============================

The partition was synthesized at ``LANES`` = 2, 3 and 4 with the same
settings (``make synth-tile LANES=N``, which builds in build/cdep_tile_lanesN
beside the main partition). All three read the same RTL working tree.

========  ======  =====  ==========  ======
LANES     cells   flops  area (um2)  SLVT
========  ======  =====  ==========  ======
2         50,395  7,612  9,887       27.8%
3         59,576  8,628  11,073      26.9%
4         48,945  7,447  9,723       29.2%
========  ======  =====  ==========  ======

Fewer lanes do not make the partition smaller. At 2 lanes each component pipe
is larger than at 4 (732 to 752 um2 against 704 to 716 um2), and the drain
unit grows from 333 to 403 um2. At 3 lanes the partition is 23% larger than at
4 and passes the ceiling of 52,000 cells. Only 4 lanes meets the throughput
goal of 1,990 particles per 1000 cycles, so 4 stays the choice on size as well.

The area is 1.87 times the plan's 26,000 cells at every value, so the
partition outline comes out near 214 x 107 um rather than 174 x 87 um.
