Top mutants: the three survivors change no port
===============================================

The top's mutant draw leaves three survivors (sign-off runs top-fix-4 and
signoff-8). Each was read against its RTL and the bench, and then probed by
simulation at commit 39160b9 with a mutant netlist built the way the sign-off
builds it. The probe was a scratch copy of the bench that hashes every output
port on each ``clk`` and ``ring_clk`` edge. It is not kept in the
repository, since it reaches no verdict of its own.

.. code-block:: text

   0    rtl/tile/cdep_mbist.v:106        u_tile2.u_mbist.done keeps its value through a reset
   91   rtl/tile/cdep_tile_drain.v:60    u_tile2.u_drain.bank_read: the Jz banks read on every line request
   102  rtl/top/cdep_seam_buf.v:23       u_seam1.ram_enable held on while the BIST is active

Results
-------

- In all twelve bench runs the port hashes of mutants 0, 91 and 102 equal
  those of the unmutated design. With random start states
  (``+verilator+rand+reset+1``) the runs bist, drain_seams, resets and
  commands also give equal hashes.
- Mutant 0 was swept with a 16-cycle core reset at 21 start times, 1,222 to
  1,242 cycles after the BIST's write. A build that looks inside the design
  shows ``done`` high during the reset that starts at 1,233. The port hashes
  and the STATUS and BIST_RESULT reads equal the unmutated design's at every
  start time, since ``done`` follows ``compare_final`` during reset and is
  low from the second reset cycle.
- Sign-off run of the bench and mutants at 0924e72's test bench (the bench
  is unchanged): bench 17 of 17, mutants PASS (2 of 2 draws) with the same
  three survivors, 507 s.

No test was added. The bench reaches the block through its ports only, and
the mutant and gate-level runs build it on a flattened netlist in which the
three signals have no names, so an assertion on them cannot stand in. The
reasons are kept in the test bench's notes (Mutants without a test).
