Top clock tree and drain timing
===============================

Timed by the flow at SS (5% OCV, 30 ps uncertainty) on placement parasitics
after the tree and its repair, unless said otherwise. Runs 1 to 5 share one
placement of the top (commit 6914173, against the views of tile-final-1);
run 6 is a new synthesis and placement against the partition of this
session, with the drain's select change (6fe0a46).

.. code-block:: text

   run                                   worst setup at SS, endpoints
   1 stock tree (6914173)                -17.3 ps u_drain/work_gen[1].word[63] D, -14.4 ps port gate ENA
   2 + gated branches balanced           -28.5 ps port gate ENA, -14.0 ps work words
   3 + gate enables delayed              -18.4 ps port gate ENA, -14.0 ps work words
   4 + gates over 128 registers split    -19.4 ps port gate ENA, -18.5 ps work words
   5 + SLVT clock gates (dd4146f)        -28.5 ps work words; the port gates left the list
   6 new RTL, views, runs 2 to 4 (abfceb8) after global route: -33.3 ps port gate ENA, TNS -38.4 ps

Run 1's registers arrived 628 to 695 ps at SS by gate (mean 653), with the
drain's work words 120 ps before the drain registers that feed them on the
worst path, and 62 ps of reconvergence credit on a tree of 614 ps mean
insertion. The seam sum itself had 840 ps of logic, 140 ps of it in
decoding and buffering ``stage3_word``: the one-hot select (6fe0a46)
removed the work words from run 6's list. Balancing the gated branches
(runs 2 to 4) brought them to 618 to 652 ps, but moved the port gate's
enable check, which cur_ready drives from the west edge, against an earlier
gate clock. In run 6 that check alone missed, with 73.4 ps of the RVT gate's
setup time in the path; the SLVT gate's is about 24 ps less, and run 5 on
run 1's placement shows the port gates passing with it.

The first routed trial of the top (6914173 and the views of tile-final-1)
went from -26.3 ps after global route to -7.6 ps after detailed route, and
its ECO step then stopped with DRT-1231 on a pin whose net it had not
touched (commit 358a565 answers that). Its figures are not a result of this
design; they show how far detailed routing moved the slack.
