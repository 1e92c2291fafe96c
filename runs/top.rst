top-1 to top-3: first top placements
====================================

The top was placed on the 280 x 420 um outline with the tile views from the
tile's clock-tree database. ``top-1`` (commit 4555047) placed the spine's logic with the fill register
and the scan ports free, and read -128.5 ps after detailed placement.

``top-2`` (commit 2f76567) holds the fill register at the middle of the
spine through global placement and gives each scan chain's ports the channel
beside its tile row. Slack went from -128.5 ps to -62.5 ps and TNS from
-1,104 ps to -669 ps, which is still 17 ps short of the 45 ps that this
phase allows.

``top-3`` (commit 23d94d3) read the routed tile's views and placed 21,720
movable cells, 13% of the free core. A trial global route on M2 to M7
ended with no overflow. Slack after detailed placement was -78.5 ps and TNS
-334 ps: fewer failing endpoints than ``top-2``, but a worse worst path.

::

   global place report_wns     wns max -108.83
   resizer report_wns          wns max -67.55
   detailed place report_wns   wns max -78.51

The worst path ends on ``res_valid``. The result port's valid is gated
combinationally by the output of the reset synchronizer, and the placer put
the synchronizer in the east strip because it also drives the resets of
all eight tiles, so the path crosses about 400 um. The collector's output
logic misses by about 30 ps as well. ``test_mode`` is held by case analysis
in the flow's constraints, so its port is not buffered and its net has a
1.76 ns slew. The next run takes the synchronizer's output off the port
paths or places the synchronizer beside the west ports, and buffers
``test_mode``.

.. figure:: ../doc/images/mti_place.png
   :width: 240px

   ``top-3`` after detailed placement, drawn by ``scripts/layout_picture.py``
   from the placed DEF: tiles at the sides, SRAM columns in the spine, the
   keep-out (red square) and the soft blockages over the tile channels.

The spine's logic sits mostly in the west strip, next to the west-edge
pins, while links to the east tiles cross the SRAM columns. Timing of the
top is estimated from placement only, and clock tree, routing and sign-off
of the top have not been run.
