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



The spine's logic sits mostly in the west strip, next to the west-edge
pins, while links to the east tiles cross the SRAM columns. Timing of the
top is estimated from placement only, and clock tree, routing and sign-off
of the top have not been run.

top-4 to top-8: reset gating, scan and the collector
====================================================

These placements ran with the routed tile's views from ``tile-1`` and the
same floorplan as ``top-3``. ``top-4`` and ``top-5`` ran the flow of
c3b658b on the RTL of 07ba8c0, and ``top-4`` had no scan flip-flops at the
top yet. Each one changed the cause that the previous
one showed, and ``top-8`` is the first within the phase's -45 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 12 12 14

   * - Run
     - Commit
     - Change
     - Global place (ps)
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - ``top-3``
     - 23d94d3
     - (earlier record)
     - -108.8
     - -78.5
     - -334
   * - ``top-4``
     - c3b658b (RTL of 07ba8c0)
     - reset synchronizer held beside the ``rst_n`` channel, ``test_mode``
       buffered at its pin
     - -133.1
     - -133.9
     - -29,650
   * - ``top-5``
     - c3b658b (RTL of 07ba8c0)
     - scan flip-flops swapped in and stitched into nine chains
     - -197.3
     - -202.4
     - -50,840
   * - ``top-6``
     - 2bc5653
     - the completion queue's oldest mask in a register
     - -13.2
     - -65.7
     - -522
   * - ``top-7``
     - 1a11a8d
     - tile outputs gated by ``core_run_q`` alone
     - -14.6
     - -57.6
     - -2,832
   * - ``top-8``
     - 1f6a450
     - setup repair after ``repair_design``
     - -14.6
     - +0.9
     - 0

With the synchronizer next to the west pins, ``res_valid``, ``req_ready``
and ``ray_ready`` met their 400 ps output budget in ``top-4``, but the
placement moved the collector apart and exposed its selection path: the
read pointer chose one of 32 completion masks, a priority encoder picked
the tile, and the tile and its release pointer selected one of 32 entries
of 159 bits for the output and skid registers. Scan flip-flops, which are
slower and larger, took that path to -202 ps in ``top-5``. Keeping the
oldest mask in a register (``head_mask_q``, loaded from the next slot, or
from ``result_valid`` when that slot is written in the same cycle) removed
the 32-way mux from the path, and ``top-6`` read -65.7 ps.

The worst path of ``top-6`` started at the reset synchronizer, which now
sits at the west edge: the synchronized reset gated the tiles' credit and
result outputs, which feed the completion queue. The gate now uses
``core_run_q`` alone. In the one cycle in which that register lags the
falling reset, every pointer and credit that reads the tile outputs is being
reset, so behaviour is unchanged, and the bench and the four-state check
pass as before.

In ``top-7`` global placement read -14.6 ps, but ``repair_design`` buffered
the long nets of the spine and left -57.7 ps on the output register's
selection, a net of about 1,100 loads. The tile's flow repairs setup right
after ``repair_design``, and the top now does the same. ``top-8`` reads:

::

   resizer report_wns           wns max -57.74
   repair_timing                Found 144 endpoints with setup violations.
                                Resized 21 instances: 3 up, 0 up match, 0 down, 18 VT
   vt: placement LVT 12595 RVT 11453 SLVT 1103, SLVT share 4.4%
   detailed place report_worst_slack   worst slack max 0.89
   clk period_min = 888.11 fmax = 1125.99

Synthesis gave 21,885 cells for the top's own logic, 8,054 of them
flip-flops, and the stitch made eight ``clk`` chains of 1,395 or 1,396 spine
flip-flops behind tiles 0 to 3 and 605 or 606 behind tiles 4 to 7, because
most of the spine's logic sits in the west strip, plus one ``hclk`` chain of
57. These are placement figures with ideal clocks. The one hold miss in the
report, -10.9 ps at an SRAM data pin at the fast corner, is left to the
repair after the clock tree.

top-9 and top-10: hold buffers and the SRAM columns
===================================================

The first clock tree of the top (``top-back-1``) took 6,290 hold buffers, 3,736
of them on scan inputs, and its global route did not converge: overflow
stood at 1,694 after 15 rounds. A trial global route read the congestion
report by region. Of 1,768 overflowed gcells, 1,440 lay in the spine at x
120 to 140 um and y 150 to 210 um, where the operand bus (``op_data``) and
the east tiles' results cross the SRAM columns beside the ray buffer. The
stacked SRAMs block M1 to M4 over their whole height, so only M6 crossed
them. Most of the rest was vertical, over the west tiles next to the west
edge, from the result port's pins in the bottom channel.

``top-9`` repeated the tree on the ``top-8`` placement with the kit's hold
buffers (HB1xp67 to HB4xp67) freed for the repair after the tree. It took
3,664 hold buffers, with setup +10.4 ps and hold -3.0 ps after repair. That
run also tried the tile's clusters of 30 sinks within 60 um, which put
insertion at 596.8 ps, so they were left out.

``top-10`` leaves 5 um between stacked SRAMs (d3391a1), builds the tree
without routing rules, and lets global routing end after 15 rounds. The
gaps moved the congestion off the SRAM columns:

::

   Layer  Resource  Demand  Usage   Max H / Max V / Total Overflow
   M3     1428360   515759  36.11%  0 / 1 / 326
   M4     1102087   258717  23.48%  1 / 0 / 11
   M6      802338   189685  23.64%  1 / 0 / 1
   Total  6403857  1739275  27.16%  2 / 1 / 338

The 338 left are vertical, on M3 within 20 um of the west edge between y
90 and 210 um, at the mouths of the bottom and middle channels (see below).

The clock tree of ``top-10`` is about 50 ps longer than that of
``top-back-1`` on the earlier placement, and misses both budgets at the slow
corner:

