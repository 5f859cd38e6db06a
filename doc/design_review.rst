Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second round did the same on the plan's command, reset and seam rules.
Every finding that held is listed below with the fix now in the
specification and the testbench run or flow check that covers it. Runs are
named as ``+test=NAME`` of the top-level testbench (tb/README.rst).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A move from y = 6.75 to 7.25 in tile 0 leaves the tile, and in tile 1's
       frame y1 = -0.25 does not fit an unsigned format. Both segments are
       lost, and the seam nodes break charge conservation.
     - high
     - Signed 5.11 coordinates with one cell of margin. A move is delivered
       once to each tile it touches, and each tile deposits only the
       segments in its own cells. The relay point does not change when all
       coordinates shift by whole cells.
     - ``faces`` (every internal and outer face, the shared line); model
       test over tile pairs
   * - R2
     - The rule for ``LANES`` could pick a value whose rate fails the locked
       throughput goal.
     - high
     - The accepted rates for 2 to 4 lanes follow the chosen value
       (4,000 / ceil(8 / ``LANES``) per 1,000 cycles, less 0.5%).
     - first synthesis record in runs/; ``workload`` figure
   * - R3
     - The rate of two particles per cycle holds only for one arrival order.
     - medium
     - The sustained workload is stated as conflict-free. Random and
       single-tile traffic are conflict cases with their own rates.
     - ``workload`` asserts the order; ``conflict`` prints its rates
   * - R4
     - W = 0 makes 256 - W wrap to 0 in 8 bits, so a segment deposits
       nothing. Two full-scale 32-bit updates wrap.
     - medium
     - ``F x (256 - W)`` is formed as ``(F << 8) - F x W``. Products are
       scaled for 8 bits of headroom, and the bank-3 node takes the
       segment's total minus the other three, so a segment deposits exactly
       its flux. A wrap sets a sticky overflow bit.
     - ``limits`` (W = 0, 256 and 257 full-scale updates); model test
   * - R5
     - A read sampled at the edge where a write of the other half of the same
       word lands takes the macro's undefined value.
     - medium
     - Forwarding compares word addresses and carries the whole word. The
       write stays masked to its half. The macro model returns X on such a
       collision, so a missed case shows.
     - ``hazards`` (distances 1 to 4, one node and both halves); bank loop
       unit test; write-latency assertion
   * - R6
     - The line held by all four tiles cannot pass through one chain of seam
       buffers without being counted three or five times.
     - medium
     - Tile 0 writes the line only into 0|1, tile 1 adds it and writes 1|3,
       tile 2 writes 2|3, and tile 3 adds both.
     - ``drain_seams`` (faces sum to 2, the line to 4)
   * - R7
     - A ring reset that ends on the register flit of a passing frame makes
       the node read that flit as a header.
     - high
     - Frames end with an idle cycle. A node in reset drives
       ``ring_out_valid`` low, and a node leaving reset or meeting a wrong
       length discards flits until idle.
     - ``ring`` (a ring reset at each flit, readback of every register)
   * - R8
     - A handshake takes longer than a ring write arrives, so a second write
       changes the data under an open request.
     - medium
     - Shadow registers in the ring domain. One apply copies them through one
       handshake. Writes during an open apply are refused and counted.
     - ``ring`` (back-to-back writes and an apply under full traffic)
   * - R9
     - A clear or BIST accepted during a stalled drain zeroes tiles that are
       not yet sent.
     - medium
     - Commands run one at a time. A drain ends when ``cur_last`` is taken.
       A command during another is refused and flagged. A BIST must be
       followed by a clear.
     - ``drain_seams`` (clear and BIST in each drain phase, ``cur_ready``
       low)
   * - R10
     - A 162 x 81 um partition cannot hold its logic at 52% utilization.
     - medium
     - The outline is sized from the scan-swapped netlist plus the growth of
       tree and repair.
     - floorplan check in CI; utilization on the final placement
   * - R11
     - Partition flops clocked later than the top's boundary registers need
       hold buffers on every partition input at the fast corner.
     - medium
     - Every partition port is registered at its pins. The top's tree feeds
       each partition clock pin earlier by the partition's measured
       insertion delay.
     - flat timing script, hold at the fast corner
   * - R12
     - A ceiling of twice the planned cell count lets a partition three
       times the estimate pass the size check.
     - medium
     - None. The ceiling stays, because synthesis settings alone move the
       count by half. The estimate is held by the choice of ``LANES`` and
       the area by the outline.
     - cell count at first synthesis in runs/

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Particles accepted between the end of a drain and the following clear
       are deposited and then erased by that clear. The same holds after a
       BIST and after a core reset.
     - high
     - After a core reset, a BIST or a drain, both ``ptclN_ready`` stay low
       until a clear has completed. Apply may still run.
     - ``commands`` (both valids held high through drain, BIST and reset)
   * - S2
     - After a ring reset alone during a stalled drain, the ring side forgets
       the drain, accepts a clear, and takes the drain's acknowledge as the
       clear's. After a core reset alone, the still-high request restarts the
       drain.
     - high
     - The core's busy level crosses to the ring. After a ring reset,
       commands and shadow writes are refused until it reads low. A request
       that is high when the core leaves reset is acknowledged as aborted
       without running.
     - ``resets`` (ring reset and core reset during a stalled drain)
   * - S3
     - A command that waits for the partitions' registered idle signal can
       start while an isolated particle is still crossing into a partition.
     - high
     - The top counts particles sent to each partition against the
       partition's retire pulses, dropped particles included, and starts a
       command only when the counts agree and the router is empty.
     - ``commands`` (apply, clear and drain at every offset 0 to 20 from one
       particle)
   * - S4
     - Two tiles each hold a node value that fits, but their seam sum wraps
       during the drain and nothing reports it.
     - medium
     - Every seam addition is checked for signed overflow and sets a sticky
       flag that the ring reads.
     - ``limits`` (two-tile and four-tile sums that wrap)

