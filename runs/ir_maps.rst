Static drop maps
================

The maps show the static drop at the peak workload's power for each supply
net, from the routed databases of run signoff-4 (commit f008450), which run
signoff-5 (release 1.0, commit 7a4e91e) rebuilt with the same figures: the
partition's ``6_final.odb`` (207.792 x 103.68 um) and the top's
``6_final.odb`` (423.63 x 251.91 um). ``make ir-maps`` draws them with
``scripts/ir_map.py``. White boxes are the die and the macros of the level
(banks in the partition, partitions and seam buffers at the top), cyan
crosses the bump feed points (dotted cyan lines the partition's M7 supply
pins, where its own run feeds it), and the magenta ring marks the worst
point. The colour runs from no drop to the worst drop given
under the scale. All figures are estimates: the power takes the specification's 1.8 mW
for each bank and 2.5 mW for each seam buffer, added to the power that the
kit's macro models carry of their own (about 5.9 mW a register file), so
they are also conservative.

Partition
---------

.. image:: ir_cdep_tile_VDD.png
.. image:: ir_cdep_tile_VSS.png

Sign-off of the partition (run signoff-4): VDD 0.671% (4.70 mV at
``u_bank_x3/u_ram``), VSS 0.681% (4.77 mV at ``u_bank_x3/u_ram``), against
1.0%. The drop gathers along the bank row at the
north edge.

Top, as sign-off draws it
-------------------------

.. image:: ir_cdep_top_VDD.png
.. image:: ir_cdep_top_VSS.png

Release sign-off of the top (run signoff-4): VDD 2.81% (19.7 mV at
``u_tile2``), VSS 2.88% (20.2 mV at ``u_tile3``), against 1.4%. Sign-off
draws each partition's 116.2 mW at one node, tied to the middle of each of
its M7 pins, so a partition shows as one square at its centre and the
partitions' own area carries no values.

Top, from top-ir's own network
------------------------------

.. image:: ir_cdep_top_own_VDD.png
.. image:: ir_cdep_top_own_VSS.png

``make top-ir`` on the same databases and sign-off runs, with each
partition's current drawn at the 456 joints under its M7 pins as its own run
gives them: VDD 5.97% (41.8 mV at the south-east corner of ``u_tile3``),
VSS 4.16% (29.1 mV at the north-west corner of ``u_tile0``). The banks, and
with them most of a partition's current, lie along the die's north and south
edges, where the bumps are furthest apart, so this map is worse than
sign-off's at the edges and corners.

Top after the release, from top-ir's own network
-------------------------------------------------

.. image:: ir_cdep_top_fix2_own_VDD.png
.. image:: ir_cdep_top_fix2_own_VSS.png

``make top-ir`` on the routed top of run top-fix-2 (commit c5842d4), with
the bump array centred on the outline (9 x 5 bumps), and the maps drawn by
``scripts/ir_map.py --nodes`` from that solution: VDD 3.13% (21.90 mV at
the south edge of ``u_tile3``), VSS 3.68% (25.75 mV at the north-east
corner of ``u_tile2``), against 1.4% (estimates). The drop now peaks
between same-net bumps, 100 um apart along each edge row, over the banks;
runs/top-ir-1.rst gives the three attempts on the grid and the bumps.
