Integration notes
=================

The deposition block ``cdep_top`` is a hard macro of 423.63 x 251.91 um in
ASAP7 for a core clock of 1.06 GHz. It holds four placed copies of the
partition ``cdep_tile`` (207.792 x 103.680 um), a horizontal spine between
them with four seam buffers at its east end, and routes its signals up to M7
and its supplies on M8 and M9. It abuts the particle pusher and the field
interface on its west side and memory tiles on the other three. Every signal
port sits on the west edge, within the spine's height, so that both
neighbours reach it with short straight wires.

Views
-----

You get the views of both levels with ``make handoff``. It reads the routed
databases as they are and starts no flow stage, so it stops when a level is
not routed, when a view is missing, and when a GDS or a view is older than
the database it was written from. ``HANDOFF_LEVELS=cdep_tile`` collects the
partition alone. Each level gets a folder under ``build/handoff``:

=================================  ==============  =================================================================
File                               Corner or mode  Contents
=================================  ==============  =================================================================
``LEVEL.gds``                      --              layout; the top's holds the partitions and the standard cells
``LEVEL.lef``                      --              abstract for placement and routing, every used layer blocked
                                                   over the outline
``LEVEL_CORNER.lib``               slow, fast,     timing model of the routed level, each corner written in an
                                   typical         OpenROAD session of its own
``LEVEL.v``                        --              netlist without fill, tap and decap cells, for simulation and
                                                   timing
``LEVEL_supply.v``                 --              netlist of every cell with its ``VDD`` and ``VSS`` pins, for LVS
``LEVEL_CORNER.spef``              slow, fast,     parasitics extracted from the routed database with the kit's
                                   typical         rules
``LEVEL.MODE.sdc``                 func, shift     the constraints that sign-off reads
``LEVEL_scan_chains.txt``          --              each chain's clock, length and inversion, flop by flop
=================================  ==============  =================================================================

``build/handoff/manifest.csv`` has a row for each file:

==================  ===========================================================================
Column              Meaning
==================  ===========================================================================
``level``           ``cdep_tile`` or ``cdep_top``
``kind``            ``gds``, ``lef``, ``liberty``, ``netlist``, ``supply_netlist``, ``spef``,
                    ``sdc`` or ``scan_chains``
``corner_or_mode``  the corner of a Liberty or SPEF file, the mode of an SDC file, else empty
``file``            path under ``build/handoff``
``origin``          the database or file it was written or copied from
``method``          the command or script that wrote it
``run``             the run, ``RUN=name`` on the command line, else the level's name and the
                    date of its final stamp, as in ``tile-final-YYYYMMDDTHHMMZ``
``commit``          the repository's commit when the views were collected
``sha256``          the file's checksum
==================  ===========================================================================

To place and route the block on the chip you need the top's LEF, Liberty and
GDS only, since they cover the partitions inside. For flat timing you read
both netlists, link ``cdep_top``, read the top's SPEF, and read the
partition's SPEF once for each of ``u_tile0`` to ``u_tile3`` with
``read_spef -path``. Set the Tcl variable ``clock_tree_built`` to 1 before
you source an SDC, so that clocks are propagated and the port budgets count
from the mean clock arrival at the registers; the SDCs take that arrival from
the sign-off helper ``sdc.tcl`` that they source.

Each Liberty view holds one delay for a clock-to-output arc, written without
the constraints' derates and with its rise and fall tables near each other
where the two edges differ inside the level. Timed by such a view, an early
path out of the level is shortened by the chip's early derate less than the
level's own early timing shortens it. At the partition, the earliest
clock-to-output is 0.8696 to 0.965 of the view's arc (own check view-arcs,
272 outputs at three corners), and the top's constraints take early paths
out of a partition at 0.86 of the arc. The top's own views were not
measured this way; judge hold on paths out of the block by flat timing, or
with an early derate on the block's arcs that you have measured.

West-edge port order
--------------------

Pins are placed south to north in the order below, each bus with its bits
ascending, spread evenly over the spine's west edge from 1 um above the
southern partitions to 1 um below the northern ones: 640 pins with their
centres from y = 104.70 to 147.22 um, about 0.067 um apart. Pin ``n``,
counted from 0 at the south end, lies on M4 when ``n`` is even and on M6
when it is odd, each on its layer's track.

=========  ====================================================  ===================  ================
Pins       Ports                                                 Neighbour            Budget outside
=========  ====================================================  ===================  ================
0-129      ``ptcl0_valid``, ``ptcl0_data[0:127]``,               pusher, lane 0       380 ps of ``clk``
           ``ptcl0_ready``
130-259    ``ptcl1_valid``, ``ptcl1_data[0:127]``,               pusher, lane 1       380 ps of ``clk``
           ``ptcl1_ready``
260-266    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,     clocks, resets and   --
           ``scan_clk``, ``test_mode``, ``scan_en``              tester
267-346    ``scan_in[0:39]``, ``scan_out[0:39]``                 tester               4 ns of ``scan_clk``
                                                                                                  in shift
347-380    ``ring_in_valid``, ``ring_in_data[0:15]``,            register ring        4 ns of ``ring_clk``
           ``ring_out_valid``, ``ring_out_data[0:15]``
