Interface
=========

This is what you see at the ports and registers of the deposition block and
of its partition. The function behind them is in the specification. Times are in cycles of the port's clock.

Top-level ports
---------------

Every port is on the west edge. The order of the pins along the edge is in
the Integration notes, section West-edge port order.

=====================  =====  =====  ==========  ============================================
Port                   Dir    Width  Clock       Meaning
=====================  =====  =====  ==========  ============================================
``clk``                in     1      --          core clock, 0.943 ns
``rst_n``              in     1      async       core reset, active low, at least 16 ``clk`` cycles
``ring_clk``           in     1      --          ring clock, 10 ns or longer
``ring_rst_n``         in     1      async       ring reset, active low, at least 8 ``ring_clk`` cycles
``scan_clk``           in     1      --          scan shift clock, 10 ns
``test_mode``          in     1      static      1 selects ``scan_clk`` and holds the synchronized resets off
``scan_en``            in     1      static      shift enable of every chain
``scan_in``            in     40     scan_clk    chain inputs; 8p to 8p+7 for partition p, 32 to 39 for the top
``scan_out``           out    40     scan_clk    chain outputs
``ptcl0_valid``        in     1      clk         stream 0 record valid
``ptcl0_data``         in     128    clk         stream 0 particle record
``ptcl0_ready``        out    1      clk         stream 0 accepts; from a register
``ptcl1_*``            --     --     clk         stream 1, as stream 0
``cur_valid``          out    1      clk         current beat valid
``cur_data``           out    256    clk         eight 32-bit currents
``cur_last``           out    1      clk         last beat of a drain, valid with ``cur_valid``
``cur_ready``          in     1      clk         the field interface takes the beat
``ring_in_valid``      in     1      ring_clk    ring flit valid
``ring_in_data``       in     16     ring_clk    ring flit
``ring_out_valid``     out    1      ring_clk    ring flit valid, low while the ring is in reset
``ring_out_data``      out    16     ring_clk    ring flit
=====================  =====  =====  ==========  ============================================

A particle or current beat moves in a cycle in which valid and ready are
both high at the rising edge of ``clk``. Valid must not depend on ready.
``ptclN_valid`` may fall again before its beat moves, and a withdrawn beat is
not taken.
The block keeps ``cur_valid`` and ``cur_data`` stable until the beat moves.
Bits 127:104 of a particle record are ignored.

In the shift mode every port is driven and strobed on ``scan_clk``, with
4 ns on each side of the edge. The functional budgets and the pin order are
in the integration notes.

Partition ports
---------------

All ports of ``cdep_tile`` sit on one long edge. Every input is registered
at the pins, and every output comes from a register there. Pulses last one
cycle. The partition has one clock.

