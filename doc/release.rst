Release 1.1
===========

Release 1.1 of the deposition block is the design of commit 39160b9, built
by run signoff-9: one ``make signoff`` in a clean clone with an empty
``build/``, without a restart. Both levels reach SIGNOFF PASS, with
``--record`` and with ``--release``. One own check fails: the top's static
IR drop with each partition's current drawn at its own supply joints
(top-ir), so the design is not signed off as the statement of work asks.
The commits from 39160b9 to f3b83e2 change only records and documents.
Release 1.1 does not contain the later changes to the ring node, the
status handshake under a core reset and the ready and valid registers
(commit 619e6ad), or to the drain's clock gate (commit 1c360ee). The design
review lists them in its section RTL freeze.

The run
-------

``make signoff`` ran in a clone of 39160b9 at 8 flow threads with sign-off
at ``-j 4``, from 01:17 to 04:41 UTC on 25 December 2026: 3 h 25 min of
wall time. The partition's build took 63.5 minutes (detailed route 43.9),
the top's 61.3 minutes (detailed route 39.7), the partition's sign-off 20.2
minutes beside the top's build, and the top's sign-off 57.4 minutes. The
own checks followed. ``signoff run --release`` ran afterwards at both
levels on the same databases, each into a folder of its own, beside a CI
run. See runs/signoff-9.rst for the stage times and figures.

Verdicts
--------

=========  ===========================================  ===========================================
Level      ``signoff run --record``                     ``signoff run --release``
=========  ===========================================  ===========================================
cdep_tile  SIGNOFF PASS, 28 checks                      SIGNOFF PASS, 29 checks
cdep_top   SIGNOFF PASS, 30 checks                      SIGNOFF PASS, 31 checks
=========  ===========================================  ===========================================

Own checks
----------

=====================  ============================================================
Check                  Result (run signoff-9, inside ``make signoff``)
=====================  ============================================================
scan-shift (both)      PASS at the partition and the top
four-state             PASS
flat-timing            PASS: func setup +11 ps at SS, hold +4 ps at FF; shift
                       setup +0.897 ns at SS, hold +8 ps at FF
slvt-share             PASS: partition 23.6%, top 12.7%, block 22.6% (limit 28%)
utilization            PASS: partition 52.2%, widest plain channel 8.04 um, spine
                       44.55 um
bank-assert            PASS
top-ir                 FAIL: VDD 2.29%, VSS 2.50% against 1.4% (estimate)
mbist-netlist          PASS: clean run BIST_RESULT 0x8000, and both injected faults
                       reported, 0x8018 (u_tile3 and the seam buffers)
=====================  ============================================================

Open items of the release
-------------------------

==============================  ==========================================  =============================================
Item                            Figure (signoff-9)                          Cause
==============================  ==========================================  =============================================
Top IR drop, own check          2.29% VDD, 2.50% VSS against 1.4%           most of a partition's current enters beside
                                (estimate; sign-off's model 1.10% and       its banks at the die's north and south
                                1.18%)                                      edges, up to 50 um from the nearest bump
                                                                            of the net; M8 and M9 are at the DRC
                                                                            deck's densest, so 1.4% needs a bump pitch
                                                                            finer than 50 um (runs/top-ir-1.rst,
                                                                            runs/top-ir-2.rst)
==============================  ==========================================  =============================================

With the partition's 0.40%, the two levels add to 2.9% at the workload,
over the 2.4% that the 3% limit at 1.25 times the peak power leaves. Every
drop and power figure is an estimate, and a conservative one, since the
register-file models' own power (about 5.9 mW a macro) is counted beside
the specification's 1.8 mW.

Not run
-------

- The routed repair at either level: it is off at both, since its
  rerouting stops with DRT-1231 (runs/top-eco-2.rst).
- A flat sign-off of the top with the partitions' own netlists and
  parasitics. Sign-off times the top over the partition's Liberty views,
  which take each input's setup and hold at an ideal input slew. The
  project's flat-timing check covers the paths across the boundary.
- The macro models' timing at the slow and fast corners. The register
  files and seam buffers have a typical view only, so every path through
  them, and all power and IR-drop figures, are estimates.
- Antenna checks, which the kit's LEF does not support (sign-off: not
  applicable).

Views
-----

