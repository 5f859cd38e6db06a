Top routed repair stopped by DRT-1231
=====================================

In run signoff-4 the top's ECO step found hold just under its margin after
detailed route, repaired it, and stopped in rerouting::

   routed: setup 3.2 ps, hold -1.1 ps, setup TNS 0.0 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [ERROR DRT-1231] Pin u_drain/fifo_gen\[0\].entry\[225\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 125 DRT-1231

The step already reroutes every net on a new, resized or moved cell and on
the cells beside it in three rows (358a565), which answered the same stop
in an earlier trial. The second attempt (bf16df6) padded each of the 18 new
cells by a site on each side before legalizing, so that no new cell abuts
another. It stopped on the same pin, in the router's second iteration with
403 violations left::

   18 new cells padded by a site on each side
   rerouting 309 nets
   [ERROR DRT-1231] Pin u_drain/fifo_gen\[0\].entry\[225\]$_DFF_P_/D does not have access point

So the stop does not come from a new neighbour of that flop. Its cause was
not found in the time the run had. The partition has had its repair off for
the same error since tile-final-2.

The top's repair is now off as well (f008450). The padding was taken out
again after the release run, since it did not prevent the stop and no
level runs the repair. The routed database goes to
finishing as read, with the flow's own figures of setup +3.2 ps and hold
-1.1 ps against its margins. What sign-off makes of it is in
runs/signoff-4.rst.

======================  =====================  ==================
Attempt                 Change                 Result
======================  =====================  ==================
signoff-4, first        repair as before       DRT-1231, 25 min
signoff-4, second       new cells padded       DRT-1231, 37 min
signoff-4, third        repair off             written as read
======================  =====================  ==================