==================  =====  =====  ===================================================================
Port                Dir    Width  Meaning
==================  =====  =====  ===================================================================
``clk``             in     1      clock (``scan_clk`` in shift mode, through the top's mux)
``rst_n``           in     1      synchronous reset from the top, active low, already synchronized,
                                  at least 16 cycles
``test_mode``       in     1      test mode, static
``scan_en``         in     1      shift enable
``scan_in``         in     8      chain inputs
``scan_out``        out    8      chain outputs
``ptcl_valid``      in     1      a particle is sent; only while the top holds a credit
``ptcl_data``       in     98     coordinates at bits 95:0 as in the record, species at 97:96
``ptcl_credit``     out    1      pulse: a particle left the eight-entry queue
``cfg_charge``      in     64     charge of species s at bits 16s+15:16s, signed, changed only during
                                  apply. A particle sent in the cycle of a change or later uses the new value
``ctl_clear``       in     1      pulse: zero every bank and the overflow flag
``ctl_done``        out    1      pulse: the clear has finished
``ctl_retire``      out    1      pulse: the last bank write of a particle has landed, or it was dropped
``ctl_drop``        out    1      pulse with ``ctl_retire``: that particle was dropped
``ctl_overflow``    out    1      sticky: a node sum wrapped. Set no later than the ``ctl_retire`` of
                                  the particle whose update wrapped, cleared by ``ctl_clear`` and by ``rst_n``
``drn_req``         in     1      read one line
``drn_line``        in     9      ``{component[1:0], k[2:0], j[2:0], h}``; component 0 x, 1 y, 2 z
``drn_valid``       out    1      the line's data, in request order, in cycle n+4 for a request in cycle n
``drn_data``        out    256    node ``8h + n`` at bits ``32n+31:32n``
``bist_start``      in     1      pulse: run March C- on the twelve banks
``bist_done``       out    1      pulse: the test has ended
``bist_fail``       out    1      result of the last test, held until the next start, cleared by ``rst_n``
==================  =====  =====  ===================================================================

Register ring
-------------

Registers are 16 bits wide. The shadow registers live in the ring domain and
reach the core only through an apply. Reads of an address that is not listed
return zero, and writes to it are ignored and answered normally.

=======  ===============  ======  =======  =========================================================
Address  Name             Access  Reset    Meaning
=======  ===============  ======  =======  =========================================================
0x00     ``ID``           R       0xCD01   block identifier
0x01     ``CHARGE0``      RW      0        shadow charge of species 0, signed
0x02     ``CHARGE1``      RW      0        shadow charge of species 1
0x03     ``CHARGE2``      RW      0        shadow charge of species 2
0x04     ``CHARGE3``      RW      0        shadow charge of species 3
0x05     ``TILE0``        RW      0        shadow tile map entry of partition 0: bit 6 enable, bits 5:0 global tile,
                                           bits 15:7 read as zero
0x06     ``TILE1``        RW      0        partition 1, as ``TILE0``
0x07     ``TILE2``        RW      0        partition 2
0x08     ``TILE3``        RW      0        partition 3
0x09     ``COMMAND``      W       --       1 apply, 2 clear, 3 drain, 4 BIST; reads as 0
0x0A     ``STATUS``       R       0        see below
0x0B     ``DROPPED``      R       0        particles dropped since the last clear, saturating, as of the last command's end
0x0C     ``REFUSED``      R       0        shadow writes refused since the ring reset, saturating
0x0D     ``BIST_RESULT``  R       0        bits 3:0 partition p failed, bit 4 a seam buffer failed, bit 15 result valid
=======  ===============  ======  =======  =========================================================

When two enabled tile map entries hold the same global tile, the lower
partition number wins. A command code other than 1 to 4 is refused.

``STATUS`` bits:

====  ==================  ==================================================================
Bit   Name                Meaning
====  ==================  ==================================================================
0     ``BUSY``            a command is open: request, acknowledge or core busy is high
1     ``REFUSED``         a command was refused; cleared when the next command is accepted
2     ``ABORTED``         the last command was ended by a core reset without running
3     ``OVERFLOW``        a node sum wrapped in some partition (as of the last command's end)
4     ``SEAM_OVERFLOW``   a seam addition wrapped during a drain (as of the last command's end)
5     ``CLEAR_NEEDED``    particles are held off until a clear (as of the last command's end)
6     ``BLOCKED``         after a ring reset, commands and shadow writes are refused until the core is
                          idle, and falls one ring cycle after ``BUSY``
====  ==================  ==================================================================

Bits 2 to 5, ``DROPPED`` and ``BIST_RESULT`` are taken from the core with
each command's acknowledge, so you read them after the command has ended.
``OVERFLOW``, ``SEAM_OVERFLOW`` and ``DROPPED`` are cleared by the clear
command and by a core reset. A core reset also clears the BIST result, so
``BIST_RESULT`` reads zero once the next command has ended. A clear keeps
it. A ring reset zeroes the shadow registers, ``REFUSED``, ``STATUS`` bits 1
to 5, ``DROPPED`` and ``BIST_RESULT``, and the copies taken from the core
then read zero until the next command ends.

The response to a request carries the request's address flit. Its data flit
holds the written value or the value read. A ring write is answered with
bit 13 of the header set when it is refused:
a shadow write while an apply is open or while ``BLOCKED``, and a command
while another is open, while ``BLOCKED``, or with an unknown code.

Where requests meet
-------------------

================================================  =================================================================
Case                                              Outcome
================================================  =================================================================
Updates to one node at distance 1, 2, 3 or 4      each update sees every earlier one; the node ends with the exact sum
Updates to the two halves of one word, any        both halves end with their exact sums; the other half is never
distance                                          lost, because the whole word is forwarded
Both stream heads want one partition              round robin, stream 0 first after reset; each stream stays in order;
                                                  the order between the streams does not change the sums
A command while another is open                   refused, ``STATUS.REFUSED`` set, header bit 13 set; the open
                                                  command runs on
Clear or BIST during a drain stalled by           refused as above; the drain resumes when ``cur_ready`` rises
``cur_ready``
Shadow writes while an apply is open              refused and counted in ``REFUSED``; the apply copies the values
                                                  from before
Shadow writes while no apply is open              take effect at the next apply only
A particle offered in the first cycle after       not accepted: ``ptclN_ready`` stays low until a clear has ended
``rst_n`` is released
A frame starting in the first three cycles after  discarded: the node leaves reset at the third edge, or the fourth
``ring_rst_n`` is released                        when the release falls in the synchronizer's setup window, and then
                                                  waits for an idle cycle
A command in the first cycle after ``rst_n``      acknowledged as aborted if its request is high when the core leaves
is released                                       reset; otherwise it runs
A command after ``ring_rst_n`` while the core     refused with ``STATUS.BLOCKED`` until the core's busy and
still runs the old one                            acknowledge levels read low
Particles waiting while a command starts          the command waits until every accepted particle has retired; none
                                                  is accepted while it runs
Particles after a drain, BIST or core reset       held off until a clear ends, so that clear does not erase them
================================================  =================================================================
