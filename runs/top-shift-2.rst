Top shift-mode hold at the ports, and the scan inputs' buffers
==============================================================

Shift-mode port hold
--------------------

Run signoff-2 missed hold in shift mode by 81 ps at SS on 69 endpoints,
from the port ``scan_in[39]`` into the ring's chain. The repair after the
tree (shift_hold.tcl) timed the shift mode on a clock of its own but set no
port budgets, so it never saw port paths.

The repair's mode now carries the shift SDC's port budgets, counted from
the mean clock arrival at the registers (9720eb2): 0 ps of input hold for
the core's inputs, and 60 ps more into the ring (``ring_in_valid``,
``ring_in_data`` and ``scan_in[39]``), whose registers sit on the delayed
scan leg of the ring's clock mux. It repairs 20 ps inside. Run signoff-4::

   [INFO FLW-0997] ring tree delayed by 32 stages in shift mode: ring registers at 769.3 ps, core registers at 769.2 ps
   shift mode hold before repair: -89.2 ps
   [INFO RSZ-0032] Inserted 648 hold buffers.
   shift mode hold after repair: 20.0 ps

Sign-off of the routed top (run signoff-4) finds no port path among the
misses. What is left is one internal path from the core's tree into the
ring's, which the routed repair would have taken had it been on
(runs/top-eco-1.rst)::

   fail hold/shift/SS: -0.001068 ns (at least 0), status_dropped[3]$_SDFFE_PN0P_/QN to u_ring/dropped[3]$_SDFFE_PN0P_/D; 1 of 8039 endpoints miss
   fail hold/shift/TT: -0.003476 ns (at least 0), ... 4 of 8039 endpoints miss, by 0.007418 ns in all

Scan input buffers
------------------

Flat timing in run signoff-2 missed functional setup by 32 ps at SS on a
partition chain's first flop, timed from the top's ``scan_in`` on the
particle budget: the stitcher's BUFx2 at the port drove 24.5 fF in 309 ps.
The stitcher now puts a BUFx6f there (9720eb2). The flat-timing result of
run signoff-4 is in runs/signoff-4.rst.

==============  ===========================  ==========================
Run             Hold in shift, SS            Endpoints
==============  ===========================  ==========================
signoff-2       -81 ps, scan_in[39] into     69
                the ring's chain
signoff-4       -1.07 ps (TT -3.48 ps),      1 (TT 4)
                core into ring, internal
==============  ===========================  ==========================
