tile-1: first tile pass
=======================

The tile was synthesized at the slow corner with ``MAC_UNITS`` = 2, sized at
58% utilization and taken to GDS with the flow at commit 1114d2d.

Synthesis gave 34,383 cells and 4,322 flip-flops against the estimate of
28,000 cells, 4,492 um2 of cells and 4,807 um2 once scan flip-flops are in.
That set the tile at 91.584 x 95.040 um, and ``MAC_UNITS`` stays at 2, since a
third unit would move the tile further from the estimate.

::

   cells 34383
   flops 4322
   area_with_scan_um2 4807.3
   core_for_58_pct_um2 8288.5
   vt: synthesis LVT 17079 RVT 17244 SLVT 0, SLVT share 0.0%

Global placement read -53.8 ps, with TNS -6,652 ps. Timing repair after
placement and detailed placement brought it to -4.4 ps, within the 45 ps
that this phase allows. SLVT is 0.4% of the cells after repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - Global placement
     - -53.8
     - -6,652
   * - Repair and detailed placement
     - -4.4
     - -16.1
   * - Clock tree, before its repair
     - -112.5
     - -12,809
   * - Global route, after repair
     - -59.0
     - -72.2
   * - Final
     - -52.7
     - -56.5

The clock tree cost about 50 ps, and the final report gives a skew of
157 ps for hold and 241 ps for setup inside the tile, against the macro's
100 ps. The tree balances the gated datapath branch and the free-running pin
registers coarsely. Detailed routing ended with no violation after four
iterations, and hold is met within 0.002 ps. 
The sign-off command then ran whole on this layout (``tile-signoff-1``,
RTL as of commit 98755ed, finished before the register-file read was
rewritten as a loop in a188d4e, which changes no logic). With its own
extraction, setup and hold are met at every corner and mode, where the
flow's estimate had read -52.7 ps.

::

   PASS  slack        45 of 45 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   18 of 19 items passed
   figures: power_mw=16.958 setup_slack_ns=0.023039 hold_slack_ns=0.006176
   SIGNOFF FAIL mti_tile (not signed off): 26 passed; failed: electrical, record

``electrical`` failed because ``scan_out[0]`` to ``[3]`` had no port buffer:
they were tied low when the flow buffered the ports, and the scan stitch
connected them afterwards. The stitch now buffers them (commit 5681a76),
but the routed tile has not been rebuilt. ``record`` failed because
``runs/signoff.csv`` has no row for the tile yet. Both stand in
``signoff/pending``. The clock reaches the tile's registers about 290 ps
after its pin, above the plan's 250 ps share.