::

   clock_report: cts slow registers   339 pins, mean  606.7 ps,  593.9 to  623.6 ps
   clock_report: cts slow gated      7666 pins, mean  587.5 ps,  563.0 to  635.3 ps
   clock_report: cts slow srams        10 pins, mean  556.0 ps,  527.2 to  574.9 ps
   clock_report: cts slow tile_pins     8 pins, mean  374.8 ps,  365.9 to  382.2 ps
   clock_report: cts slow flat insertion 635.3 ps, skew 108.1 ps
   clock_report: cts fast flat insertion 384.0 ps, skew 67.7 ps

After the repair, setup was -11.3 ps and hold +2.0 ps, with 3,737 hold
buffers and 10.9% SLVT. The insertion delay (635.3 ps against 595 ps) and
the skew (108.1 ps against 100 ps) stay open. The tree's own depth, not the
post-tree balancing, sets them: the spine's registers already arrived at
607 ps before the tiles and SRAMs were delayed to them.

.. figure:: ../doc/images/mti_place.png
   :width: 240px

   ``top-10`` after its clock tree, drawn by ``scripts/layout_picture.py``
   from a DEF of the clock-tree database: tiles at the sides, the SRAM
   columns with 5 um gaps in the spine, the keep-out (red square) and the
   soft blockages over the tile channels. Most of the spine's logic sits in
   the west strip, next to the west-edge pins.

The route of ``top-10`` did not reach the detailed router. With
congestion allowed, the first global route ended with 338 overflowed gcells,
but the flow's repair after global routing routes incrementally, and that
route does not take the allowance: after an hour it stopped with GRT-0232.
With that repair skipped, the flow's power recovery routed incrementally as
well and stopped with GRT-0116. A global route with overflow left therefore
ends the flow, and the overflow itself has to go.

All of it is vertical, on M3, within 20 um of the west edge at the mouths of
the bottom and middle channels. Each mouth takes about 212 pins on the free
M4 and M6 tracks of its 11.904 um, and the nets jog vertically there to
reach their tracks. The next run spreads the west pins over M2 as well,
moves the result port's pins from the bottom channel to the ones nearest the
collector's output registers, or both, and is judged at global route.

top-11: port buffers back in their channels
===========================================

The congestion report of ``top-10`` named the nets behind its overflow:
326 of the 338 gcells belonged to two nets, ``res_data[91]`` and
``ray_data[13]``, routed on M3 straight over tile 1. Their pins are in the
bottom channel, but the global placer had put their port buffers at x = 1
um in the middle channel, one tile row higher, because it does not see that
the tiles block routing. Legalization then kept them there.

The top's placement hook now moves a west port's buffer back to its pin's
channel whenever it lies over the west tile column across a tile from its
pin (ab56810). Buffers along their own channel or in the spine stay where
they are. ``top-11`` applied the same move to the ``top-10`` clock-tree
database, where it moved exactly those two buffers, legalized, and routed
globally:

::

   Layer  Resource  Demand  Usage   Max H / Max V / Total Overflow
   M4     1102087   260469  23.63%  1 / 0 / 1
   M6      802338   185437  23.11%  1 / 0 / 1
   Total  6403857  1743090  27.22%  2 / 0 / 2

Two gcells were left after 15 rounds, in the spine beside the SRAM columns,
and the flow's incremental route after power recovery stopped on them
(GRT-0116). Global routing now gets 30 rounds.

With 30 rounds (ab56810), the same database routed globally with no
overflow, reached at round 16, and the flow went on to write the global
route. Timed on global-route parasitics, the top is far from closure:

::

   worst slack max -348.7
   worst slack min -119.8
   clock_report: global_route slow flat insertion 776.7 ps, skew 232.9 ps
   clock_report: global_route fast flat insertion 521.6 ps, skew 197.8 ps

The tree was built and balanced with clock wires estimated at M5's
resistance, and the insertion delay grows by 141 ps at the slow corner on
global-route parasitics while the skew more than doubles. A second global
route with ``MIN_CLK_ROUTING_LAYER = M5`` gave exactly the same figures, but
that setting is read only by the floorplan stage, where the platform's
routing-layer script runs, so the second route used the same layers and
tested nothing.

Reading the global routes showed detours, not layers. The worst setup path
ends at ``tiles[3].tile/op_data[28]``, a net that a BUFx3 drives to four
tiles. Its pins span 24 x 321 um, its guides hold 662 um of wire, 241 um of
it on M2 and M3, and it loads the buffer with 110.9 fF, so the wire alone
takes 790 ps at SS. On the clock, ``clknet_0_dispatcher.upper_clock`` spans
17 x 50 um but carries 242 um of guides and 43.3 fF, which adds 85 ps at the
fast corner to the capture clock of the worst hold path (-119.8 ps). Clock
nets that run between gcells of the crowded spine take the same detours as
signal nets.

``top-11`` was then routed in detail from that global route (4 threads,
1 h 34 min). The router ended with no violations after seven rounds
(17,095 after the first), 986,886 um of wire and 440,272 vias. On its own
extraction the slack and clock stayed where global route had put them:

::

   worst slack max -339.4
   worst slack min -119.4
   clock_report: eco_before slow flat insertion 773.5 ps, skew 237.9 ps
   clock_report: eco_before fast flat insertion 522.5 ps, skew 208.1 ps

Two changes went into the next run. Placement now splits nets longer than
120 um (``repair_design -max_wire_length 120`` in the hook after resizing),
which buffered 1,170 long nets with 1,822 buffers in ``top-12``. A scripted ECO stage
after routing (``flow/mti/eco.tcl``, ``make top-eco``) repairs setup and
hold on the routed design's extraction and routes the touched nets again.

top-12 and top-13: views with wires, long nets and the gates' tree
===================================================================

