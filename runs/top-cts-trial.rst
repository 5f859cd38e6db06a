Top clock tree trials on the first top placement
================================================

Before the partition was routed, the top's tree step was tried on a copy of
top-place-1, against the placed partition's views and a stand-in latency
file. The trials tested the feed of the partition clock pins and the
handling of the seam buffers' clock, not the interface timing, since the
placed views carry an ideal clock.

.. code-block:: text

   detached 8 macro clock pins
   hung 4 macro clock pins on the register tree
   [WARNING CTS-0041] Net "seam_clock" has 1 sinks. Skipping...
   repair_timing ...    -500.854 ... u_drain/seam_b\[35\]$_SDFF_PN0_/D
   final |  15 | 4162 | ... | -743.859 | -140523.750 | u_seam3/u_ram/addr_in[6]
   [ERROR RSZ-0060] Max buffer count reached.

The four seam buffers are clocked by their own gated net, ``seam_clock``,
which drives nothing else. Taken off that net, they left it without a sink,
so the tree builder built nothing, and hanging them back found no leaf
buffer. The clock gate then drove four macro clock pins across the east end
of the spine unbuffered, 500 to 750 ps late. The top now puts back every
macro pin whose net is otherwise empty before the tree
(flow/cdep_top/clock_macros.tcl), so the tree builder buffers ``seam_clock``
and balances it with the other gated branches.

The second trial, with a stand-in latency of 300 ps, fed the partition pins
at 264 to 284 ps against a register mean of 572 ps. It then failed at the
partition boundary (setup -218 ps into ``scan_in``, hold -254 ps at
``credit_pulse``), because the placed views contain no insertion delay for
the pins to be fed ahead of. With a latency of 0 to match those views, the
third trial added 14 or 15 delay stages per pin, within 7 ps of the mean,
and the tree step ended normally.

=========  ========  =========  ============  ======================
trial      WNS (ns)  hold (ns)  hold buffers  cause of the worst path
=========  ========  =========  ============  ======================
1          -0.501    -0.744     4162 (stop)   unbuffered ``seam_clock``
2          -0.218    -0.254     4173 (stop)   views without latency
3          -0.185    +0.010     3071          scan path into ``u_ring``
=========  ========  =========  ============  ======================

The remaining setup miss of trial 3 is the 943 ps bound between the core
and ring clocks, met by a scan input in ``u_ring``. The trials ran on the
RTL before the core reset was carried along the spine, and were not routed.
