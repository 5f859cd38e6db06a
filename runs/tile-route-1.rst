First partition route
=====================

Global routing of the repaired tree (tile-cts-1) ended without overflow at
19% of the routing resources, and its repair left setup at +1 ps and hold
at its 10 ps margin, so the gate let detailed routing start.

.. code-block:: text

   M2   491053   150070   30.56%   0 / 0 / 0
   M6   370740    43691   11.78%   0 / 0 / 0
   Total 2576030 489245   18.99%   0 / 0 / 0
   ok    overflow         0  (limit 0)
   ok    setup_ps       1.0  (limit -25.0)
   ok    hold_ps       10.0  (limit -5.0)

Detailed routing converged in six iterations and took 59 minutes on
8 threads, and the checks of antennas before and after it took about
10 minutes each, though the kit's LEF has no antenna rule. The top skips
both repairs for that reason.

.. code-block:: text

   Start 0th optimization iteration.   Number of violations = 17006.
   Start 1st optimization iteration.   Number of violations = 2074.
   Start 3rd optimization iteration.   Number of violations = 93.
   Start 5th guides tiles iteration.   Number of violations = 0.
   Total wire length = 284431 um.
   Total number of vias = 527497.

On the extracted wires the ECO stage read setup +25.5 ps and one hold
endpoint at -6.7 ps, a scan input in ``u_pipe_x``:

.. code-block:: text

   routed: setup 25.5 ps, hold -6.7 ps, setup TNS 0.0 ps
   u_pipe_x/lane_gen[1].stage3_partial[10]$_DFF_P_/SI  310.1  303.3  -6.7 (VIOLATED)
   [INFO RSZ-0046] Found 43 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``repair_timing`` inserted no buffer for it, and the rerouting of the 45
nets that legalisation touched was stopped to leave time for the finishing
steps, so the final database is the routed one without the ECO. The fix that
remains is a delay cell on that one ``SI`` pin by ``insert_buffer
-load_pins``, which the ECO script does not do yet.

=================  ========  =========  ==========  =====
stage              WNS (ns)  hold (ns)  violations  hours
=================  ========  =========  ==========  =====
global route       +0.001    +0.010     overflow 0  0.33
detailed route     +0.026    -0.007     0           1.15
=================  ========  =========  ==========  =====

Commits made by others during the route changed the Corners section of
flow/common.mk (a typical corner for the views) and the bench list in
designs/cdep_tile.json. Both are hashed into every stage, so make marked the
partition stale from synthesis on, and the ECO target started a new
synthesis, which was stopped. The netlist does not depend on either change.
The finishing steps and the views were therefore run with the stock flow's
targets directly on this database, and the stamps still call for a rebuild.

The final database, timed at both corners on its extracted wires with the
port registers held to the mean clock arrival:

.. code-block:: text

   slow setup worst slack 25.5
   slow hold worst slack -5.6
   fast setup worst slack 233.4
   fast hold worst slack 5.2
   cells 54876, SLVT 12463 (22.7%)
   Design area 10942 um^2 49% utilization.
   clk mean arrival at slow: 277.7 ps
   port registers: 445, farthest from the mean 12.2 ps at u_flux/flux_gen\[0\].high\[15\]$_DFF_P_/CLK
   ok    port registers within 30.0 ps

The port-register check failed as it should on its first version, which
walked from ``scan_en`` as well and found a register 40.1 ps from the mean.
The views written from this database, without the clock port's driving
cell, give an insertion delay of 232.3 ps at SS, 144.5 ps at FF and
176.7 ps at TT. Not run yet: signoff on these files, the shift mode and
flat timing with the top.
