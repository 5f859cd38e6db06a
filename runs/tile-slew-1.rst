Partition slew at the fast corner
=================================

Sign-off limits slew to 0.32 ns at every corner. The partition's routed
databases have missed it at TT and FF on the loads of a single net each time,
while the flow's own checks at slow and fast saw nothing.

Attempts
--------

1. tile-signoff-3 (database of 580bf61, previous session). The ECO step moved
   the driver of the slew misses, u_accum_z3/place3219 (BUFx10), one Vt
   faster. SS passed; TT and FF did not::

      slew: 8 pins at TT up to 0.3219 ns, 38 at FF up to 0.3398 ns

2. signoff-1 (database of 053cf62, this session). Repair kept slew and load
   15% inside their limits at placement and global route (SLEW_MARGIN and
   CAP_MARGIN = 15). TT passed; FF did not, on one net::

      fail slew/func/FF: 16 pins over; worst u_accum_x2/_1949_/A 0.3259 ns (at most 0.32)

   The net u_accum_x2/net3323 is driven by one BUFx10 (u_accum_x2/place3324)
   and has 105 loads, NAND2x1 and OA211x2 inputs of the accumulator's 32-bit
   selects, spread over about 30 um (pin capacitance 60 to 87 fF, wire 16 fF).
   Read by hand with sign-off's FF views and its FF parasitics, the driver's
   own slew is 38.7 ps and the far loads see 320 to 326 ps: the net's
   resistance, not the driver, sets the slew. The flow's fast corner reads
   the 250407 release of the kit's SIMPLE cell views, sign-off the 211120
   release, so the flow saw these loads below the limit, margin and all.

3. signoff-2 (c2aadcb). The resize step now splits nets of more than 32 loads
   (``set_max_fanout 32`` in flow/resize.tcl, for repair only; sign-off's
   constraints set no fanout limit)::

      [INFO RSZ-0035] Found 299 fanout violations.
      [INFO RSZ-0038] Inserted 1279 buffers in 300 nets.

.. list-table::
   :header-rows: 1

   * - Run
     - SS
     - TT
     - FF
   * - tile-signoff-3
     - pass
     - 8 pins, 0.3219 ns
     - 38 pins, 0.3398 ns
   * - signoff-1
     - pass
     - pass
     - 16 pins, 0.3259 ns