``make handoff RUN=signoff-9`` collected 26 files from the run's routed
databases (runs/handoff-signoff-9.csv, with each file's checksum). The
integration notes say how to use them.

Release 1.0
-----------

Release 1.0 of the deposition block is commit 7a4e91e, built by run
signoff-5: one ``make signoff`` in a clean clone with an empty ``build/``,
without a restart. The partition ``cdep_tile`` is signed off. The top
``cdep_top`` is not: it is routed to GDS and its views are handed off, but
sign-off fails on three classes listed below. Chip integration can use the
views for floorplanning, timing and power budgets. They are not final.

The design of 7a4e91e is that of run signoff-4 (f008450): the commits
between changed only documents and the ECO script's text, with the top's
repair off, and signoff-5 reproduced signoff-4's databases and figures.
The closure work after the release (commits from c964d96 to c5842d4) closes
the top's shift-mode hold, port-register skew and flat timing on a rebuilt
top, but has not been through a clean ``make signoff``; see "After the
release" below and the README.

The run
~~~~~~~

``make signoff`` ran in a clone of 7a4e91e at 8 flow threads with sign-off
at ``-j 4``, from 00:47 to 04:02 UTC on 24 December 2026: 3 h 15 min of
wall time. The partition's build took 57.0 minutes (detailed route 38.2),
the top's 56.2 minutes (detailed route 36.7), the partition's sign-off 18.4
minutes beside the top's build, and the top's sign-off 54.0 minutes. The
own checks followed. ``signoff run --release`` ran afterwards at both
levels on the same databases, each into a folder of its own. See
runs/signoff-5.rst for the stage times.

Verdicts
~~~~~~~~

=========  ===========================================  ===========================================
Level      ``signoff run --record``                     ``signoff run --release``
=========  ===========================================  ===========================================
cdep_tile  SIGNOFF PASS, 28 checks                      SIGNOFF PASS, 29 checks
cdep_top   SIGNOFF OPEN: ir, slack, clocks (pending)    SIGNOFF FAIL: ir, slack, clocks
=========  ===========================================  ===========================================

The ``--record`` run reports the top as OPEN because every miss stands in
signoff/pending; ``--release`` admits no pending row and fails the same
three checks. Levels passed at the top in both runs; record passed in both
release runs (a ``--record`` run writes its figures to runs/signoff.csv
and does not compare them).

Own checks
~~~~~~~~~~

=====================  ============================================================
Check                  Result (run signoff-5, inside ``make signoff``)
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
mbist-netlist          PASS: clean run BIST_RESULT 0x8000, and both injected faults
                       reported, 0x8018 (u_tile3 and the seam buffers)
=====================  ============================================================

Open items of the release
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stood in signoff/pending at 7a4e91e with its figure and cause.

==============================  ==========================================  =============================================
Item                            Figure (signoff-5)                          Cause
==============================  ==========================================  =============================================
Top hold in shift mode          -1.07 ps at SS (1 endpoint), -3.48 ps at    core tree into the ring's at
                                TT (4)                                      u_ring/dropped[3]; the routed repair is off
                                                                            because rerouting stops with DRT-1231
Top port-register skew          64.6 ps at SS, 49.5 ps at TT against 47.15  the router's stream counters arrive early
                                                                            on one leaf; the port-skew step runs before
                                                                            the repair that moves them
Top IR drop                     2.81% VDD, 2.88% VSS against 1.4%           sign-off draws each partition's current at
                                (sign-off); own check 5.97% / 4.16%         one node ('tool:' row); the current per bump
                                                                            at the 50 um bump pitch and the banks'
                                                                            distance from the bumps set the drop
Flat timing                     func setup -67 ps at SS, shift hold         a 365 um top wire on one buffer into u_tile3's
                                -1 ps at SS                                 chain input at the east edge; shift hold
                                                                            as above
==============================  ==========================================  =============================================

After the release
~~~~~~~~~~~~~~~~~

The commits after the release rebuild the top with four changes, judged in
run top-fix-2 (commit c5842d4, runs/top-fix-2.rst): the port-skew step's
narrower early window, a long-wire repeater step at placement, an ECO step
that changes cell flavours on the routed database, and the bump array
centred on the outline. Sign-off of that top passes every check but IR
drop (and record, which compares with this release's figures), flat timing
passes, and the own IR check reads 3.13% VDD and 3.68% VSS. It is not a
release: its run reused the release's partition and is not a clean
``make signoff``. Run signoff-6 (commit 21e4e85, runs/signoff-6.rst), one
clean ``make signoff`` of 3 h 11 min, then reproduced that top and the
release's partition byte for byte: partition SIGNOFF PASS, top SIGNOFF OPEN
on IR drop alone. No release was cut from it.

Not run
~~~~~~~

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
~~~~~

``make handoff RUN=signoff-5`` collected 26 files from the run's routed
databases (runs/handoff-signoff-5.csv, written by the hand-off's manifest
step with each file's checksum). The integration notes say how to use them.
