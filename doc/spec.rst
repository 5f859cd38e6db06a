Zigzag current deposition block
===============================

The block deposits the current of moving particles on four tiles of a
particle-in-cell grid, using the zigzag scheme of Umeda, Omura, Tominaga and
Matsumoto ("A new charge conservation method in electromagnetic
particle-in-cell simulations", Computer Physics Communications, 2003). It
takes particle moves on two 128-bit streams, accumulates 32-bit currents in
52 SRAM macros, and drains the grid to the field solver on one 256-bit
stream. Configuration and commands arrive over a daisy-chained register
ring.

The block is built in ASAP7 for a core clock of 1.06 GHz (0.943 ns) as two
levels. The partition ``cdep_tile`` owns one tile and is hardened once and
placed four times. The top level ``cdep_top`` routes particles, sums the
seams between the tiles, drains the grid and holds the register ring.

This document is the specification. Port and register tables, and the
outcome wherever two requests meet on one resource, are in the Interface
document. The bit-exact reference model is
``tb/cdep_model_pkg.sv``.

Grid and tiles
--------------

A tile has 16 x 8 x 8 nodes (15 x 7 x 7 cells) for each of the three current
components. Node indices are ``i`` (x, 0 to 15), ``j`` (y, 0 to 7) and ``k``
(z, 0 to 7). A cell ``(i, j, k)`` has its low corner on node ``(i, j, k)``.
The tile's own cells are ``i`` 0 to 14, ``j`` 0 to 6 and ``k`` 0 to 6.

The four tiles of the block form a 2 x 2 group in y and z. Tile ``p`` sits at
y offset ``p[0]`` and z offset ``p[1]``, so tile 0 is at (0, 0), tile 1 at
(1, 0), tile 2 at (0, 1) and tile 3 at (1, 1). Neighbouring tiles share a face
of nodes: node ``j = 7`` of tiles 0 and 2 is node ``j = 0`` of tiles 1 and 3,
and node ``k = 7`` of tiles 0 and 1 is node ``k = 0`` of tiles 2 and 3. The
line ``j = 7, k = 7`` of tile 0 is held by all four tiles. The block's grid
therefore has 16 x 15 x 15 distinct nodes per component.

Every component uses the same 16 x 8 x 8 node array. Nodes that a component
can never reach inside the tile (for example ``Jx`` at ``i = 15``) stay zero
and are still drained.

Particle record
---------------

A particle record is 128 bits.

==========  =======  ================================================
Bits        Field    Meaning
==========  =======  ================================================
15:0        x1       old position, x
31:16       y1       old position, y
47:32       z1       old position, z
63:48       x2       new position, x
79:64       y2       new position, y
95:80       z2       new position, z
101:96      tile     global tile number
103:102     species  index of the species charge
127:104     --       ignored
==========  =======  ================================================

Positions are signed 16-bit numbers with 5 integer and 11 fraction bits,
in cell units and local to the tile named by ``tile``. A move is delivered
once for each tile whose cells it touches (at most two tiles), each time
with that tile's number and in that tile's coordinates. A position may
therefore lie up to one cell outside the tile. Each tile deposits only the
segments that lie in its own cells, and the shared nodes are summed at the
drain. Because every coordinate of the second delivery is shifted by whole
cells, both tiles compute the same relay point and the same segments.

A move is dropped, counted and never deposited when any of the following
holds:

* on some axis ``|p2 - p1| >= 2048`` (a move of one cell or more);
* ``x1`` or ``x2`` lies outside ``[-2048, 32767]``, that is outside cells
  -1 to 15;
* ``y1``, ``y2``, ``z1`` or ``z2`` lies outside ``[-2048, 16383]``, that is
  outside cells -1 to 7;
* at the top level, ``tile`` matches no enabled entry of the tile map.

Zigzag split
------------

For each axis, with ``a1`` and ``a2`` the old and new coordinates, the cell
indices are ``c1 = a1 >>> 11`` and ``c2 = a2 >>> 11`` (arithmetic shift, so
floor). The relay coordinate is

.. code-block:: text

   ar = min( min(c1, c2) * 2048 + 2048,  max( max(c1, c2) * 2048,  (a1 + a2) >>> 1 ) )

computed on 17-bit signed integers. The move splits into segment 1 from
``(x1, y1, z1)`` to ``(xr, yr, zr)`` in cell ``(c1x, c1y, c1z)``, and segment
2 from the relay point to ``(x2, y2, z2)`` in cell ``(c2x, c2y, c2z)``. Both
segments always exist. When the old and new cells are the same, the relay
point is the midpoint and both segments lie in the same cell.

A segment is deposited only if its cell is one of the tile's own
(``0 <= i <= 14``, ``0 <= j <= 6``, ``0 <= k <= 6``). A segment outside them
produces no write but still takes its cycles in the pipeline.

Flux, weights and products
--------------------------

Let ``q`` be the signed 16-bit charge of the particle's species. For a
segment from ``s`` to ``e`` in cell ``c``, on each axis:

.. code-block:: text

   d = e - s                                   (|d| <= 2047)
   F = (q * d) >>> 11                          16-bit signed flux
   W = ((s + e) - (c << 12)) >> 4              8-bit weight, 0 to 255

``W`` is the segment midpoint's position inside its cell, in units of 1/256
of a cell. Because the midpoint lies inside the cell, ``W`` never reaches 256.

Each component ``Jx``, ``Jy`` and ``Jz`` takes its own axis's flux and the
weights of its two transverse axes ``(a, b)``: ``(y, z)`` for ``Jx``,
``(x, z)`` for ``Jy`` and ``(x, y)`` for ``Jz``. The segment touches the four
nodes with offsets ``(da, db)`` in ``{0, 1}`` x ``{0, 1}`` from the cell's
low corner on those axes (the component's own axis index is the cell index).
The factor on an axis is ``256 - W`` for offset 0 and ``W`` for offset 1, so
it needs 9 bits. The hardware forms ``F x (256 - W)`` as
``(F << 8) - F x W`` to keep 8-bit multipliers.

The contribution to a node is

.. code-block:: text

   P = (F * fa * fb) >>> 8

except for the one node of the segment that falls in bank 3 of its component
(see Banks), which receives

.. code-block:: text

   P3 = (F << 8) - (sum of the other three contributions)

so that the four contributions of a segment add up to exactly ``F x 256``.
Deposited current is therefore exactly the flux moved, scaled by 2^8. The
continuity equation holds at every node, to the rounding of each product,
only for a segment that is still on at least one axis.

A full-scale contribution is at most ``2^23`` in magnitude, which leaves
8 bits of headroom in the 32-bit node currents: 256 full-scale
contributions of one sign fit in a node. Sums wrap modulo 2^32, so the result
does not depend on the order in which the particles of one tile are
processed. A signed wrap of any node sum sets the sticky overflow bit.

Banks
-----

Each tile holds its currents in twelve banks, four per component, each a
128 x 64 1R1W macro (``fakeregfile_128x64``). A bank word holds two 32-bit
currents: the half at bits 31:0 is half 0 and bits 63:32 half 1, selected by
the write mask.

The four nodes of one segment differ in their two transverse indices, so the
bank is selected by the parities of those indices. The parities are skewed
by bits of ``i`` so that the eight nodes of one x line segment
(``i = 8h`` to ``8h + 7`` at fixed ``j`` and ``k``) fall in all four banks,
two per word, and can be drained in a single read.

=========  ==========================  =========  =======================================
Component  Bank ``b = {b1, b0}``       Half       Word address (7 bits)
=========  ==========================  =========  =======================================
Jx         ``{j[0]^i[1], k[0]^i[2]}``  ``i[0]``   ``{i[3], i[2], i[1], j[2:1], k[2:1]}``
Jy         ``{i[0], k[0]^i[1]}``       ``i[2]``   ``{i[3], j[2:0], k[2:0]}``
Jz         ``{i[0], j[0]^i[1]}``       ``i[2]``   ``{i[3], k[2:0], j[2:0]}``
=========  ==========================  =========  =======================================

Within a segment the four nodes always land in four different banks. The
banks are named ``x0`` to ``x3``, ``y0`` to ``y3`` and ``z0`` to ``z3``.

Update order and lanes
----------------------

A particle gives each component eight updates: segment 1 to banks 0, 1, 2
and 3, then segment 2 to banks 0, 1, 2 and 3. Each component pipe has
``LANES`` lanes (2, 3 or 4) and issues the next ``LANES`` updates of this
sequence every cycle, so update ``u`` of a particle goes out on lane
``u mod LANES`` in cycle ``u div LANES``, always to bank ``u mod 4``. No
cycle carries two updates for one bank. A particle takes ``ceil(8 / LANES)``
cycles: two at ``LANES`` = 4, three at 3 and four at 2. The three component
pipes run in lockstep on the same particle.

The partition's peak rate is therefore one particle every
``ceil(8 / LANES)`` cycles, and the block's four times that. With
``LANES`` = 4 the block retires two particles per cycle when no two streams
compete for one partition.

Bank loop
---------

Each bank has an accumulator ``cdep_accum`` that performs read-modify-write
updates at one per cycle with forwarding.

=======  ======================================================================
Cycle    Action
=======  ======================================================================
t        read address sampled by the macro
t+1      read data arrives, pre-selected against the sums of updates read at t-2 and t-3
t+2      two-way select between the sum of the update read at t-1 and the pre-selected word, then the 32-bit add
t+3      the 64-bit word is written, masked to the updated half; it lands at the edge that ends t+3
=======  ======================================================================

Forwarding compares word addresses, not node addresses, and carries the
whole 64-bit word down the loop. The add goes into the selected half and the
write is masked to that half. A read of a word in the same cycle as the write
of that word would otherwise return the macro's undefined value, which the
design never relies on. Each write lands at most four cycles after its read
is sampled; an assertion in the RTL checks this.

The result of any sequence of updates, at any distance and on either half of
a word, is the same as if every update were applied one after the other.

Partition
---------

The partition ``cdep_tile`` receives particles from the top and drains its
banks on request. It has one clock and no crossing. Its reset ``rst_n`` is
already synchronized by the top. Every input and output is registered next
to the partition's pins.

Particles arrive on ``ptcl_valid`` and ``ptcl_data`` (the six coordinates and
the species, 98 bits) into an eight-entry queue. The top sends only while it
holds a credit. It starts with eight after reset and gets one back on each
``ptcl_credit`` pulse, which the partition gives when a particle leaves its
queue. The queue feeds the splitter, the flux unit, the three component pipes
and the twelve accumulators.

When the last bank write of a particle has landed, the partition pulses
``ctl_retire``. A dropped particle also retires, with ``ctl_drop`` pulsed in
the same cycle. Every accepted particle retires exactly once, in order.

``ctl_clear`` zeroes every word of the twelve banks, clears the sticky
``ctl_overflow`` and pulses ``ctl_done`` when the last zero has been written.

A drain request ``drn_req`` with ``drn_line`` reads one x line segment of
eight currents of one component from the four banks at once. The partition
returns the line on ``drn_data`` with ``drn_valid``, in request order, with a
fixed latency of four cycles and without back-pressure. Current of
node ``8h + n`` is at ``drn_data[32n+31:32n]``.

``bist_start`` runs the March C- test on the twelve banks. ``bist_done``
pulses at the end and ``bist_fail`` shows the result until the next start.
The banks then hold test patterns.

The top sends drain requests, clears and BIST starts only while the
partition holds no particle. The partition's behaviour when these overlap
particle traffic, or each other, is undefined.

Top level
---------

Particle streams
~~~~~~~~~~~~~~~~

Each stream ``ptcl0`` and ``ptcl1`` is valid/ready. ``ptclN_ready`` comes
from a register, and a two-entry input buffer beside the ports takes the
beat in the cycle that valid and ready are both high. The router looks up
the record's ``tile`` in the tile map. A record whose tile is not mapped is
dropped and counted. When both stream heads want one partition in the same
cycle, the router alternates between them (round robin, stream 0 first
after reset). A stream head waits while its partition has no credit, so a
stream is held in order.

The stated rate of two particles per cycle holds for conflict-free traffic:
stream 0 carries tiles 0, 1, 2, 3, 0, ... and stream 1 carries tiles 2, 3, 0,
1, ..., so the two heads never want one partition. Random tiles and traffic
to a single tile are conflict cases with lower rates.

After a core reset, after a BIST and after a drain, both ``ptclN_ready``
stay low until a clear has completed. Apply may run in that state.

Commands
~~~~~~~~

The ring starts four commands: apply, clear, drain and BIST. They run one at
a time. A command first stops the particle streams (``ptclN_ready`` low), then
waits until every accepted particle has retired: the top counts the
particles it has sent to each partition against the partition's retire
pulses and starts only when the counts agree and the router is empty. The
partition's registered status alone is not used, because it lags a particle
that has just crossed the boundary. The command then runs and ends when its
last action is done.

======  ============================================================================
Code    Command
======  ============================================================================
1       apply: copy the shadow registers (charges, tile map) into the core
2       clear: zero every bank, clear overflow flags and the dropped count
3       drain: send the grid on ``cur_*``; ends when ``cur_last`` is accepted
4       BIST: March C- on all 52 macros; the result goes to BIST_RESULT
======  ============================================================================

A command written while another is open is refused and flagged in
``STATUS.REFUSED``. The open command runs on undisturbed.

Drain and seams
~~~~~~~~~~~~~~~

A drain sends the block's grid as 256-bit beats of eight currents. A beat is
one x line segment: the currents of nodes ``i = 8h`` to ``8h + 7`` of one
component at one ``(j, k)``, node ``8h + n`` at bits ``32n+31:32n``.

The drain visits tiles 0, 1, 2 and 3 in turn. Within a tile it goes through
components x, y, z, then ``k`` 0 to 7, then ``j`` 0 to 7, then ``h`` 0 and 1.
A line on a shared face is sent once, by the highest-numbered tile that holds
it, after the partial sums of the lower tiles have been added from the seam
buffers.

============  ===================================================
Tile          Lines sent
============  ===================================================
0             ``j <= 6`` and ``k <= 6``
1             ``k <= 6``
2             ``j <= 6``
3             all
============  ===================================================

A drain therefore sends 294 + 336 + 336 + 384 = 1,350 beats, and
``cur_last`` marks the last beat of tile 3.

Four seam buffers (``fakeram_256x64``, single port) carry the partial sums.
Each holds one face: 128 nodes x 3 components in 192 words of two currents.

========  ======================  =====================  ==================
Buffer    Written by              Read by                Face
========  ======================  =====================  ==================
0|1       tile 0, ``j = 7``       tile 1, ``j = 0``      normal to y
0|2       tile 0, ``k = 7``       tile 2, ``k = 0``      normal to z
1|3       tile 1, ``k = 7``       tile 3, ``k = 0``      normal to z
2|3       tile 2, ``j = 7``       tile 3, ``j = 0``      normal to y
========  ======================  =====================  ==================

The line held by all four tiles takes exactly one path. Tile 0 writes its
share only into 0|1 and writes zeros into 0|2. Tile 1 adds 0|1 and writes the
sum into 1|3. Tile 2 adds 0|2 (zero there) and writes the sum into 2|3.
Tile 3 adds both 1|3 and 2|3 and sends the result. With every tile holding
one on every node, a face line sums to 2 and the shared line to 4.

A tile's sum is formed as its own value plus the buffer across z (0|2 or
1|3), then plus the buffer across y (0|1 or 2|3). Each of the two additions
is checked for signed overflow. A wrap sets the sticky seam overflow flag, reported in ``STATUS.SEAM_OVERFLOW``; the sum is sent
wrapped. A buffer word is read or written once per cycle, so a line that
touches a seam buffer takes four cycles. The drain keeps at most four beats
in flight toward a four-entry output queue, so with ``cur_ready`` held high
a drain takes about 4,130 cycles, a third of a beat per cycle. A deeper
queue would shorten it (about 3,180 cycles at eight entries) for about
1,000 more flops.

The drain holds ``cur_valid`` high with stable data until ``cur_ready`` takes
the beat. ``cur_ready`` may stay low for any time. After the drain, the
clear-needed state blocks particles until a clear.

Register ring
~~~~~~~~~~~~~

The ring is a daisy chain of 16-bit flits with a valid bit, in the
``ring_clk`` domain. A frame is three flits (header, address, data) followed
by at least one idle cycle.

=========  ======================================================
Bits       Header field
=========  ======================================================
15:14      kind: 0 write request, 1 read request, 2 write response, 3 read response
13         refused: set by the target when it refuses the access
12:8       zero when the host sends the frame; passed on unchanged
7:0        hops: nodes still to be passed before the target
=========  ======================================================

A node collects each frame and, in the three cycles after the idle cycle
that ends it, passes it on. A request with hops above zero is passed on
with hops decremented. A request with hops equal to zero is for this node.
The node performs it and passes on a response in its place: a write becomes
a write response and a read a read response, with hops and bits 12:8 zero,
the address flit unchanged, and in the data flit the written value or the
register's value. Responses pass every node unchanged and return to the
host. A node therefore delays a frame by four ring cycles.

A node acts only on a frame of exactly three flits. A frame of any other
length is discarded whole, with no response. A node in reset drives
``ring_out_valid`` low. A node leaving reset discards flits until the next
idle cycle, so a cut frame is never realigned and never taken for a header.
The reset synchronizer holds the node through the first two ``ring_clk``
edges after ``ring_rst_n`` is released, so a frame that starts in the first
three cycles is discarded and frames are taken from the fourth cycle on (the
fifth when the release falls in the synchronizer's setup window).

Ring writes go into shadow registers at ring speed. The apply command copies
all of them into the core domain through one request and acknowledge
handshake. Writes to the shadow registers that arrive while an apply is open
are refused and counted in REFUSED.

Crossings
~~~~~~~~~

The ring and core domains meet in one four-phase handshake. The ring side
raises a request with the command code and the shadow registers held
stable. The core takes the request through a two-flop synchronizer, runs
the command, and raises its acknowledge with its status word held stable
(dropped count, overflow flags, clear-needed, BIST result). The ring side
takes the acknowledge through a synchronizer, latches the status, and drops
the request, and the core then drops the acknowledge. A third level,
``busy`` (command running or acknowledge high, cleared by a core reset),
crosses from the core to the ring through a synchronizer whose flops have no
reset.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the port. Each is synchronized by
``cdep_reset_sync`` (two flops) and applied synchronously, since the
scan flops have no asynchronous reset. The top passes the synchronized core
reset to the partitions through registers beside their pins. While
``test_mode`` is 1 the synchronized resets are held inactive.

==============  =====================  ==============================================================
Reset           Minimum length         Effect
==============  =====================  ==============================================================
``rst_n``       16 ``clk`` cycles      core registers, router, partitions and drain reset; charges and
                                       tile map zero (every tile disabled); banks keep their contents;
                                       clear-needed set; ``ptclN_ready`` low from the third ``clk``
                                       edge after the fall and ``cur_valid`` from the fourth
``ring_rst_n``  8 ``ring_clk`` cycles  shadow registers zero, ring state reset, ``ring_out_valid`` low
                                       from the third ``ring_clk`` edge after the fall, the open
                                       command forgotten on the ring side
==============  =====================  ==============================================================

Each of these outputs falls one edge later when the reset's fall lands in
the synchronizer's setup window. ``clk`` must run during ``rst_n`` and
``ring_clk`` during ``ring_rst_n``. The lengths cover the synchronizer, the reset registers to
the partitions and, for the ring, the time for the core's busy level to
cross.

A core reset alone during a command ends the command on the core side. An
acknowledge that is up when the reset starts stays up, with its status word,
until the ring drops the request, so the ring reads that command's own
status. A request that is still high when the core leaves reset with no
acknowledge up is acknowledged as aborted without running
(``STATUS.ABORTED``), so a drain is never restarted by a reset. The host
must send apply and clear after a core reset.

A ring reset alone leaves the core running. After it, the ring side refuses
commands and shadow writes until the synchronized busy and acknowledge
levels read low, so a new command can never take the acknowledge of an old
one. The core ends its command normally and its acknowledge falls unseen.

Clocks and modes
----------------

======================  ===============  ==============================================
Clock                   Period           Use
======================  ===============  ==============================================
``clk``                 0.943 ns         core: particle path, partitions, drain, BIST
``ring_clk``            10 ns or longer  register ring and shadow registers
``scan_clk``            10 ns            scan shift in both domains
======================  ===============  ==============================================

``ring_clk`` and ``scan_clk`` are asynchronous to ``clk``. In the functional
mode ``func``, ``test_mode`` and ``scan_en`` are 0. In the scan shift mode
``shift``, both are 1 and the clock mux at the root of each domain
(``cdep_clock_mux``) selects ``scan_clk``. Clock gates (``cdep_clock_gate``)
open on ``scan_en``.

Every flop is on a scan chain. The partition has eight chains and the top
eight of its own, 40 in all on ``scan_in`` and ``scan_out``. A chain keeps
the flops of each clock gate together, so that it changes branch of the clock
tree only where one gate's group ends, and it starts and ends on the flops
nearest its two ports.

In the shift mode ``scan_clk`` reaches the ring's registers through the
ring's short tree and the core's registers through the core's tree, about
540 ps later at SS. A chain of buffers on the scan leg of the ring's clock
mux delays the ring's registers to the core's mean arrival, so that the
functional paths between the two domains, timed on one clock in that mode,
hold. ``ring_clk`` does not pass through that chain.

Clock insertion and port budgets
--------------------------------

The partition's ports are registered on both sides, so each budget is set
from the partition's mean clock arrival: 60% of the period (566 ps) lies
outside the partition and the rest inside. The partition's mean insertion
delay is about 254 ps at SS and 157 ps at FF (its views). The top feeds each
partition's clock pin that much ahead of its own registers' mean arrival, so
that both sides of a partition port see one clock edge. A pin is fed within
one delay stage, about 15 ps.

The top's ports count from the mean arrival of the top's registers on the
port's clock: 380 ps of input and output delay on the particle streams,
470 ps on the current stream, and 4 ns on the ring. The scan ports are idle
in the functional mode and are timed there on the particle budget, so that
every endpoint stays timed. The clock gates of the top are delayed one stage
at a time to meet their enables, and a gate whose registers' inputs come
within 25 ps of setup while their outputs keep 50 ps more is delayed to move
that margin across (useful skew). A gate with a register at a port is not
delayed for useful skew, since such a delay moves its whole group against
the port window below; its inputs are left to timing repair.

A register or clock gate that stands more than 60 um from the leaf buffer
of its branch, with no nearer leaf, gets a repeater halfway along its clock
wire, so that its clock slew stays under 60 ps (the core reset synchronizer
at the west edge, and gates placed at their registers' middle).

Sign-off holds every register at a port within 5% of the period (47.15 ps)
of the port registers' mean arrival. After the gates are balanced and
delayed, the tree step moves a port register that arrives more than 35 ps
late up to the input of its leaf buffer, and gives one that arrives more
than 12 ps early delay stages. The placement estimate and the routed tree
differ by up to about 20 ps, which leaves that much of the limit to routing.

Hold is repaired to 15 ps at the top before routing (10 ps in the
partition), since the top's routed repair is off and routing took about
10 ps of hold at the fast corner in an earlier run.

In the shift mode every port is timed on ``scan_clk`` with 4 ns on each
side, counted from the mean arrival of all registers. The ring's registers
arrive later than that mean, so its inputs (``ring_in_valid``,
``ring_in_data`` and the ring chain's ``scan_in[39]``) need more hold delay
than the core's. The tree step repairs hold in the shift mode with these
budgets and 60 ps more on the ring's inputs, which is what routing moved
the ring away from the core's mean in an earlier run.

Floorplan and power
-------------------

The partition is a 2:1 rectangle sized for 52% utilization on the final
placement. In R0 its pins sit on the south edge, on M5, in the half nearer
the block's centre. The twelve banks stand in one row along the north edge
in groups of four (x, y, z), mirrored in pairs so that two pin edges share
each channel. Queue, splitter and flux sit beside the pins, each component
pipe below its group and each accumulator below its bank. Signals route up
to M6.

The outline is sized from the synthesized netlist with every flop counted
at its scan flop's size: 6,955 um2 of cells with ``LANES`` = 4, which the
outline lets grow by 7% through the clock tree and repair, plus 3,371 um2
of banks. At 52% this gives a core of 20,794 um2 and, with 1.08 um margins,
a partition of 207.792 x 103.680 um (21,544 um2). The growth follows the
routed partitions: 7.5% with 6,122 hold buffers, and 6.3% at the tree once
the chains kept to their clock gates and took 3,761.

The top places the partitions NW (R0), SW (MX), NE (MY) and SE (R180) so
that every partition's pin edge faces a horizontal spine. The spine holds
the router, the drain, the seam buffers at its east end, and at its west
end the ports, edge registers, ring and crossings. Every other gap is a
plain channel of at most 12 um. Signals route up to M7.

The spine's height is the largest of three needs:

=========================  ======================================================
Need                       Height
=========================  ======================================================
seam buffers               42.0 um standing, plus a row of clearance on each side
west-edge pins             640 pins at 0.064 um or more on M4 and M6: 41 um + 2 um
busiest cut                about 1,200 wires; 43% of M2, M4 and M6 at 44.55 um
=========================  ======================================================

The top's own cells fill about 17% of a spine of 44.55 um. A trial global
route at 50.22 um used 34% of the horizontal tracks at its busiest cut, and
one at 44.55 um 43%, both without overflow. With 8 um
between the columns, the top's die is 423.63 x 251.91 um (106,717 um2).

Power enters through VDD and VSS bumps on a 50 um grid, the two nets
alternating, each bump a 16 um pad that feeds every M9 strap of its net
beneath it. The grid is centred on the outline and holds every column and
row whose pad fits: 9 x 5 bumps on the top's die, 23 of VDD and 22 of VSS. M8 and M9 straps cover the outline at 2.0 um on a 6.0 um pitch
for each net, so that each net has a third of both layers. No signal routes
above M7 at the top. This is the densest grid the kit allows: a strap is at
most 2.0 um wide, and the DRC deck asks 1.0 um between two M8 (or M9) shapes
of which one has an edge of 1 um or longer (rules M8.S.8 and M9.S.8). At
0.401 ohm a square, each net's share of a layer is 1.2 ohm a square, M8
carrying the current in x and M9 in y.

The partition routes no signal above M6, so its M7 is filled with supply
straps of 0.544 um, the widest in the layer's width table, at 0.096 um
spacing, the two nets alternating on a 1.28 um pitch. Each net gets 42.5% of
the layer (0.94 ohm a square), which more than doubles the conductance in y
over the partitions, where the banks draw most of the current. These straps
are the partition's supply pins, and the top's M8 straps cross them and join
them with via arrays. The pattern is centred on the partition's core.

Static drop must stay within 3% at 1.25 times the peak power, that is 2.4%
at the peak workload: 1.4% (9.8 mV at 0.7 V) at the top and 1.0% in the
partition. The peak workload is full-rate deposition with every macro read
and written each cycle, taken as 1.8 mW per 128x64 macro and 2.5 mW per
256x64 macro (estimates, since the macro models carry no power). The kit's
register-file model also carries power of its own (1.345 pJ per edge on each
clock and 129 uW of leakage, about 5.9 mW at 1.06 GHz), to which sign-off
adds the 1.8 mW, so every drop figure is conservative.

At about 483 mW the top draws 690 mA a net, about 30 mA for each of its
23 VDD and 22 VSS bumps. The partition meets its share (0.399% in run
signoff-7). Sign-off draws each partition's current at one node, and the
top meets its share there (1.10% VDD, 1.18% VSS in run signoff-7; 2.54% and
2.85% before the partition's M7 was filled). The top does not meet it with
each partition's current drawn at its own joints, as the own check top-ir
does: most of the current enters beside the banks at the die's north and
south edges, up to 50 um from the nearest bump of the net, and the drop
there is 2.3% on VDD and 2.5% on VSS (run signoff-7). With the grid at the
deck's densest, a bank row turned to face the spine reaches about 1.7% in
a what-if, so 1.4% needs a finer bump pitch than 50 um (run records
top-ir-1 and top-ir-2).
The drop figures are the same in runs signoff-8 to signoff-12. The drop
maps of both levels, one a net (run signoff-12), are in the run record
Static drop maps.