Changes after review
--------------------

The bank of a node is selected by the parities of its two transverse
indices, as planned, but skewed by bits of ``i`` (specification, section
Banks). The four nodes of a segment still fall in four banks, and the eight
nodes of an x line segment now fall in all four banks of a component, so the
drain reads one beat in one cycle without a transpose buffer. The node of a
segment that takes the remainder is the one in bank 3. Both choices are
covered by the model test and by every drain comparison in the testbench.

The drain selects the seam adder's operand word and result word from a
one-hot copy of the word number, registered beside it, instead of decoding
the binary number in the same cycle (rtl/top/cdep_drain.v, commit 6fe0a46).
The top's clock tree runs missed setup by 14 to 17 ps at SS on the seam sum,
of which about 140 ps went to that decode and its buffering. The function is
unchanged: all twelve testbench runs, the top smoke test and the function
group of the top's sign-off (bench, coverage, mutants) pass on it.

RTL freeze
----------

The RTL was frozen at commit 6fe0a46, again at commit 765628c after the
first two changes in the tables below, again after the third, at the
commit that carries it, again at commit 619e6ad after the next four, and
again at commit 1c360ee after the last: rtl/, design.json and
designs/cdep_tile.json do not change after that. The
drain change above was made for the top's timing, and the one before it
armed the drain's assertions once reset has acted (b2a500e), for the
partition's gate simulation. A later change to the RTL needs a reason from a report, a review
or a failing test, and a new freeze commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The accumulator's two bank assertions are armed by a simulation-only
       register that starts at 0 and is set while reset is asserted.
     - The top's gate simulation failed at time 0 from every random start
       state on the accumulator's assertion (cdep_accum.v, line 148), before
       the partition's reset arrived (run top-signoff-1, gatesim).
   * - The drain's arming register starts at 1, so that its checks are off
       until reset has acted from any start state.
     - A random start state of 0 left the drain's checks armed before reset,
       the same fault as above. It was found by reading the drain's
       arming, not by a failing run.
   * - The accumulator's checks are armed after four reset cycles in a row,
       counted by a simulation-only register, instead of after one.
     - The top's gate simulation still failed from random start states 2 and
       3, 4 ns in, on the accumulator's assertion (cdep_accum.v, line 154;
       run signoff-2, gatesim). The top's five reset registers start in any
       state, so the partition can see one reset cycle and then a release
       before the real reset arrives. The assertion's history is three
       cycles deep, so four reset cycles in a row clear it.

