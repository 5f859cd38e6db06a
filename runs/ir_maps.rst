Static drop maps
================

The maps show the static drop at the peak workload's power for each supply
net. Both levels' maps are from run signoff-12 (commit 57a8208), drawn from
the partition's ``6_final.odb`` (207.792 x 103.68 um) and the top's
``6_final.odb`` (423.63 x 251.91 um). The partition's are byte for byte
those of runs signoff-7 to signoff-11. The top was laid out again in
signoff-12, and its worst figures are those of signoff-9 to signoff-11. ``make ir-maps`` draws them with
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

Sign-off of the partition (runs signoff-7 to signoff-12): VDD 0.399% (2.80 mV at
``clkbuf_macro_u_bank_x2_u_ram``), VSS 0.393% (2.75 mV, at
``FILLER_370_2345`` in signoff-10's map), against 1.0%. The drop gathers along the
bank row at the north edge (0.671% and 0.681% in run signoff-4, before the
M7 straps).

Top, as sign-off draws it
-------------------------

.. image:: ir_cdep_top_VDD.png
.. image:: ir_cdep_top_VSS.png

Sign-off of the top (run signoff-12, as in signoff-7 to signoff-11): VDD 1.10% (7.71 mV at ``u_tile2``),
VSS 1.18% (8.27 mV at ``u_tile3``), against 1.4% (2.81% and 2.88% in run
signoff-4). Sign-off draws each partition's 116.3 mW at one node, tied to
the middle of each of its M7 pins, so a partition shows as one square at
its centre and the partitions' own area carries no values.

Top, from top-ir's own network
------------------------------

.. image:: ir_cdep_top_own_VDD.png
.. image:: ir_cdep_top_own_VSS.png

``make top-ir`` on the same databases and sign-off runs, with each
partition's current drawn at the 3,840 (VDD) and 3,864 (VSS) joints under
its M7 straps as its own run gives them: VDD 2.29% (16.03 mV at the south
edge of ``u_tile3``), VSS 2.50% (17.52 mV at the north-east corner of
``u_tile2``), against 1.4%. The banks, and with them most of a partition's
current, lie along the die's north and south edges, where the same-net
bumps are furthest apart, so this map is worse than sign-off's at the edges
and corners (runs/top-ir-2.rst).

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
