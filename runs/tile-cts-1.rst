First partition clock tree
==========================

The tree was built from the placed partition (tile-place-2) with BUFx12 in
LVT and clock wires estimated on M5. The twelve banks' ``rclk`` and ``wclk``
pins were taken off the net before the tree and hung afterwards on the
nearest leaf buffer of the register tree, so that the tree builder made no
macro tree for them. The constraints were then read again with the tree
built, so that the port budgets count from the mean register arrival, and
timing was repaired at both corners with a hold margin of 10 ps.

.. code-block:: text

   detached 24 macro clock pins
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3768 sinks.
   [INFO CTS-0036]  inserted 9 delay buffers
   hung 24 macro clock pins on the register tree
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 3952 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6780 hold buffers.
   clk mean insertion delay at slow: 306.9 ps
   clk mean insertion delay at fast: 176.0 ps

Setup after the tree missed on two endpoints in ``u_pipe_y`` by 20 ps, which
three buffers repaired. Hold missed on 3952 endpoints, almost all of them
scan inputs (``SI``) fed straight from the previous flop of a chain. The
clock gates of the component pipes take their clock at about 160 ps and their
registers at up to 330 ps, so chains that pass between gated and free
branches see up to 170 ps of skew. The worst endpoint, ``drn_line_pin[6]``
(``SI`` from ``scan_in[6]``), stayed at -30 ps for most of the repair and
was the last to close.

==========  ========  ========  =========  ==============  ======
stage       WNS (ns)  TNS (ns)  hold (ns)  hold buffers    area
==========  ========  ========  =========  ==============  ======
placed      +0.016    0.000     -0.011     0               10176
tree        -0.020    -0.027    -0.030     0
repaired    +0.003    0.000     +0.010     6780            +4.7%
==========  ========  ========  =========  ==============  ======

The figures rest on placement parasitics. The hold buffers cost 4.7% of
area, more than the scan chains would need with a chain order that follows
the clock gates. That order was not tried.
