Shared flow procedures: no change in the databases
==================================================

Commit c01c090 moves the driver walk, the shift mode and the shift-mode
hold clock into flow/cdep_top/tree_shared.tcl and the slew step to
flow/slew_eco.tcl. This run decided that the move changes no database.

What ran
--------

On a copy of run top-fix-2's build (the data that run signoff-6 later
reproduced byte for byte), with c01c090's flow scripts and 8 flow threads
(held on 7 of the 15 cores beside run signoff-6's partition stages):

- the top's tree step (ORFS ``do-cts``) from top-fix-2's 3_place.odb;
- the top's ECO step (flow/eco.tcl with vt_eco.tcl) from its 5_3_fillcell.odb;
- the partition's ECO step (flow/eco.tcl with slew_eco.tcl) from run
  signoff-5's 5_3_fillcell.odb.

Result
------

.. code-block:: text

   top 4_cts.odb        sha1 b345f8864d0b650fb00fb7c8944ec5875aa4619f   before and after
   top 4_cts.sdc        the same file before and after
   top 5_route.odb      sha1 7386f6571487e36263435aa33b78a9c118cbce29   before and after
   tile 5_route.odb     sha1 9cdb2b4985a6f15628f1fa100a169dbaf29eaa77   before and after
   top ECO log:  after the flavour changes: functional setup 5.5 ps (all paths); shift-mode hold
                 core to ring 10.6 ps, ring to core 70.1 ps, between all registers 10.0 ps
                 [INFO FLW-0984] 24 cells changed flavour
   tile ECO log: routed: setup 11.7 ps, hold 4.1 ps, setup TNS 0.0 ps, 0 slew and 0 capacitance violations

The tree step took 9 min 23 s; the two ECO steps a few minutes each. The
top's ECO log is the same as before apart from its run-time lines.