The registers of these three changes only feed assertions, so synthesis
removes them. The five changes below are functional and were laid out
again. The last changes only the top.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The ring node registers the data flit's choice (read value or data
       as received) in the idle cycle that ends a frame.
     - With one idle cycle between frames, the choice was decoded from the
       header register, which by then held the next frame's header, so the
       data flit followed the next frame's kind.
   * - A core reset leaves a raised acknowledge and the status word as they
       are until the request falls, and the core leaves reset into the
       acknowledge state when its acknowledge is still up.
     - The reset cleared the status word and dropped the acknowledge while
       the ring's synchronized acknowledge still read high, so the ring
       latched the cleared word and no abort followed. The status word must
       not change while the ring can take an acknowledge.
   * - ``ptclN_ready`` is computed with the core reset one cycle early, so
       it is low in every cycle in which the router is in reset.
     - The ready registers fell one cycle after the router's reset, so a
       beat moved at the edge at which the router reset its buffer.
   * - ``cur_valid`` falls the same way, one cycle before the drain's reset
       acts.
     - The same timing as the ready registers, at the drain's output
       stream.
   * - The drain's clock gate opens while ``control_rst_n``, the drain's
       early reset, is low, as well as while the drain's reset is low.
     - From a start state with the gate closed (at power-up or on leaving
       scan), the early clear of ``cur_valid`` got no clock edge, so
       ``cur_valid`` could still be high, with ``cur_ready`` high, at the
       edge at which the drain resets.

Implementation changes after release 1.0
----------------------------------------

No RTL changed between release 1.0 and release 1.1. The top's flow changed as follows, each
for a miss found in run signoff-5, and judged in run top-fix-2 (commit
c5842d4), which run signoff-6 (commit 21e4e85, one clean ``make signoff``)
reproduced byte for byte. Nobody reviewed these changes beyond the runs
that judged them.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason and result
   * - The port-skew step delays an early register from 12 ps before the
       mean (was 35 ps), and climbs a late one up to three buffers
       (flow/cdep_top/port_skew.tcl).
     - The router's stream counters were 64.6 ps early at SS against
       47.15 ps; 25.5 ps at SS after (runs/top-portskew-1.rst).
   * - Wires longer than 120 um are repeated after the placement's repair
       (flow/cdep_top/repeat.tcl).
     - A chain input ran 365 um on one buffer; flat timing -67 ps, +5 ps
       after (runs/top-flat-1.rst).
   * - The ECO step changes cell flavours on the routed database:
       functional setup, the ring's shift-mode clock chain, shift-mode
       hold, the port-skew stages and slew (flow/cdep_top/vt_eco.tcl).
     - The routed repair stops with DRT-1231; shift-mode hold -1.07 ps at
       SS, +30.2 ps after (runs/top-eco-2.rst).
   * - The bump array is centred on the outline and holds 9 x 5 bumps
       (flow/cdep_top/bumps.tcl).
     - The east corners were 48.6 um beyond the last column; own IR check
       5.97% / 4.16% to 3.13% / 3.68%, still above 1.4%
       (runs/top-ir-1.rst).

Implementation changes after release 1.1
----------------------------------------

The drain's clock gate change (RTL freeze above) was laid out again at the
top. Its routed database needed two changes to the top's ECO step, which
run on the routed database and reroute no more than the nets that they
touch. Flat timing then found a hold miss that the top's constraints did
not show, and the third change below mends it (run signoff-12).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason and result
   * - The registers at both ends of a path still below the setup target
       move one Vt faster, under the same hold room as the path's cells
       (flow/cdep_top/vt_eco.tcl).
     - Every cell of the drain's seam sum between its registers was already
       SLVT, and ``u_drain/work_gen[0].word[63]`` stayed at -2.0 ps at SS.
       Three registers made SLVT gave +5.1 ps, with hold unchanged.
   * - The routed repair is on at the top (flow/cdep_top/config.mk, ECO).
     - The global route stage's timing repair removed a buffer of a fanout
       split, so one BUFx2 drove 63 router loads at 339 ps of routed slew
       against 320 ps. The repair added two buffers on that net and
       rerouted 66 nets with no router violation left.
   * - The top's constraints, in both modes, take early paths out of a
       partition at 0.86 of its views' clock-to-output arc, and the own
       check view-arcs holds that factor at or below the partition's own
       earliest arrival over the arc.
     - The views hold one delay an arc, without derates and not split by
       edge. The top's sign-off read +8.1 ps of hold at FF on the drain's
       line registers fed by ``u_tile3``, and flat timing -5.9 ps. The
       partition's earliest arrival is 0.8696 to 0.965 of the arc. With
       the derate, the top's hold repair saw those paths, and flat timing
       reads +15 ps on them and +6 ps in all (runs/signoff-12.rst).