381-639    ``cur_ready``, ``cur_valid``, ``cur_last``,           field interface      470 ps of ``clk``
           ``cur_data[0:255]``
=========  ====================================================  ===================  ================

The budget is the delay that the SDC leaves outside the block, counted from
the mean clock arrival at the block's registers (specification, section
Clock insertion and port budgets). The SDC loads the current stream's
outputs with 10 fF and every other output with 4 fF.

The order is set in the top's pin script (flow/cdep_top/pins.tcl), which
stops with an error on a port that has no place in it. It assumes that the
pusher presents its two lanes from the south, bits ascending, and the field
interface its stream from the north. If a neighbour presents its bits in
another order, change the list there and the layout follows.

Supplies and bumps
------------------

``VDD`` and ``VSS`` enter through 45 bumps (23 VDD, 22 VSS) on a 50 um grid
with 16 um pads. The grid is centred on the outline and holds every column
and row whose pad fits inside it: nine columns at x = 11.82 to 411.82 um
and five rows at y = 25.96 to 225.96 um, the nets alternating. Each bump
lands on the M9 straps of its net under its pad. M8 and M9 carry 2.0 um
straps on a 6.0 um pitch over the whole outline, a third of each layer for
each net. Release 1.0 (run signoff-5) still has the earlier array of 40
bumps at x = 25 to 375 um and y = 25 to 225 um; see the release note.

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======
y \\ x   11.82   61.82   111.82  161.82  211.82  261.82  311.82  361.82  411.82
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======
225.96   VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD
175.96   VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS
125.96   VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD
75.96    VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS
25.96    VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The feed points on the straps under the pads, five along each pad's height,
are in signoff/cdep_top.power.toml, which the flow writes with the power grid
and sign-off reads for the IR drop. The top's LEF gives ``VDD`` and ``VSS``
pins only where the grid's rails and straps reach the die's edge, so you
connect the supplies at the bumps. The partitions' supply pins are their M7
straps, 0.544 um wide at 0.096 um spacing with the two nets alternating (a
strap of each net every 1.28 um), which fill the partition's M7 and which the
top's M8 straps already meet.

Register ring and scan
----------------------

The block is one node of the register ring. Connect ``ring_in_valid`` and
``ring_in_data`` to the previous node's outputs (or the host's) and
``ring_out_valid`` and ``ring_out_data`` to the next node's inputs, all on
``ring_clk``. A frame is three 16-bit flits followed by at least one idle
cycle, and the block passes it on four ring cycles later. While the block's
ring is in reset it drives ``ring_out_valid`` low.

The block has 40 scan chains, ``scan_in[8p+n]`` to ``scan_out[8p+n]`` for
chain n of partition p, and chains 32 to 39 for the top's own flops: 32 to 38
hold core flops and 39 the ring's. Hold ``test_mode`` and ``scan_en`` at 1 to
shift on ``scan_clk`` at up to 100 MHz, and at 0 in functional mode, where
``scan_in[39]`` and ``scan_out[39]`` are timed on ``ring_clk`` and the other
scan ports on ``clk``. The scan chain files give each chain's clock, its
length and whether an inverter drives its ``scan_out``, flop by flop: the
partition's file lists its chains 0 to 7, which are chains 8p to 8p+7 of the
block in ``u_tileP``, and the top's file lists chains 32 to 39. Every scan
flop inverts, so a chain inverts the data it shifts when its length plus its
``inverted`` flag is odd.

Clocks and resets
-----------------

``clk`` (0.943 ns), ``ring_clk`` (10 ns or longer) and ``scan_clk`` (10 ns)
are asynchronous to each other. Both resets are active low and asynchronous
at the port; each is released through a two-flop synchronizer, and while
``test_mode`` is 1 the synchronized resets are held inactive.

==============  ========================  =============================================================
Reset           Minimum length            After release
==============  ========================  =============================================================
``rst_n``       16 ``clk`` cycles         send apply and clear over the ring before particles are
                                          accepted; ``ptcl0_ready`` and ``ptcl1_ready`` stay low until
                                          the clear ends
``ring_rst_n``  8 ``ring_clk`` cycles     a frame that starts in the first three ring cycles is discarded
                                          (four when the release falls in the synchronizer's setup window)
==============  ========================  =============================================================

Keep each clock running during its reset. The lengths are those of the
specification, section Resets, and the interface description, section
Top-level ports.

Estimates
---------

The register files (``fakeregfile_128x64``) and seam buffers
(``fakeram_256x64``) have a typical Liberty view only. The flow times them
with that view at every corner, with the SDCs' derates on them widened to
10%, so the macro arcs in the slow and fast views of both levels are
estimates. The power and IR-drop figures add 1.8 mW for each 128x64 macro
and 2.5 mW for each 256x64 macro, the specification's estimate (section
Floorplan and power), to the power that the kit's macro models carry of
their own (about 5.9 mW for a register file at 1.06 GHz, from 1.345 pJ an
edge on each of its two clocks and 129 uW of leakage). A register file is
therefore counted at about four times the specification's figure, and every power and drop figure is
conservative. The macros have no layout of their own and are empty cells
in both GDS files.

The kit's extraction rules hold one RC model, so the slow, fast and typical
SPEF files of a level are the same extraction under three names.
