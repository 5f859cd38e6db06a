Integration notes
=================

The deposition block abuts the particle pusher and the field interface on
its west side and memory tiles on the other three. Every port sits on the
west edge, within the spine's height, so that both neighbours reach it with
short straight wires.

West-edge port order
--------------------

Pins are placed south to north in the order below, each bus with its bits
ascending, on alternating M4 and M6 tracks spread evenly over the spine's
west edge (about 48 um from y = 107.9 um to 156.1 um on the 264.1 um high
die, as placed in run top-place-1). The particle streams come first, at the
south end, and the current stream last, at the north end, with the clock,
test and ring ports between them.

===  ==================================================  ============
#    Ports                                               Neighbour
===  ==================================================  ============
1    ``ptcl0_valid``, ``ptcl0_data[0:127]``,             pusher, lane 0
     ``ptcl0_ready``
2    ``ptcl1_valid``, ``ptcl1_data[0:127]``,             pusher, lane 1
     ``ptcl1_ready``
3    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,   clock and
     ``scan_clk``, ``test_mode``, ``scan_en``,           test
     ``scan_in[0:39]``, ``scan_out[0:39]``
4    ``ring_in_valid``, ``ring_in_data[0:15]``,          register ring
     ``ring_out_valid``, ``ring_out_data[0:15]``
5    ``cur_ready``, ``cur_valid``, ``cur_last``,         field interface
     ``cur_data[0:255]``
===  ==================================================  ============

The order is set in the top's pin script (flow/cdep_top/pins.tcl), which
stops with an error on a port that has no place in it. The order assumes
that the pusher presents its two lanes from the south, bits ascending, and
the field interface its stream from the north. If a neighbour presents its
bits in another order, change the list there and the layout follows.

Partition pins
--------------

Each partition keeps all of its ports on its one long edge that faces the
spine, in the half nearer the block's centre, on M5. The four copies are
placed NW (R0), SW (MX), NE (MY) and SE (R180), so the pins of every copy
face the spine.

Clocks and resets
-----------------

``clk``, ``ring_clk`` and ``scan_clk`` are asynchronous to each other.
``rst_n`` must be held for at least 16 ``clk`` cycles and ``ring_rst_n`` for
at least 8 ``ring_clk`` cycles, with the clocks running. After ``rst_n`` you
must send apply and clear over the ring before particles are accepted.

Scan
----

The block has 40 scan chains, ``scan_in[8p+n]`` to ``scan_out[8p+n]`` for
chain n of partition p and chains 32 to 39 for the top's own flops. Chains
32 to 38 hold core flops and chain 39 the ring's, so in functional mode
``scan_in[39]`` and ``scan_out[39]`` are timed on ``ring_clk`` and the others
on ``clk``. Hold
``test_mode`` and ``scan_en`` at 1 to shift on ``scan_clk``. The scan flops
have only an inverted output, so a chain may invert the data it shifts. The
number of flops and the inversion of each chain are written by the flow in
build/cdep_top/results/asap7/cdep_top/base/scan_chains.txt.
