Choice of LANES
===============

The partition was synthesized at each accepted value of ``LANES`` from the
same commit (a689d64) and the same settings as tile-synth-1, each in a
build folder of its own (``make BUILD=build/lanes/N LANES=N synth-tile``).
The rule is to take the value whose partition comes nearest the planned
26,000 cells.

========  ======  =====  ==========  ==================  ==========================
LANES     cells   flops  area (um2)  one component pipe  particle rate per partition
========  ======  =====  ==========  ==================  ==========================
2         49,964  7,461  9,828       5,728               one every 4 cycles
3         59,362  8,477  11,028      9,069               one every 3 cycles
4         48,514  7,296  9,665       5,418               one every 2 cycles
========  ======  =====  ==========  ==================  ==========================

Area includes the twelve banks (3,300 um2). ``LANES`` = 4 is nearest, so it
stays the RTL default, and the locked throughput goal of 1,990 particles per
1,000 cycles applies as written.

Fewer lanes do not make the partition smaller. The multipliers are a small
part of a pipe. What a pipe saves in lanes it spends again on the slot
counter, the per-slot routing of lanes to banks and the running total of
earlier contributions that the bank-3 remainder needs when a segment spans
two slots. At three lanes that bookkeeping crosses slot boundaries in every
particle, which costs about 3,600 cells a pipe. The twelve accumulators
(16,700 cells), the flux unit (4,100) and the pin registers do not depend
on ``LANES`` at all.

All three values lie 1.9 to 2.3 times over the plan's estimate. The
estimate, not the choice of ``LANES``, is what misses: at any value the
partition is about 48,000 cells or more, within the ceiling of 52,000 only
at 2 and 4.
