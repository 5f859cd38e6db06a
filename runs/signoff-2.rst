make signoff from clean checkouts
=================================

Two clones of the repository, each with an empty ``build/``, ran
``make signoff`` (8 flow threads, sign-off at ``-j 4``, the partition's
sign-off beside the top's build). Both runs were started again after a
fix to the top's scripts had landed and before the top's stages that read
them ran; the partition's stages were then reused by their content stamps,
since no input of theirs changed. The clones sit outside the project's
parent folder, so sign-off found no lock to compare (lock N/A); the lock was
compared from the main work tree instead.

signoff-1
---------

Clone of 053cf62 at 07:36 UTC. The partition was built to GDS and its views
written in 63 minutes (tile stages: route 39.1 min of 55.6). The run was
stopped at 08:40, during the top's clock tree, the clone moved to ec42bed
(the gate delay pass bounded), and ``make signoff`` started again: top from
its tree to GDS, both sign-offs, every own check and the picture, ending at
11:15 (2 h 36 min). Verdicts: partition SIGNOFF OPEN (electrical slew at FF,
16 pins up to 0.3259 ns, on its pending row), top SIGNOFF FAIL (shift-mode
hold -142 ps on 82 endpoints; open: gatesim, ir 2.81% / 2.88%, clocks slew
104.9 ps on 5 pins, electrical slew 27 pins up to 0.3535 ns, levels). Own
checks: scan shift at both levels, four-state, bank assertion, SLVT share,
utilization and mbist-netlist PASS; flat timing FAIL (func setup -18 ps,
shift hold -142 ps); top-ir FAIL (5.96% / 4.15%).

signoff-2
---------

Clone of c2aadcb at 08:53 UTC (the resize step splits nets of more than 32
loads). The partition's build and views took 68 minutes. The run was
started again twice before the top's placement and before its tree ran to
take 699c80d (the top repairs 30% inside its slew limit) and be1336d (far
clock sinks moved, shift-mode hold repaired after the tree): at 10:03 and at
10:34. The top's stages from placement and both sign-offs ran in that last
invocation.

.. code-block:: text

   cdep_tile 3 (place) 7.3   4 (tree) 2.5   5_1 5.4   5_2 (route) 44.2   5_4 (ECO) 1.0   6 2.8   views 2.2 min
   cdep_top  3 (place) 6.0   4 (tree) 5.4   5_1 3.1   5_2 (route) 31.5   5_4 (ECO) 25.4  6 2.4 min
   cdep_tile sign-off 18.9 min, beside the top's build

   partition  routed: setup 6.5 ps ... 0 slew violations (flow's view)
   top        routed: setup 11.7 ps, hold -6.4 ps, 0 slew and 0 capacitance violations
              repaired: setup 11.2 ps, hold 4.4 ps, 0 slew and 0 capacitance violations
   top tree   shift mode hold before repair: -81.2 ps / after repair: 20.0 ps (560 hold buffers)
              ring tree delayed by 31 stages in shift mode
              11 clock sinks moved to nearer leaf buffers

Partition sign-off: every check passes but one, its own stale pending row
for slew (nothing fails under it), so with the row removed it reads PASS.
The partition's figures are given in the README.

Not run end to end at one commit: each run passed through two or three
invocations, as above. A single uninterrupted ``make signoff`` of both
levels takes about 3 h 30 min at 8 threads on this machine (partition about
70 min, top about 75 min, top sign-off about 60 min with DRC its longest
part, own checks about 20 min).
