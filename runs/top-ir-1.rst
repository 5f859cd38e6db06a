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
   * - signoff-1, signoff-2, signoff-4, signoff-5
     - 2.0 um on 6 um
     - five points a strap a bump, 8 x 5 bumps from (25, 25) um
     - 2.81% / 2.88%
     - 5.96% / 4.15% (5.97% / 4.16% in signoff-4 and -5)
   * - top-fix-2 (c5842d4)
     - 2.0 um on 6 um
     - five points a strap a bump, 9 x 5 bumps centred on the outline
     - 2.54% / 2.85%
     - 3.13% / 3.68%

The wider grid and the feed under the whole pad cut sign-off's figure by a
factor of three. The own check, which is worse at the die's corners, shows
that the grid is not what limits the drop: M8 is at its 2.0 um maximum with
1.0 um of spacing, cuts above about 100 a joint change nothing, and the
current per bump (34 mA at a 50 um pitch) and its distance from the banks
set the drop. The check's trials put 1.4% at about 6 mA a bump (a 22 um
pitch, which 16 um pads do not allow) or at a 30 um pitch with the banks
turned to face the spine. Both are floorplan or package changes and were
not made.

Third attempt: the bump array on the outline
--------------------------------------------

The array started half a pitch from the die's origin, so its last column
stood at x = 375 um and left 48.6 um to the east edge, and the own check's
worst points were the die's east corners (runs/ir_maps.rst). At 50 um the
outline holds nine columns of 16 um pads (11.82 to 411.82 um) and five rows
(25.96 to 225.96 um): 45 bumps instead of 40, 23 of VDD and 22 of VSS.
flow/cdep_top/bumps.tcl now centres the array and places every column and
row whose pad fits (1c83b50); the grid is unchanged. Run top-fix-2
(c5842d4)::

   top-ir:   VDD u_tile3: worst 21.90 mV (3.128%) at (351.86, 2.45)
   top-ir:   VDD feed points carry 0.0 to 10.1 mA, 690.0 mA in all
   top-ir:   VSS u_tile2: worst 25.75 mV (3.679%) at (417.74, 249.18)
   top-ir:   VSS feed points carry 0.0 to 12.1 mA, 690.0 mA in all
   top-ir FAIL: VDD 3.13% over 1.4% at u_tile3 (351.9, 2.4); VSS 3.68% over 1.4% at u_tile2 (417.7, 249.2)

Sign-off, tried again on the same database, still draws each partition at
one node (its worst VDD point is again u_tile2's centre, (319.456,
200.07)) and reads 2.54% VDD, 2.85% VSS.

The own check's drop fell from 5.97% to 3.13% on VDD and from 4.16% to
3.68% on VSS. The worst points are still the partitions' outer corners
beside the banks, along the die's north and south edges, 24 um and more
from the nearest bump row. Three attempts (the grid at its widest, the feed
under the whole pad, and the bump array on the outline) leave the top
above 1.4% in both models; the remaining causes are the current per bump
(about 30 mA at 45 bumps) and the banks' distance from the bump rows, which
only a floorplan change (banks facing the spine) or a package change (a
finer bump pitch than the requirements' 50 um) would answer. All figures are estimates (the specification's macro power, and
the register-file model's own power on top of it).

The IR maps (runs/ir_maps.rst) show both models.
