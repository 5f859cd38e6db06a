Top shift mode, test_mode and clock slew
========================================

Shift-mode hold
---------------

In shift mode scan_clk drives both clock muxes, so the ring's short tree and
the core's tree meet on one clock. top-signoff-1 found hold misses of up to
409 ps at SS on the functional paths between them, and output hold of
-290 ps at ring_out_data.

1. shift_balance.tcl (4d914cc, 3b49a22) puts a chain of BUFx2 on the ring
   mux's scan leg (u_ring_clk_mux/_3_/A) until the ring's registers meet the
   core's mean arrival, measured with a temporary clock on scan_clk::

      shift mode before: ring registers at 211.4 ps, core registers at 752.6 ps
      [INFO FLW-0997] ring tree delayed by 31 stages in shift mode: ring registers at 751.8 ps, core registers at 752.8 ps

   signoff-1: output hold in shift passes; hold in shift -142 ps at SS,
   82 endpoints (acknowledge into u_ring/u_acknowledge_sync/first_stage).
2. shift_hold.tcl (be1336d) repairs hold with the shift mode's clocking
   after the tree, 20 ps inside::

      shift mode hold before repair: -81.2 ps
      [INFO RSZ-0032] Inserted 560 hold buffers.
      shift mode hold after repair: 20.0 ps

   signoff-2: -81 ps at SS on 69 endpoints, now from the port scan_in[39]
   to u_ring/ring_out_data[1] SI. The repair's temporary mode has no port
   budgets, so port paths were not repaired. Still open.

test_mode
---------

The stitcher buffers test_mode at its port as it does scan_en, the resize
step frees it for repair, and the tree step holds it at 0 again. In the
placed top the net is a tree of its own (test_mode_buffer, two BUFx16f
wire buffers, a slew buffer). signoff-1 and signoff-2: no slew miss on it.

Other slew misses
-----------------

signoff-1 had 27 pins over 0.32 ns at SS, all drivers of long nets from the
router to the east partitions' pins (send_data[226]: INVx2, 190 um, 43 fF,
0.3535 ns). The top now repairs 30% inside its slew and load limits
(699c80d); signoff-2 has none.

Clock slew
----------

signoff-1: 104.9 ps at TT on 5 of 3,491 clock pins, five of the drain's port
registers at x = 6 um on a leaf buffer at x = 101 um. clock_sinks.tcl
(be1336d) moves a register more than 30 um from its leaf to the nearest leaf
at the same depth below the same gate::

   u_drain/cur_data\[118\]$_DFF_P_: from clkbuf_3_6__f_u_drain\/port_clock (92.6 um) to clkbuf_3_3__f_u_drain\/port_clock (15.1 um)
   [INFO FLW-0999] 11 clock sinks moved to nearer leaf buffers

signoff-2: clock slew passes. A new clocks miss appeared in the same run:
port skew 49.7 ps against 47.15 on 2 of 689 port registers
(u_drain/fifo_gen[2].entry[134]), not analysed.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold in shift (SS)
     - Output hold in shift
     - Slew
     - Clock slew (TT)
   * - top-signoff-1
     - -409 ps
     - -290 ps
     - 44 pins, 0.763 ns
     - 5 pins, 107.2 ps
   * - signoff-1
     - -142 ps, 82 endpoints
     - pass
     - 27 pins, 0.3535 ns
     - 5 pins, 104.9 ps
   * - signoff-2
     - -81 ps, 69 endpoints
     - pass
     - pass
     - pass