``top-12`` was built from synthesis at 0fb24a7, because the tile's views
were written again on the final SPEF (``tile-views-3``) and the top's
synthesis reads them. Placement split 1,170 nets longer than 120 um with
1,822 buffers and ended at +2.9 ps after setup repair (-48.4 ps before it,
on ``tiles[7].tile/rst_n``), with 4.4% SLVT.

Its tree missed the budgets by more than before:

::

   clock_report: tree slow tile_pins     8 pins, mean  376.1 ps,  368.4 to  385.0 ps
   clock_report: tree slow flat insertion 660.2 ps, skew 115.2 ps

The tree builder splits ``clk`` into a macro tree and a register tree, and
it counts the 121 clock gates as macro sinks beside the eight tiles
(``Clock net "clk" for macros has 129 sinks``). Macro sinks are clustered
four at a time within 190 um by default, so the gates' branches ran about
300 um, and the register tree was balanced against them with a chain of 17
delay buffers ahead of ``clk_regs`` (about 400 ps). ``top-13`` (a7039e4)
builds the tree from ``top-12``'s placement with macro sinks clustered 20 at
a time within 60 um:

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - ``top-12``
     - ``top-13``
   * - Flat insertion and skew, SS (ps)
     - 660.2, 133.0
     - 565.0, 81.7
   * - Flat insertion and skew, FF (ps)
     - 401.1, 85.0
     - 343.5, 53.7
   * - Tile pins' mean arrival, SS (ps)
     - 376.1
     - 321.6
   * - Setup, hold (ps)
     - -81.1, -28.4
     - -69.3, -23.1
   * - SLVT share
     - 11.3%
     - 12.2%

The flat figures count each tile at its pin's arrival plus the view's mean
latency. The tile's latest register sees ``clk`` 268.5 ps after its pin at
SS, so the tile pins' 330.2 ps leave the latest tile register near 599 ps,
which only the flat timing of the routed top can settle.

The worst setup path in both runs ends at a tile's ``rst_n``. The tile's
corrected view asks for 393.4 ps of setup there at SS, against 245.6 ps in
the first views, because the reset fans out to every register of the tile
behind its pin. The top has the rest of the cycle, less the gap between the
synchronizer's clock and the tile pin's, to reach eight tiles from one
synchronizer. An early clock for the synchronizer's second stage, or a
register at each tile, would give that path room; neither is in this run.

top-14: mission-mode tile views
===============================

``top-14`` was built from synthesis on the tile views of
``tile-signoff-4``, written with ``test_mode`` held low, on a new build
machine (8 threads). The tile's ``rst_n`` now asks 9.8 ps of setup instead
of 393.4 ps, and the reset is no longer among the worst paths. Placement
ended at -7.7 ps after repair (worst ``result_collector.head_mask_q[3]``,
-79.6 ps before it), with 1,797 buffers on 1,140 long nets and 4.1% SLVT.
The tree and its repair:

::

   clock_report: cts slow tile_pins     8 pins, mean  328.6 ps,  319.6 to  338.1 ps
   clock_report: cts slow flat insertion 564.0 ps, skew 78.3 ps
   clock_report: cts fast flat insertion 343.6 ps, skew 52.2 ps
   worst slack max -41.2
   worst slack min 2.6
   vt: cts LVT 14418 RVT 15356 SLVT 2276, SLVT share 7.1%

Hold repair found 2,886 endpoints and inserted 2,850 buffers (3,401
endpoints in ``top-13``). Global routing then took 48 minutes, 30 rounds
of them, and ended with a total overflow of 73 (45 on M6, 17 on M4, 5 on M5),
against 28% usage overall. Every one lies between x 119 and 136 um and
y 139 and 217 um: at the pin edges of vertex bank 0 and the ray SRAM,
whose pins all face west on M4, and over bank 0 itself, where M6 crosses
it. Global route stops on any overflow left (GRT-0116), so the stage now
hands what is left to the detailed router (``-allow_congestion``), and ends
after 15 rounds, which leave a total overflow of 122 and take about 20
minutes less. The congestion reports written every five rounds listed 270,
115, 29, 67, 65 and 49 congested gcells; those lists are not the route's
total overflow, and an earlier reading of them as the total was wrong. The database that the stopped route saved
holds guides, but the detailed-route step found no routes in it, so global
routing was run again with the new settings. The route settings now live in
``flow/mti/route.mk``, outside the tree's inputs; the split moved only
route settings, so the tree was not built again (its stamp was rewritten by
hand once, on the same ``4_cts.odb``). The flow's incremental route after
power recovery then stopped on that overflow, since it is called without
the flag, so ``pre_global_route.tcl`` now passes it to every call.

With 15 rounds and the flag passed on, global routing ended in 17 minutes
(total overflow 122: 80 on M6, 22 on M4). On its parasitics:

::

   worst slack max -364.9
   worst slack min -50.2
   clock_report: global_route slow srams        10 pins, mean  545.2 ps,  490.5 to  615.4 ps
   clock_report: global_route slow tile_pins     8 pins, mean  364.0 ps,  346.4 to  373.2 ps
   clock_report: global_route slow flat insertion 615.4 ps, skew 124.9 ps
   clock_report: global_route fast flat insertion 406.7 ps, skew 118.6 ps

Against ``top-11`` at the same stage (-348.7 ps, -119.8 ps, 776.7 ps and
232.9 ps), the clock grows far less on routed wires: the latest sink is now
an SRAM's clock pin, and the worst hold paths end at vertex bank 4's write
data (-50.2 ps). Setup is as far off as before. Because the route stage
skips the flow's repair at global route, these misses go to the ECO stage
after the detailed route. The route stamp was rewritten by hand once more
while this route ran, after a change to comments alone in
``flow/mti/route.mk``.

