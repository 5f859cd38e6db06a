make signoff at 9720eb2, cut off
================================

A clone of 9720eb2 with an empty ``build/`` started ``make signoff`` at
17:10 UTC (8 flow threads, sign-off at ``-j 4``). It was the first run
that went through one invocation with no restart. The machine was shut
down at about 19:00, during the top's detailed route, and the build folder
was lost with it, so only the partition's results and the stage times
below were read from it.

Partition
---------

``signoff run signoff/cdep_tile.toml`` gave SIGNOFF PASS (28 checks), and
``signoff run signoff/cdep_tile.toml --release`` on the same database gave
SIGNOFF PASS (29 checks, the record among them).

.. code-block:: text

   cdep_tile 1 (synth) 1.7  2 (floorplan) 0.9  3 (place) 4.1  4 (tree) 1.9  5_1 4.1
             5_2 (route) 40.5  5_4 (ECO) 1.1  6 3.3  views 2.3 min, 60.1 min in all
   cdep_tile sign-off 24.0 min, beside the top's build
   cdep_top  1 (synth) 0.7  2 (floorplan) 0.9  3 (place) 4.1  4 (tree) 10.1  5_1 5.1 min,
             detailed route from 18:29, cut off

=======================  ==================  ==================
Figure                   signoff-2           signoff-3
=======================  ==================  ==================
Cells, synthesis         48,777              48,933
Cells, placed            52,469              52,882
Cell area                7,412.3 um2         7,442.9 um2
Utilization              52.1%               52.2%
Setup, func, SS          +17.9 ps            +11.7 ps
Setup, func, TT / FF     +191.3 / +230.0 ps  +183.1 / +228.3 ps
Hold, func, SS/TT/FF     +19.7 / +13.2 /     +18.5 / +12.8 /
                         +6.8 ps             +6.7 ps
Router violations        0                   0
DRC, LVS                 0, pass             0, pass
IR drop (estimate)       0.68%               0.681% (4.77 mV)
Power (estimate)         116.1 mW            116.2 mW
Clock skew, port skew    --                  48 ps, 15.1 ps
Wire length              295,191 um          293,607 um
Verdict                  OPEN (own stale     PASS
                         pending row)
=======================  ==================  ==================

Between the two runs the accumulator's source (e98b6cb) and the scan
inputs' buffer (9720eb2) changed; the cause of each figure's change was not
analysed. Nothing was checked at the top in this run. Run signoff-4
repeats it from the next commit.
