Top IR drop: where the partitions' current enters
=================================================

top-signoff-1 read 9.0% on VDD and 6.7% on VSS against 1.4%, the worst point
at the centre of u_tile2, 18 um from a VDD bump.

Sign-off's model
----------------

Its voltage file has one row for each partition, at the partition's centre
(run signoff-1, build/signoff/cdep_top/ir)::

   u_tile2,VDD,M1,319.4560,200.0700,0.680355

Its current file shows, on each of the partition's 19 M7 VDD pins, the
current peaking at that height and microamps at the pin ends::

   M7,222.2560,196.9750,M7,222.2560,200.0700,3.022e-03
   M7,222.2560,200.0700,M7,222.2560,201.0250,7.974e-03

The network that the same solver writes (write_pg_spice, in a session of
its own) ties the partition's whole current to one node, with 1 mOhm to one
point of each pin at that height::

   R106044 ITermNode_M1_104168_200070 Node_M7_6968_200070 R=1.000000e-03

The partition's own run draws its 165.9 mA a net at its 456 M6 to M7 joints
instead, from about 10 nA on the spine side to 1.63 mA beside the banks,
which face the die's north and south edges.

Own check
---------

scripts/top_ir.py (``make top-ir``) builds the top's M7, M8 and M9 network
from the routed database with the resistances sign-off uses (M7 to M9 0.401
ohm a square, V6 and V7 8.2 ohm a cut, V8 6.3 ohm a cut), feeds it at the
bump points of the power configuration, and draws each partition's current
at its pin joints as its own run distributes it. On the partition alone it
gives 0.676% / 0.955% against sign-off's 0.671% / 0.775%.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid (M8, M9 a net)
     - Feed
     - Sign-off VDD / VSS
     - Own check VDD / VSS
   * - top-signoff-1
     - 1.6 um on 9 um
     - one point a strap a bump
     - 9.0% / 6.7%
     - 11.1% / 8.1% (same grid, by --grid)
   * - signoff-1, signoff-2
     - 2.0 um on 6 um
     - five points a strap a bump
     - 2.81% / 2.88%
     - 5.96% / 4.15%

The wider grid and the feed under the whole pad cut sign-off's figure by a
factor of three. The own check, which is worse at the die's corners, shows
that the grid is not what limits the drop: M8 is at its 2.0 um maximum with
1.0 um of spacing, cuts above about 100 a joint change nothing, and the
current per bump (34 mA at a 50 um pitch) and its distance from the banks
set the drop. The check's trials put 1.4% at about 6 mA a bump (a 22 um
pitch, which 16 um pads do not allow) or at a 30 um pitch with the banks
turned to face the spine. Both are floorplan or package changes and were
not made. All figures are estimates (the specification's macro power, and
the register-file model's own power on top of it).

The IR maps (runs/ir_maps.rst) show both models.
