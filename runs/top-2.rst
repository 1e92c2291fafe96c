top-1 and top-2: first top placements
=====================================

The top was placed on the 280 x 420 um outline with the tile views from the
tile's clock-tree database. ``top-1`` (commit 4555047) placed the spine's logic with the fill register
and the scan ports free, and read -128.5 ps after detailed placement.

``top-2`` (commit 2f76567) holds the fill register at the middle of the
spine through global placement and gives each scan chain's ports the channel
beside its tile row. Slack went from -128.5 ps to -62.5 ps and TNS from
-1,104 ps to -669 ps, which is still 17 ps short of the 45 ps that this
phase allows.

.. figure:: ../doc/images/mti_place.png
   :width: 240px

   ``top-2`` after detailed placement, drawn by ``scripts/layout_picture.py``
   from the placed DEF: tiles at the sides, SRAM columns in the spine, the
   keep-out (red square) and the soft blockages over the tile channels.

The spine's logic sits mostly in the west strip, next to the west-edge
pins, while links to the east tiles cross the SRAM columns. Timing of the
top is estimated from placement only, and clock tree, routing and sign-off
of the top have not been run.
