Release 1.0
===========

Release 1.0 of the deposition block is commit f008450, built by run
signoff-4. The partition ``cdep_tile`` is signed off. The top
``cdep_top`` is not: it is routed to GDS and its views are handed off, but
sign-off fails on three classes listed below. Chip integration can use the
views for floorplanning, timing and power budgets. They are not final.

The run
-------

``make signoff`` ran in a clean clone with an empty ``build/``, at 8 flow
threads with sign-off at ``-j 4``, from 18:50 UTC. It started at 278d728
and was started again three times in the same build folder, each time
after a commit that changed only the top's ECO step or its settings:
bf16df6 and f008450, with the port-skew change of 8a47a0a taken back in
5295e83. Stages whose inputs had not changed were reused by their content
stamps. The partition was built to GDS once, and its ECO step, finishing
and views ran a second time after the ECO script changed (its repair is off,
so the routed database went through as read and sign-off found the same
figures). The top ran from synthesis to detailed route once and its ECO
step three times. ``signoff run --release`` ran at both levels on the
final databases, beside the top's ``--record`` run. See runs/signoff-4.rst
for the stage times.

The run took about 5 hours from its start to the end of the own checks,
about 4 hours without its two stopped ECO attempts. The partition's build
took 76 minutes, the top's stages to detailed route 62 minutes, and the
top's sign-off 70 minutes, 68 of them in DRC.

Verdicts
--------

=========  ===========================================  ===========================================
Level      ``signoff run --record``                     ``signoff run --release``
=========  ===========================================  ===========================================
cdep_tile  SIGNOFF PASS, 28 checks                      SIGNOFF PASS, 29 checks
cdep_top   SIGNOFF FAIL: slack, clocks, levels          SIGNOFF FAIL: ir, slack, clocks, record
=========  ===========================================  ===========================================

The top's ``--record`` run failed levels because the restarted ``make`` was
running the partition's sign-off again while it read it. A separate
``signoff run --only levels`` passed afterwards, and so did levels in the
release run. The same cause left the top's power without the partitions
(17.79 mW) in runs/signoff.csv, so the release run failed record against
its own 482.76 mW. The release run's figures are the ones given.

Own checks
----------

=====================  ============================================================
Check                  Result (run signoff-4)
=====================  ============================================================
scan-shift (both)      PASS at the partition and the top
four-state             PASS
flat-timing            FAIL: func setup -67 ps at SS (scan_in[25] into u_tile3's
                       chain 1), shift hold -1 ps at SS; func hold and the fast
                       corner pass
slvt-share             PASS: partition 23.6%, top 13.8%, block 22.8% (limit 28%)
utilization            PASS: partition 52.2%, widest plain channel 8.04 um, spine
                       44.55 um
bank-assert            PASS
top-ir                 FAIL: VDD 5.97%, VSS 4.16% against 1.4% (estimate)
mbist-netlist          PASS: clean run, and both injected faults reported
                       (runs/mbist-netlist-1.rst)
=====================  ============================================================

The checks ran at ``make -j 4`` in the same build folder after the
sign-off runs, instead of one after another in ``make signoff``, to land
the release in time.

Open items
----------

Each stands in signoff/pending with its figure and cause.

==============================  ==========================================  =============================================
Item                            Figure (signoff-4)                          Cause
==============================  ==========================================  =============================================
Top hold in shift mode          -1.07 ps at SS (1 endpoint), -3.48 ps at    core tree into the ring's at
                                TT (4)                                      u_ring/dropped[3]; the routed repair is off
                                                                            because rerouting stops with DRT-1231
Top port-register skew          64.6 ps at SS, 49.5 ps at TT against 47.15  the router's stream counters arrive early
                                                                            on one leaf; the port-skew step runs before
                                                                            the repair that moves them
Top IR drop                     2.81% VDD, 2.88% VSS against 1.4%           sign-off draws each partition's current at
                                (sign-off); own check above 1.4% too        one node ('tool:' row); the current per bump
                                                                            at the 50 um bump pitch and the banks'
                                                                            distance from the bumps set the drop
Flat timing                     func setup -67 ps at SS, shift hold         a long top wire into u_tile3's scan input and
                                -1 ps at SS                                 the partition's port hold buffer; shift hold
                                                                            as above
==============================  ==========================================  =============================================

Not run
-------

- The routed repair at either level: it is off at both, since its
  rerouting stops with DRT-1231 (runs/top-eco-1.rst).
- A flat sign-off of the top with the partitions' own netlists and
  parasitics. Sign-off times the top over the partition's Liberty views.
  The project's flat-timing check covers the paths across the boundary.
- The macro models' timing at the slow and fast corners. The register
  files and seam buffers have a typical view only, so every path through
  them, and all power and IR-drop figures, are estimates.
- Antenna checks, which the kit's LEF does not support (sign-off: not
  applicable).

Views
-----

``make handoff RUN=signoff-4`` collected 26 files from the run's routed
databases (runs/handoff-signoff-4.csv, written by the hand-off's manifest
step with each file's checksum). The integration notes say how to use them.