The detailed route (8 threads) took 43 minutes and ended with no
violations after eight rounds (20,634 after the first, 3,229, 2,497, 150,
7, 3, 3 and 0), with 1,008,576 um of wire and 482,326 vias, so the overflow
that global routing left was resolved there. On its own extraction, read
by the ECO stage before any repair:

::

   worst slack max -358.8
   worst slack min -63.5
   tns max -18653.0
   clock_report: eco_before slow srams        10 pins, mean  554.7 ps,  486.8 to  631.6 ps
   clock_report: eco_before slow tile_pins     8 pins, mean  373.5 ps,  350.3 to  390.7 ps
   clock_report: eco_before slow flat insertion 631.6 ps, skew 144.8 ps
   clock_report: eco_before fast flat insertion 420.1 ps, skew 136.2 ps

358 endpoints miss setup, the worst at ``fill_path.write_valid``. The
latest clock sink is an SRAM clock pin, 145 ps after the earliest, and the
tile pins' mean rose 44.9 ps from the tree's estimate. The first ECO run
crashed at its first cell swap (signal 11 in the global router's dirty-net
callback from ``dbInst::swapMaster``); two probes on the same database, with
and without the stored guides, crashed the same way. The ECO session now
routes globally before it repairs. The layout picture in the README is the
flow's final-report image of this route, written by ``do-finish`` in a copy
of the work folder, before any ECO.

The ECO stage on top-14
-----------------------

The ECO stage was run three more times on ``top-14``'s route:

- With a global route in the session before the repair, the crash was
  gone, but the route reported 0 um: the router takes no route of a net
  that is wired already. The setup repair then took the worst slack from
  -358.8 ps to -116.1 ps in 352 rounds, and stopped when a move built a new
  net from global routes that did not exist (RSZ-0074, ``net11494``, found
  route to 1 pins of 25).
- With ``-skip_buffering`` it stopped on the same net.
- With sizing, Vt and pin swaps only (commit 5b82ae7), setup repair ended
  at -116.1 ps (729 cells resized, 153 pin swaps, 11 endpoints still
  missing, ``fill_path.fill_out_data[74]`` the worst), and hold repair
  found 1,398 endpoints and ended at +5.0 ps with 1,393 buffers. Legalizing
  touched 4,078 nets, whose wires were destroyed; the second global route
  routed them (62,437 um). The detailed router then counted 1,460,069
  violations at 40% of its first round, so the run was stopped: the second
  global route most likely left the untouched nets without guides, and the
  router took their wires as off-guide. Keeping the untouched nets' guides
  through the second route, or an incremental route around the repair, is
  the next thing to try.

The fourth run (commit 17c9b16, 8 threads) starts an incremental global
route before the repair and ends it after legalization, adds slew repair
ahead of the sizing, and then destroys the wires of every signal net, so
that the detailed router routes the whole top from the guides: those of
the 3,163 touched nets from the incremental route, the others as stored.
A probe with every move allowed stopped at its third round with GRT-0703
(no segment at the pin position), since the router still holds no route of
a wired net, so setup repair keeps to sizing, Vt and pin swaps.

::

   [INFO RSZ-0038] Inserted 54 buffers in 125 nets.
   final |       0 |      82 |        0 |      0 |    14 |    +0.0% |  -84.335 |   -69042.1 |     -165.9 |      2 | result_collector.skid_gate.gate/ENA
   [INFO RSZ-0032] Inserted 813 hold buffers.
   eco: 3163 nets to route again
   eco: wires of 32064 more nets destroyed, 0 nets with two pins or more and no guide
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max -343.0
   worst slack min 0.2
   tns max -11997.5
   clock_report: eco_after slow srams        10 pins, mean  552.0 ps,  485.1 to  627.5 ps
   clock_report: eco_after slow flat insertion 627.5 ps, skew 142.4 ps

The stage now runs to its end in 63 minutes, with 0 router violations
(1,006,559 um, 491,029 vias) and hold met (+0.2 ps at FF), but setup on
the new extraction is -343.0 ps, not the -84.3 ps that the repair read:
the resizer estimates a net that it has touched by placement, and the new
route detours as the old one did. Repair on the routed wires therefore
cannot buffer the long nets; the next route repairs setup at global
route instead (``top-15`` below). ``make top`` then wrote the final report,
GDS and views in 23 minutes (``top-14`` with this ECO is ``top-14e``).

The router's count of 0 did not hold. The sign-off run of ``top-14e``
(``top-signoff-2``) failed 17 of 22 routing rule groups, among them corner
spacing on M2 to M6 (396, 2,621, 1,962, 215 and 4 markers), and a
``drt::check_drc`` of a 14 x 12 um window of its final database found
31,015 markers (shorts of signal wires on M2 with the supply rails, rectangle,
area, spacing and enclosure faults), where the same window of ``top-14``'s
route before the ECO has none. The ECO session had run the detailed router
after the resizer and the incremental global route, in the same process.
The stage now writes the unwired design with its guides
(``5_4_eco_grt.odb``) and routes it in a new session
(``flow/mti/eco_route.tcl``, commit f7d8215), as the flow's own step does.

top-signoff-2: top-14e
----------------------

``signoff run -j 4 signoff/mti.toml -D top=...`` on a copy of ``top-14e``'s
work folder (commit 17c9b16) took 7,990 s and ended with ``SIGNOFF FAIL``:
22 checks passed; routing, drc, lvs, faults and record failed; ir, slack,
clocks and electrical failed on items listed as pending.

