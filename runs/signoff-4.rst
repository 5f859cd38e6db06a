make signoff for release 1.0
============================

A clone with an empty ``build/`` ran ``make signoff`` (8 flow threads,
sign-off at ``-j 4``) from 18:50 UTC at 278d728. The top's ECO step stopped
with DRT-1231 at 21:33 (runs/top-eco-1.rst). The run was started again in
the same folder at bf16df6 (new cells padded, 21:45), which stopped the
same way at 22:25, and at f008450 (the top's repair off, 22:29), which
went through. Stages were reused by their content stamps. The partition's
ECO step, finishing and views ran a second time because the ECO script had
changed, with its repair off and the same figures.
``signoff run --release`` ran at both levels on the final databases, the
top's beside its ``--record`` run.

.. code-block:: text

   cdep_tile  synthesis to views 18:50 to 20:06 (route 44.2 min), sign-off 25 min
   cdep_top   synthesis to detailed route 20:06 to 21:08 (tree 9.2 min, route 53.0 min)
              ECO 25 min (DRT-1231), 38 min (DRT-1231), 2 min (as read), finishing 3.6 min
              sign-off 22:35 to 23:45 (DRC 68 min of it), own checks from 23:45
   wall time  about 5 h from the start to the end of the checks; without the two
              stopped ECO attempts about 4 h

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cdep_tile: 28 passed (--record); 29 passed (--release)
   SIGNOFF FAIL cdep_top (not signed off): 27 passed; failed: slack, clocks, levels (--record)
   SIGNOFF FAIL cdep_top (not signed off): 27 passed; failed: ir, slack, clocks, record (--release)

The ``--record`` run at the top read build/signoff/cdep_tile while the
restarted ``make`` was running the partition's sign-off again, so levels
found no finished partition run. That run then counted the top's power
without the partitions (17.79 mW), and it is this figure that
runs/signoff.csv holds. ``signoff run --only levels`` afterwards passed,
and the release run, which judged levels later, passed it and failed
record on that power (482.76 mW against the recorded 17.79). The release
run's figures are the right ones. Its ir failure is the pending 'tool:'
row, which a release does not excuse.

==========================  ======================  ============================
Figure                      cdep_tile               cdep_top
==========================  ======================  ============================
Cells, synthesis / placed   48,933 / 52,882         15,045 / 19,123 (194,029 with
                                                    the partitions)
Cell area, utilization      7,442.9 um2, 52.2%      2,824.0 um2, 86.1% with the
                                                    partitions
Setup, func SS / TT / FF    +11.7 / +183.1 /        +3.0 / +118.5 / +163.0 ps
                            +228.3 ps
Setup, shift SS             +5.72 ns                +0.886 ns
Hold, func SS / TT / FF     +18.5 / +12.8 / +6.7    +28.4 / +15.0 / +3.8 ps
                            ps
Hold, shift SS / TT / FF    as func                 -1.07 / -3.48 / +2.2 ps (open)
Port skew (clk)             15.1 ps                 64.6 ps SS, 49.5 TT, 39.0 FF
                                                    against 47.15 (open)
Clock slew                  27.7 ps                 38.5 ps
Router violations, DRC      0, 0 (34,668 stock      0, 0 (238,772 stock markers)
                            markers)
LVS                         pass                    pass
IR drop (estimate)          0.681% (4.77 mV)        2.81% VDD, 2.88% VSS (open)
Power (estimate)            116.2 mW                482.8 mW
Wire length                 293,607 um              340,048 um
==========================  ======================  ============================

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
