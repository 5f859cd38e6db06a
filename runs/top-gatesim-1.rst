Top gate simulation from random starts
======================================

Run signoff-2 failed the top's gate simulation from random starts 2 and 3
on both netlists, 4 ns into every test::

   [4000] %Error: cdep_accum.v:154: Assertion failed in cdep_tb.dut.u_u_tile3.u_accum_x1: 'assert' failed.

Cause
-----

The partition's reset comes through five registers at the top (two in the
synchronizer, then ``control_reset``, ``middle_reset`` and ``tile_reset``).
From a random start they can hold any values, so for the first five cycles
the partition can see a single reset cycle followed by a release. The
accumulator's checks were armed by the first reset cycle, and their history
is three cycles deep, so the check at 4 ns looked back into the random
state before reset.

Fix
---

The checks are armed after four reset cycles in a row, counted by a
simulation-only register (e98b6cb, recorded under the RTL freeze in
doc/design_review.rst). Synthesis removes the counter with the assertions,
so the netlists do not change.

Result
------

``signoff run signoff/cdep_top.toml --only gatesim`` on the netlists of run
signoff-2 with the new RTL (run top-gatesim-1, 184 s at 4 cores): all 24
tests pass from starts 1, 2, 3 and all ones, on the synthesized and the
final netlist. The only failure was the pending row for this miss, which is
now removed. The bank-assert check still passes with the assertions
compiled in at 48 places.

=========================  ==============================  ==================
Run                        Random starts 2 and 3           Starts 1, all ones
=========================  ==============================  ==================
signoff-2                  fail at 4 ns, every test        pass
top-gatesim-1              pass                            pass
=========================  ==============================  ==================