::

   FAIL  routing      5 of 22 items passed, 3102 s
   FAIL  lvs          6 of 7 items passed, 1098 s
           fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 180.696 181.395 um, on M2 at 176.694 210.105 um, on M2 at 156.756 235.557 um
   FAIL  drc          2 of 7 items passed, 7974 s
           fail rule/M3.S.6: 2092 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
           fail rule/V1.M2.EN.2: 23160 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   OPEN  slack        40 of 54 items passed, 1411 s
           fail setup/func/SS: -0.33844 ns (at least 0), fill_in_inst[0] to fill_path.write_valid$_SDFF_PN0_/D; 265 of 20565 endpoints miss
           fail output_setup/func/SS: -0.16373 ns (at least 0), result_collector.output_q[141]$_DFF_P_/QN to res_data[141]
           fail hold/func/SS: -0.008608 ns (at least 0), ray_data[155] to ray_buffer.record_q[155]$_DFF_P_/D; 4 of 20560 endpoints miss
   OPEN  electrical   10 of 19 items passed, 1409 s
           fail slew/func/SS: 175 pins over; worst _33345_/B 1.291 ns (at most 0.32)
   OPEN  clocks       21 of 24 items passed, 3082 s
           fail slew/func/TT: 106.27 ps (at most 60), ahb_slave.ahb_hrdata[16]$_SDFF_PN0_/CLK; 44 of 8062 pins over
   OPEN  ir           1 of 2 items passed, 2020 s
           fail drop/VSS: 3.1084 % (at most 2), 21.8 mV at vertex_buffer.banks[0].sram.macro (131.048, 160.368)

The routing, DRC and LVS faults all come from the ECO's route in the ECO's
own session (see the ECO stage above); ``top-14``'s route before the ECO
passed all three. Against ``top-signoff-1``, the ECO cut the slew misses
from 378 to 175 pins and hold at FF from -63.5 ps to met (the worst hold,
-8.6 ps at SS, is an input path), and left setup where it was.
``faults`` failed because its case reads the main work folder, which held
no final database while ``top-15`` replaced it. The same run's gate-level
simulation (20 of 20), LVS of the tiles' connections, equivalence,
crossings and mutants passed. The scan shift of this netlist passed 19 of
19.

top-15: repair at global route
------------------------------

Since the ECO stage cannot buffer routed nets, the next route repairs at
global route, where the routes show the detours. A first trial on
``top-14``'s tree in a copy of the work folder (commit 17c9b16 with
``SKIP_INCREMENTAL_REPAIR=0`` on the command line) ran the flow's repair:
slew repair put 201 buffers on 109 nets (363 s), and setup repair took the
worst slack to -76.2 ps in 1,220 rounds (1,500 s), with 4 endpoints left,
the worst the skid register's clock-gate enable behind ``res_ready``. Its
hold repair then found 1,353 endpoints and stood at -28.7 ps on vertex bank
4's write data (``wd_in[46]``) for over 600 rounds while its buffers grew
from 165 to 432, so the trial was stopped. That SRAM's clock comes late
(627.5 ps at SS against the registers' 537.4 to 603.2 ps on ``top-14e``).

``top-15`` (commit 9bf2407) repairs slew and setup at global route and
leaves hold to the ECO stage, through a wrapper in
``flow/mti/pre_global_route.tcl``. It ran the same repair to -76.2 ps.
After the incremental route of the repaired nets and the flow's power
recovery, the stage's own report read:

::

   worst slack max -132.7
   worst slack min -52.7
   clock_report: global_route slow flat insertion 615.4 ps, skew 124.9 ps
   result_collector.output_q[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1377.6 1510.3 -132.7 (VIOLATED)
   result_collector.skid_gate.gate/ENA (ICGx4_ASAP7_75t_L) 1208.3 1284.7  -76.4 (VIOLATED)

The global route left the same total overflow of 122 at the west SRAMs'
pin edges. The skid gate's enable is the limit of both repairs: ``res_ready``
arrives 400 ps into the cycle at the west edge, and the clock gate takes
its clock at the root of its branch, ahead of the registers.

The route of ``top-15`` ran in a copy of the work folder (8 threads: the
global-route stage in about 51 minutes, the detailed route in 57, 0
violations) and was moved into ``build/mti``; the route stamp was written
again from the same committed inputs, so that ``make top`` went on from the
ECO stage. On the ECO stage's extraction before any repair, ``top-15``
reads:

::

   worst slack max -79.7
   worst slack min -66.4
   tns max -1033.8
   clock_report: eco_before slow srams        10 pins, mean  555.1 ps,  488.0 to  633.5 ps
   clock_report: eco_before slow flat insertion 633.5 ps, skew 145.5 ps

against -358.8 ps and -18,653.0 ps of TNS for ``top-14``'s route. The ECO
stage (``make top`` at commit 7442a2b, 73 minutes with the final report,
GDS and views) then balanced the SRAM clock pins (two delay buffers added
ahead of the ray SRAM, one each ahead of vertex banks 3 and 7, one taken
out ahead of banks 1 and 4), gave the four far ``hclk`` leaves and two
near ones a buffer amid their registers, put 19 buffers on 38 slew
misses, resized 26 cells and swapped 17 pins (setup estimate -80.3 ps at
the skid gate's enable), and added 876 hold buffers (+5.0 ps). A first
run of that stage at commit 3b7b07e had moved the ``hclk`` leaf buffers
instead, and stopped at its placement check with six cells off the site
grid (DPL-0006). The detailed route in its own session took 43 minutes and
ended with 1 violation (M3 spacing between ``net15250`` and tile 1's
edge at (54.97, 109.90) um), with 1,009,762 um of wire and 495,252 vias.
On its extraction:

::

   worst slack max -98.1
   worst slack min -0.5
   tns max -266.0
   result_collector.skid_gate.gate/ENA (ICGx4_ASAP7_75t_L) 1207.1 1305.2  -98.1 (VIOLATED)
   result_collector.output_gate.gate/ENA (ICGx4_ASAP7_75t_L) 1222.1 1299.2  -77.1 (VIOLATED)
   result_collector.output_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1383.8 1408.1  -24.4 (VIOLATED)
   clock_report: eco_after slow srams        10 pins, mean  559.7 ps,  527.2 to  615.1 ps
   clock_report: eco_after slow flat insertion 615.1 ps, skew 87.9 ps
   clock_report: eco_after fast flat insertion 412.0 ps, skew 101.0 ps

The SRAM clock balance took the clock's skew from 145.5 ps to 87.9 ps at
SS; insertion is 615.1 ps against 595 ps, set by vertex bank 8's SRAM at
the far end of the trunk. The setup misses are the two clock-gate
enables behind ``res_ready`` and a few output registers after them.

top-signoff-3: top-15
---------------------

``signoff run -j 8 signoff/mti.toml --record`` on ``top-15`` (commit
7442a2b) was stopped after 1,768 s, once its routing and LVS checks had
failed, with 25 of its checks reported (DRC, mutants, faults and record
not reached):

::

   PASS  lock, placement, size, structure, design, grid, equiv, crossings, bench, parasitics,
         corners, macros, power, coverage, gatesim (20 of 20), exceptions, constrained, sdc, rtl
   OPEN  slack        45 of 54 items passed
           fail setup/func/SS: -0.095313 ns (at least 0), res_ready to result_collector.skid_gate.gate/ENA; 11 of 20565 endpoints miss
           fail hold/shift/SS: -0.013608 ns (at least 0), rst_n to reset_sync.reset_sync_stage1_q$_DFF_P_/D; 2 of 20561 endpoints miss
           fail hold/func/SS: -0.002386 ns (at least 0), ray_data[156] to ray_buffer.record_q[156]$_DFF_P_/D; 1 of 20560 endpoints miss
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 94 pins over; worst _20386_/B 0.9501 ns (at most 0.32)
   OPEN  clocks       21 of 24 items passed
           fail slew/func/TT: 95.735 ps (at most 60), dispatcher.data_tmax_q[22]$_DFF_P_/CLK; 21 of 8062 pins over
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 3.1104 % (at most 2), 21.8 mV at vertex_buffer.banks[0].sram.macro (131.048, 160.368)
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 118.554 101.475 um, ...
   FAIL  routing      5 of 19 items passed
           17,829 / 2,119 / 3,204 / 1,702 / 230 minimum-area faults on M2 to M6, 5,388 corner-spacing faults

Setup at SS is 243 ps better than ``top-signoff-2``'s, every output budget
is met, the slew misses fell from 175 to 94 pins, and ``hclk``'s clock
slew misses are gone; the clock slew now misses at 21 ``clk`` pins of the
dispatcher, not traced yet. Flat timing on this run's netlist and
parasitics (``scripts/flat_timing``) read setup -102.32 ps and hold
-0.55 ps at SS, clk insertion 652.7 ps at SS (a register inside tile 6)
and skew 95.3, 103.0 and 107.4 ps at SS, TT and FF: 9 passed, 6 failed.

The routing faults had the same form as ``top-14e``'s although the ECO's
route now ran in a session of its own, so the session was not the cause.
Both ECO routes were written to the database after the stage extracted
them for its report, and the flow's own route never is. A probe showed
it: ``top-14``'s final database, extracted and written, then read in a new
process, had 32,174 markers in the 14 x 12 um window where the database as
routed had none. The extractor puts each net's wire in order, and the
router's patches (63,682 in ``top-14``'s DEF, 937 in ``top-15``'s) do not
survive it. ``flow/mti/eco_route.tcl`` now writes the database before it
extracts (commit 3fba784), and ``make top`` was started again on it.

That run (73 minutes) routed the same design to the same 1 violation and
wrote the database before extracting it. The window that held 31,015
markers in ``top-14e``'s final database holds none in this ``5_route.odb``
(``drt::check_drc`` in a new process). The scan shift of ``top-15``'s
netlist passed 19 of 19 (3,993 s).

``signoff run -j 12 signoff/mti.toml --only lock,routing,lvs,drc`` on it
(``top-signoff-4``) confirmed the fix:

::

   FAIL  lvs          7 of 8 items passed, 756 s
           fail pending/*: nothing fails under the pending row mti:lvs: remove the row
   OPEN  routing      5 of 6 items passed, 944 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:tiles[1].tile and net15250 at 54.981 109.912 um

   PASS  drc          3 of 3 items passed, 2345 s
           note: the deck ran on 236 of the die's 1176 windows; --seed draws others
           note: 142691 markers lie in 18 rules that stock blocks break too, and are not judged

LVS passes every item of its own (the GDS now holds every shape of the
database), so its pending row was removed; the routing check finds only
the one M3 spacing fault that the detailed router left at tile 1's edge;
and DRC passes, where ``top-signoff-2`` had failed it. The run's verdict
line reads SIGNOFF FAIL only for the LVS item on the removed pending row.
A run of the clock checks alone on the same build (``-j 2``), to see
whether the ``clk`` slew misses at the dispatcher came with the lost
patches, had not ended after 36 minutes and was stopped, so that check is
open on this build.

top-signoff-5: top-15, the whole run
------------------------------------

``signoff run -j 8 signoff/mti.toml --record`` ran on ``top-15`` with the
ECO route written before extraction (built at 3fba784, run from 2df2480)
and ended in about 4,200 s with SIGNOFF FAIL: 23 checks passed, among them
LVS (7 of 7), DRC (3 of 3, 4,172 s), equiv, bench, gatesim, coverage,
mutants and power (208.46 mW).

::

   FAIL  rtl          4 of 6 items passed, 1628 s
   OPEN  routing      5 of 6 items passed, 1711 s
   OPEN  ir           1 of 2 items passed, 1476 s
   OPEN  slack        45 of 54 items passed, 466 s
   OPEN  clocks       21 of 24 items passed, 1182 s
   OPEN  electrical   10 of 19 items passed, 457 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mti_tile: build/signoff/mti_tile/report.json says PASS, but changed since: rtl/mti_result_collector.sv

``rtl`` and ``levels`` failed because the result collector's RTL changed
(64112ed) while the run was going: ``rtl`` read the new RTL against
``top-15``'s netlist (6,562 of 7,952 registers' next states differ), and
the tile's sign-off report records the top testbench's files, which
include the collector. The ``rtl`` check alone on a checkout of 2df2480,
with the same netlist, passed 6 of 6 (222 s). The ``mutants`` check also
ran while the RTL changed, so which RTL its draw read is not known.

The open items, each traced on this run's reports:

- Setup: -95.3 ps at SS from ``res_ready`` into
  ``result_collector.skid_gate.gate/ENA``, -74.3 ps at the output gate's
  enable and -24.4 ps on the collector's selection into ``output_q``. The
  input arrives at 1,014 ps (the register clock's mean, 614 ps, plus
  400 ps), crosses about 100 um from the west edge in 288 ps, and must
  reach the gate by 1,207 ps, since the gate's clock pin arrives at
  403 ps, at its branch's root.
- Hold: -13.6 ps in shift and capture from ``rst_n`` to
  ``reset_sync.reset_sync_stage1_q``, whose clock arrives at 614 ps
  through 14 balance buffers while the tester input counts from the
  534 ps reference; the ECO's hold repair ran with the mission-mode
  constraints, which drop ``rst_n``'s hold check. -2.4 ps at
  ``ray_data[156]`` (SS) and -0.46 ps at FF in the dispatcher were left
  by the ECO's 5 ps margin after the route.
- Slew (94 pins at SS): ``test_mode``'s net, a BUFx4 at the west pin
  driving 154 fF to the eight tiles (0.950 ns), which repair passed over
  because the flow's constraints hold ``test_mode`` low; and nets into
  ``result_collector.tiles[*]`` whose detailed route is about 3.5 times
  their placed length (``net20104``: 375 um of wire and 184 vias for a
  106 um span, 11.2 kohm, 0.81 ns).
- Clock slew: 95.7 ps at TT at 21 of the dispatcher's data registers,
  whose two leaf buffers (``clkbuf_2_2__f`` and ``clkbuf_2_3__f`` of
  ``dispatcher.data_clock``) the tree builder left beside their clock
  gate, 38.0 and 43.4 um from the registers.
- IR: VSS 3.11% (21.8 mV at vertex bank 0's SRAM), VDD 1.68%. The VSS
  drop is at least 3.9 mV at every cell and about 11 mV in the channels
  between tiles, where VDD's is 0.4 mV and about 3 mV; the grid's straps
  and vias count the same for both rails (for example 260 M8 to M9 via
  arrays each), so the cause is not found yet.
- Routing: the one M3 spacing fault at tile 1's edge (``net15250``), as
  in ``top-signoff-4``.

Following it, the ECO stage repairs slew with ``test_mode`` free and 20%
margins, hold with a 10 ps margin and again in the test modes, with a hold
cell ahead of the reset synchronizer where the repair adds none, and moves
``clk`` leaf buffers more than 20 um from their registers to their middle.
The collector's RTL changed twice (64112ed, then dbb0144): the selection
now ends at the skid register, and ``res_ready`` reaches no clock gate.
With 64112ed's hold multiplexer on the output register, its placement
read -41.5 ps on the selection path, against -7.7 ps before, so that
change was replaced before its clock tree.

IR drop and the bump map
------------------------

The currents of ``top-signoff-5``'s VSS solution show where the floor
comes from. Under a VSS bump at (26.14, 37.2) um the M9 strap between the
three feed points carries nothing, and 5.67 mA leave the top point along
M9 for the next VSS M8 strap, 4.4 um up, with a little going down to the
one below. The VSS pads stood midway between VSS's M8 straps, while each
VDD pad's lowest feed point touched a VDD M8 strap. With the VSS pads moved
onto the crossings of VSS's M8 and M9 straps (``ir-bumps-1``) the same
build drops 1.97% on VSS, with an average of 4.1 mV against 10.3 mV, and
with both rails' pads over their crossings (``ir-bumps-2``, the map that
``signoff/mti.toml`` and ``doc/plan.rst`` now give) VSS drops 1.97% and
VDD 1.77%:

::

   Net VSS  Worstcase IR drop: 1.38e-02 V  Percentage drop: 1.97 %
   Net VDD  Worstcase IR drop: 1.24e-02 V  Percentage drop: 1.77 %

The worst points are still the vertex SRAMs of the spine, and VSS passes
with 0.03% to spare, so a build that draws a little more there can miss
again. Neighbouring bumps of the two rails are now 26.0 um apart, against
28.4 um before.

top-signoff-1: the routed top-14 before the ECO
-----------------------------------------------

To see the whole sign-off of a routed top early, ``top-14``'s work folder
was copied after the detailed route, and the flow's final report and GDS
(``do-finish do-gds``, 4 threads, 552 s) were made there, without the ECO
stage. ``signoff run -j 6 signoff/mti.toml -D top=...`` on that copy gave,
check by check (the run was still in its layout checks when this was
written):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, grid, equiv, bench, power, corners,
       parasitics, lvs, routing, macros, coverage, gatesim, rtl,
       exceptions, constrained, sdc
     - pass (LVS 7 of 7, equivalence 6 of 6, bench 14 of 14, gate-level 20
       of 20)
   * - structure
     - fail: 33 constant outputs (``res_data[191:159]``) and 54 unread
       inputs not listed
   * - crossings
     - fail: none of the six entries matched, since they named registers
       without their units' hierarchy (396 crossings unlisted)
   * - slack
     - fail: setup -352.7 ps at SS (350 endpoints, worst ``fill_in_inst[0]``
       to ``fill_path.write_valid``), output setup -201.8 ps
       (``res_data[141]``), hold -63.5 ps at FF (598 endpoints, SRAM write
       data of vertex bank 4)
   * - electrical
     - fail: 378 pins over the 320 ps slew limit at SS, the worst 1.789 ns
       at ``result_collector.tiles[2].entries[*].result_q[4]``
   * - clocks
     - fail: ``hclk`` slew 105.75 ps at TT against 60 ps
       (``ahb_slave.ahb_hrdata[16]``, 44 of 8,062 pins)
   * - ir
     - error: the configured feed points lay on no M9 strap, since the grid
       puts VSS's straps first (centres 4.54 + 21.6 n um) and VDD's at
       7.74 + 21.6 n um; with the points moved, VSS 3.10% and VDD 1.68%
       against 2.0%

The run ended in 5,168 s with ``SIGNOFF FAIL``: 23 checks passed, DRC
among them (3 of 3 in 5,150 s, on 236 of the die's 1,176 windows, with
140,505 markers in 18 rules that stock blocks break too, which the command
does not judge), and structure, crossings, ir, slack, clocks,
electrical, faults and record failed. ``faults`` failed because the
floorplan check's fault case read the main work folder, which held no
final database then, and ``record`` because ``runs/signoff.csv`` had no
row for ``mti``.

Structure and crossings are fixed in the configuration: the reserved bits
are listed with the interface specification's reasons, and the crossing
entries name ``ahb_slave.*`` and ``counters.*``. A run of those two checks
alone on the same copy then passed (structure 7 of 7, crossings 13 of 13).
The feed points now lie over the straps that the grid draws (VDD columns at
x = 7.74 um and every 43.2 um, VSS at 26.14 um), and ``doc/plan.rst`` says
so. The IR check alone on the same copy with those points ran (921 s) and
failed on VSS:

::

   pass drop/VDD: 1.6796 % (at most 2), 11.8 mV at vertex_buffer.banks[1].sram.macro (148.328, 160.752)
   fail drop/VSS: 3.1041 % (at most 2), 21.7 mV at vertex_buffer.banks[0].sram.macro (131.048, 160.368)

Both worst points are inside vertex SRAMs, which take their supply only
through their own pins under the grid, so the drop is in the SRAMs'
connection rather than in the bump pitch.

The setup miss is wire, not logic: on the worst path a BUFx3 that placement
inserted (``place14885``) drives 74.7 fF, and the wire to the XOR behind it
takes about 620 ps. The capture register's clock passes 14 delay buffers
(``delaybuf_63`` to ``_76``, about 330 ps) ahead of ``clk_regs``, which
balance the free-running registers against the gated tree. The slew misses
are long unbuffered nets from the tiles' outputs to the result collector.

Scan shift of the top
=====================

``scripts/scan_shift top`` ran on a netlist written from ``top-10``'s
clock-tree database, with the rebuilt tile's routed netlist (``tile-2``)
for the eight tiles, and compared the chains with the flow's stitch report.
Every chain shifted with the traced length and inversion and left no
unknown value after the flush (19 passed, 0 failed, 3,846 s in Icarus):

::

   PASS top flops on chains: 42638 of 42638 scan flops on the traced chains, 0 flops and latches without scan
   PASS top chain 0 shift: length 5716, true, traced 5716 stages (1394 in mti) with even inversions
   PASS top chain 4 shift: length 4928, true, traced 4928 stages (606 in mti) with even inversions
   PASS top chain 8 shift: length 57, inverted, traced 57 stages (57 in mti) with odd inversions

The cell models are zero-delay, so this shows the chains' order and
connections, not shift timing, which the sign-off command's shift mode
judges. On routed netlists the same script passed 19 of 19 on ``top-14``
before the ECO (3,700 s) and on ``top-14e`` (4,379 s), with the chains'
lengths unchanged.

Flat timing of the routed top
=============================

``scripts/flat_timing`` ran on ``top-signoff-1``'s netlist and parasitics of
the routed ``top-14`` before the ECO, with ``tile-signoff-4``'s for the eight
tiles, one sta session a corner (a trial, with the command's output folders
given by hand):

::

   FAIL slow setup: worst slack -358.48 ps
   FAIL slow hold: worst slack -16.53 ps
   FAIL slow clk insertion: 668.5 ps at vertex_buffer.banks[4].sram.macro/clk against 595 ps
   FAIL slow clk skew: 153.8 ps over 42601 sinks (earliest 514.7 ps at ray_buffer.sram.macro/clk) against 100 ps; 57 sinks on another clock or none
   FAIL fast hold: worst slack -63.50 ps
   PASS fast clk insertion: 444.6 ps at vertex_buffer.banks[4].sram.macro/clk against 595 ps
   FAIL fast clk skew: 144.6 ps over 42601 sinks (earliest 300.0 ps at ray_buffer.sram.macro/clk) against 100 ps; 57 sinks on another clock or none
   flat_timing: 5 passed, 10 failed

Both ends of the skew are SRAM clock pins, which is what the ECO stage's
clock balance now addresses. Each session notes 1,118 drivers without
parasitics. ``report_parasitic_annotation -report_unannotated`` on the
same inputs at FF lists them: 1,027 outputs of the clock tree's dummy
loads (``clkload*``, 675 in the top and 352 in the tiles), 26 unread read
data outputs of the ray SRAM, 57 unread input ports (``ahb_hwdata``,
``ray_data``, ``ahb_hprot``, ``ahb_hburst``, ``req_data`` and
``ahb_htrans`` bits that the allow list names) and 4 buffers from
placement whose outputs drive nothing, so no net with a load lacks
parasitics.
