Runs
====

Each row is one flow or sign-off run that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) with scan flip-flops, clock gates, 5% OCV and
the setup uncertainty in, as the flow's own report gives it at the stage
reached. The records beside this file give the tool's lines, the cause and
the fix.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 9 10 8 9 8 22

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``tile-1``
     - 1114d2d
     - detailed placement
     - -4.4
     - -16.1
     - met
     - not run
     - not run
     - 34,383 cells synthesized, 4,322 flip-flops, 4,807 um2 with scan
   * - ``tile-1``
     - 1114d2d
     - routed, GDS
     - -52.7
     - -56.5
     - -0.001
     - 0
     - 0
     - 40,912 cells, 5,276 um2, 63.5% of 91.584 x 95.040 um
   * - ``tile-signoff-1``
     - 98755ed
     - whole ``signoff run`` of the routed ``tile-1``
     - +23.0
     - 0
     - +6.2
     - 0
     - 0
     - 26 checks pass; electrical and record fail; 16.96 mW
   * - ``tile-2``
     - ae5aa2a
     - routed, GDS, views
     - +1.7
     - 0
     - +7.0
     - 0
     - 0
     - 42,410 cells, 5,329 um2, 64.2% of the core
   * - ``tile-signoff-2``
     - ae5aa2a
     - whole ``signoff run`` of the routed ``tile-2``
     - +21.3
     - 0
     - +11.6
     - 0
     - 0
     - SIGNOFF PASS with 28 checks, 15.33 mW, mean clock arrival 234 ps
       at SS
   * - ``tile-views-3``
     - 42b9595
     - views of ``tile-2`` written again on the final SPEF
     -
     -
     -
     -
     -
     - ``scripts/check_views tile``: 0 of 3,610 values over 10 ps at each
       corner (2,271 to 2,780 before)
   * - ``tile-signoff-3``
     - 681abab
     - whole ``signoff run`` of ``tile-2`` after the GDS was written again
     - +21.3
     - 0
     - +11.6
     - 0
     - 0
     - SIGNOFF PASS with 28 checks, figures as ``tile-signoff-2``;
       ``scripts/check_views tile`` 6 passed
   * - ``tile-signoff-4``
     - cdf72e0
     - tile rebuilt from synthesis with mission-mode views
       (``tile-views-4``), whole ``signoff run``
     - +21.3
     - 0
     - +11.6
     - 0
     - 0
     - SIGNOFF PASS with 28 checks, 15.33 mW; ``rst_n`` setup in the slow
       view 9.8 ps (393.4 before); ``scripts/check_views tile`` 6 passed
   * - ``top-1``
     - 4555047
     - detailed placement
     - -128.5
     - -1,103.9
     - not judged
     - not run
     - not run
     - 280 x 420 um, spine logic 13% of the free core
   * - ``top-2``
     - 2f76567
     - detailed placement
     - -62.5
     - -669.3
     - not judged
     - not run
     - not run
     - 280 x 420 um
   * - ``top-3``
     - 23d94d3
     - detailed placement
     - -78.5
     - -334.4
     - not judged
     - 0 (trial route)
     - not run
     - 280 x 420 um, 21,720 movable cells, 4,177 um2
   * - ``bench-1``
     - ca51fae
     - sign-off ``lock,design,bench`` of ``mti``
     - 
     -
     -
     -
     -
     - 333.3 tests per 1,000 cycles, latency 70 cycles
   * - ``ci-1``
     - 758f113
     - CI (``make test``) on a clean clone
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,548 s; bench 333.3 tests per 1,000 cycles,
       latency 70 cycles; mutants pass at both levels
   * - ``top-4``
     - c3b658b (RTL of 07ba8c0)
     - detailed placement
     - -133.9
     - -29,650
     - not run
     - not run
     - not run
     - no scan at the top
   * - ``top-5``
     - c3b658b (RTL of 07ba8c0)
     - detailed placement
     - -202.4
     - -50,840
     - not run
     - not run
     - not run
     - scan stitched, 9 chains
   * - ``top-6``
     - 2bc5653
     - detailed placement
     - -65.7
     - -522
     - not run
     - not run
     - not run
     - 21,885 cells synthesized
   * - ``top-7``
     - 1a11a8d
     - detailed placement
     - -57.6
     - -2,832
     - not run
     - not run
     - not run
     - 21,885 cells synthesized
   * - ``top-8``
     - 1f6a450
     - detailed placement
     - +0.9
     - 0
     - not run
     - not run
     - not run
     - 32,642 instances placed, 4.4% SLVT
   * - ``bench-2``
     - 1a11a8d
     - sign-off ``bench`` of ``mti`` after the last RTL change
     -
     -
     -
     -
     -
     - 14 of 14 items pass, 333.3 tests per 1,000 cycles, latency 70 cycles;
       ``scripts/xcheck`` 11 passed, stack simulation 1 passed
   * - ``bench-3``
     - dbb0144
     - sign-off ``lock,design,bench`` of ``mti`` after the result
       collector's change
     -
     -
     -
     -
     -
     - 14 of 14 items pass, 333.3 tests per 1,000 cycles, latency 71 cycles;
       ``scripts/xcheck`` 11 passed, stack simulation 1 passed; ``mutants``
       alone 2 of 2 (1,560 s)
   * - ``ci-2``
     - d3391a1
     - CI (``make test``) on a clean clone
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,601 s
   * - ``top-10``
     - d3391a1
     - clock tree, global route
     - -11.3
     -
     - +2.0
     - 338
     - not run
     - 3,737 hold buffers, 10.9% SLVT, clk 635.3 ps insertion and 108.1 ps
       skew at SS
   * - ``top-11``
     - ab56810
     - global route on ``top-10``'s tree with two port buffers moved
     -
     -
     -
     - 2
     - not run
     - stopped by GRT-0116 after 15 rounds
   * - ``top-11``
     - ab56810
     - detailed route of the 30-round global route (4 threads, 1 h 34 min)
     - -339.4
     -
     - -119.4
     - 0
     - 0 router violations
     - 986,886 um of wire, 440,272 vias; clk 773.5 ps insertion and
       237.9 ps skew at SS on its extraction
   * - ``top-12``
     - 0fb24a7
     - clock tree, from synthesis on the tile's views of ``tile-views-3``
     - -81.1
     -
     - -28.4
     - not run
     - not run
     - placement +2.9 ps after 1,822 long-net buffers; clk 660.2 ps and
       133.0 ps skew at SS, 11.3% SLVT
   * - ``top-13``
     - a7039e4
     - clock tree on ``top-12``'s placement, macro sinks clustered 20 within
       60 um
     - -69.3
     -
     - -23.1
     - not run
     - not run
     - clk 565.0 ps and 81.7 ps skew at SS, 12.2% SLVT
   * - ``top-14``
     - cdf72e0
     - from synthesis on the mission-mode tile views to global route
     - -41.2
     -
     - +2.6
     - 73
     - not run
     - placement -7.7 ps; clk 564.0 ps and 78.3 ps skew at SS after the
       tree, 2,850 hold buffers, 7.1% SLVT
   * - ``top-14``
     - f0524aa
     - global route of 15 rounds, detailed route (8 threads, 43 min)
     - -358.8
     - -18,653
     - -63.5
     - 122
     - 0 router violations
     - on its own extraction; clk 631.6 ps insertion and 144.8 ps skew at
       SS; 1,008,576 um of wire, 482,326 vias; the ECO stage crashed
   * - ``top-signoff-1``
     - f0524aa
     - ``signoff run`` of a copy of routed ``top-14`` with its final report
       and GDS, before any ECO
     - -352.7
     -
     - -63.5
     -
     - 0 (sampled windows)
     - LVS, equiv, bench, gatesim, routing, power, drc pass (5,150 s);
       slack, electrical (1.789 ns slew), clocks (``hclk`` slew) fail;
       structure, crossings and the IR feed points failed on the
       configuration, fixed since
   * - ``top-14e``
     - 17c9b16
     - ``top-14``'s route through the ECO stage, final report, GDS and
       views
     - -343.0
     - -11,997.5
     - +0.2
     -
     - 0 router violations, but rule faults in the database
     - ECO: 54 slew buffers, 82 resizes, 813 hold buffers, the whole top
       routed again from guides in the ECO's session; clk 627.5 ps and
       142.4 ps at SS
   * - ``top-signoff-2``
     - 17c9b16
     - ``signoff run`` of a copy of ``top-14e``
     - -338.4
     -
     - -8.6
     -
     - fail (corner spacing, V1 enclosure)
     - SIGNOFF FAIL: routing, drc, lvs (3 M2 shapes missing from the GDS)
       fail from the ECO's in-session route; slack, electrical (175 pins),
       clocks (``hclk`` 106.27 ps), ir (VSS 3.11%) open; 7,990 s
   * - ``top-15``
     - 9bf2407
     - ``top-14``'s tree, global route with repair of slew and setup,
       detailed route
     - -79.7
     - -1,033.8
     - -66.4
     - 122
     - 0 router violations
     - repair at global route to -76.2 ps (201 slew buffers, 655 resizes,
       47 buffers, 16 clones); figures on its own extraction, read by the
       ECO stage
   * - ``top-15``
     - 7442a2b
     - ECO stage (clock balance, slew, sizing, hold), its detailed route
       in a session of its own, final report, GDS and views
     - -98.1
     - -266.0
     - -0.5
     -
     - 1 router violation (M3 spacing at tile 1's edge)
     - clk 615.1 ps and 87.9 ps at SS, 412.0 ps and 101.0 ps at FF;
       876 hold buffers; 1,009,762 um of wire
   * - ``top-signoff-3``
     - 7442a2b
     - ``signoff run -j 8 --record`` of ``top-15``, stopped after its
       routing and LVS checks
     - -95.3
     -
     - -13.6
     -
     - not reached
     - routing (25,084 minimum-area faults) and LVS (6 M2 shapes missing
       from the GDS) fail: the ECO's route was written after extraction;
       slack, electrical (94 pins), clocks (21 ``clk`` pins at 95.7 ps),
       ir (VSS 3.11%) open; 1,768 s
   * - ``top-signoff-4``
     - 3fba784
     - ``signoff run -j 12 --only lock,routing,lvs,drc`` of ``top-15``
       with the ECO route written before extraction
     -
     -
     -
     -
     - pass (3 of 3, 236 of 1,176 windows, 2,345 s)
     - LVS passes its own items (the only miss: the pending row
       ``mti:lvs`` had nothing left under it); routing: 1 M3 spacing
       fault at tile 1's edge
   * - ``tile-signoff-5``
     - dbb0144
     - whole ``signoff run`` of ``tile-2``'s build again, since the tile's
       bench reads the top's testbench and the result collector changed
     - +21.3
     - 0
     - +11.6
     - 0
     - 0
     - SIGNOFF PASS with 28 checks, 15.39 mW, latency 71 cycles
   * - ``top-signoff-5``
     - 2df2480
     - ``signoff run -j 8 --record`` of ``top-15`` with the ECO route
       written before extraction, the whole run
     - -95.3
     -
     - -13.6
     -
     - pass (3 of 3, 4,172 s)
     - SIGNOFF FAIL: rtl and levels read the collector's RTL after it
       changed during the run (``rtl`` alone on 2df2480's RTL: 6 of 6);
       routing (1 fault), ir (VSS 3.11%), slack, clocks (95.7 ps at 21
       pins) and electrical (94 pins) open; LVS 7 of 7, 208.46 mW
   * - ``ir-bumps-1``
     - dc48575
     - ``signoff run --only ir`` of ``top-15`` with the VSS bumps moved
       onto the crossings of VSS's M8 and M9 straps (a trial
       configuration, not kept)
     -
     -
     -
     -
     -
     - VSS 1.97% (13.8 mV at vertex bank 0's SRAM), average 4.1 mV
       (10.3 mV before); VDD as before
   * - ``ir-bumps-2``
     - dc48575
     - ``signoff run --only ir`` of ``top-15`` with both rails' bumps over
       their M8 and M9 crossings, as ``signoff/mti.toml`` now gives them
     -
     -
     -
     -
     -
     - pass: VSS 1.97%, VDD 1.77% (1.68% before), against 2.0%
   * - ``top-16``
     - a9081bc
     - rebuilt from synthesis with the collector of dbb0144, through the
       ECO stage (moved ``clk`` leaves, test-mode hold), final, GDS, views
     - -533.1
     -
     - -5.8
     - 165 (M3) at global route
     - 0 router violations
     - 24,842 cells synthesized; clk 662.8 ps and 151.5 ps at SS (gated
       registers left out, see ``top-19`` in ``runs/top.rst``);
       1,029,600 um of wire
   * - ``top-signoff-6``
     - a9081bc
     - ``signoff run -j 10 --record`` of ``top-16``, the whole run
     - -577.2
     -
     - -10.0
     -
     - pass (3 of 3, 3,860 s)
     - SIGNOFF FAIL: slack (fill bus), electrical (101 pins), clocks (1
       pin slew, 1 port skew) open; routing and ir pass but for their
       stale pending rows; LVS 7 of 7, rtl, levels, mutants pass
   * - ``ci-3``
     - 1f4cb79
     - CI (``make test``) on a clean clone
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,442 s
   * - ``ci-4``
     - 8940c47
     - CI (``make test``) on a clean clone
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,650 s
   * - ``ci-5``
     - 3b204bf
     - CI (``make test``) on a clean clone
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,447 s
   * - ``ci-6``
     - cd6fd17
     - CI (``make test``) on a clean clone, beside the top's ECO route
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,882 s
   * - ``ci-7``
     - 94d37fc
     - CI (``make test``) on a clean clone, beside the top's detailed
       route
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,388 s
   * - ``tile-signoff-6``
     - 94f5a62
     - whole ``signoff run -j 4 --record`` of the tile rebuilt by
       ``make tile`` on a new machine (the work folders were lost)
     - +21.3
     - 0
     - +11.6
     - 0
     - 0
     - SIGNOFF PASS, 27 passed in 1,127 s; setup, hold, 15.39 mW, wire
       length and cell area as ``tile-signoff-5``
   * - ``top-17``
     - 94f5a62
     - ``make top`` on the rebuilt tile, the same flow inputs as
       ``top-16``; ECO route running at the session's close
     - -93.4
     -
     - -148.6
     -
     -
     - repeats ``top-16``: flat ``clk`` 567.0 ps and 83.6 ps at SS after
       the tree, 1,014,534 um of detailed route, and on the ECO's
       extraction -93.4 ps, -148.6 ps and ``clk`` 705.9 ps and 227.4 ps;
       global route 2,765 s, detailed route 1,796 s (8 threads)
   * - ``ci-8``
     - 291d48e
     - CI (``make test``) on a clean clone, beside ``top-17``'s global
       route
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,083 s
   * - ``tile-signoff-7``
     - 5d94b67
     - whole ``signoff run -j 4 --record`` of the tile rebuilt by
       ``make tile`` on another new machine (2 h 50 min, 4 threads), with
       the views committed and listed under ``rebuilt``
     - +21.3
     - 0
     - +11.6
     - 0
     - 0
     - SIGNOFF PASS, 28 passed in about 2,250 s (``rebuilt`` 5 of 5);
       the 14 figures in ``runs/signoff.csv`` unchanged
   * - ``ci-9``
     - 5d94b67
     - CI (``make test``) on a clean clone, beside ``top-18``'s global
       route
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,591 s
   * - ``top-18``
     - 5d94b67
     - ``make top`` on the rebuilt tile with the committed views, the same
       flow inputs as ``top-16``, to GDS and views (4 h 23 min, 8 threads)
     - -533.1
     - -3,499.6
     - -5.8
     - 213
     - 0
     - repeats ``top-16`` at every stage read: ``clk`` 566.8 ps and
       80.1 ps at the tree, -37.5 ps after repair at global route,
       1,014,534 um of detailed route, and on the ECO's extraction
       -533.1 ps, -5.8 ps, ``clk`` 662.8 ps and 151.5 ps (gated registers
       left out, see ``top-19``); the fill-bus
       miss traced to the ECO's incremental global route (``runs/top.rst``)
   * - ``top-signoff-7``
     - 6152901
     - ``signoff run -j 10 signoff/mti.toml --record`` of ``top-18``, the
       whole run (84 min)
     - -577.2
     -
     - -10.0
     -
     - pass (3 of 3, 3,349 s)
     - SIGNOFF OPEN: 27 passed; slack (fill bus), electrical (101 pins)
       and clocks (1 pin slew, 1 port skew) open, each on its pending
       row; the same figures as ``top-signoff-6`` to the last digit, and
       ``runs/signoff.csv`` unchanged
   * - ``top-19``
     - e2c90f2
     - ``top-18``'s placement, rebuilt from the tree with the SRAM clock
       trunk split and clock nets on M5 to M7 (``make top-eco
       TOP_WORK=build/mti_trial``, 3 h 23 min), then the final stage's
       commands by hand
     - -31.6
     - -800.7
     - -13.5
     - 482 (296 M6)
     - 0
     - the flow's report after the ECO, read again with the mission
       constraints (``runs/top.rst``): SRAMs 511.2 to 551.5 ps, flat
       ``clk`` 737.9 ps and skew 239.2 ps on the dispatcher's
       ``upper_clock`` branch; 1,017,892 um before the ECO
   * - ``top-19-signoff-partial``
     - e2c90f2
     - ``signoff run -j 8 ... -D top=build/mti_trial/... --only
       parasitics,slack,clocks,electrical,routing,lvs``
     - -31.6
     -
     - -13.5
     -
     - not run
     - SIGNOFF PARTIAL: parasitics, routing, LVS pass; setup -31.6 ps on
       36 endpoints, output setup met, slew 39 pins (worst 0.62 ns),
       port skew 162.3 ps and clock slew 90.0 ps on the ``upper_clock``
       branch
   * - ``pair-signoff-1``
     - 6152901
     - ``signoff run -j 6 signoff/mti_pair.toml --only lock,drc,lvs`` on
       ``top-18``'s pair (3 h 24 min)
     -
     -
     -
     -
     - pass (3 of 3, 0 judged violations in 471 of 2,352 windows,
       12,234 s)
     - SIGNOFF PARTIAL, the pair's layout checks alone: lock, LVS (7 of
       7: 1,560 ports, 0 shorts, 0 of 1,702 nets open, 6,049 s) and DRC
       pass; the run's process reached 26 GB
   * - ``pair-seam-2``
     - e5c9e49
     - ``flow/mti_pair/seam_drc.py`` (``make pair-seam``'s command) on
       ``top-18``'s pair, 17 min
     -
     -
     -
     -
     - fail: 26 markers that only abutment gives
     - a fault of the check: the 26 edge-pair markers (M4.S.5, M5.S.5)
       have no area, and the band pulled apart holds the same ones, but a
       region dropped their boxes; fixed in ``seam_drc.py``
   * - ``pair-seam-3``
     - 8db2230
     - the same check again on ``top-18``'s pair, 21 min
     -
     -
     -
     -
     - pass: abutment adds no marker
     - 7,703 markers in each band, all of the macro's own
   * - ``ci-12``
     - 37b5f79
     - CI (``make test``) on a clean clone, beside ``top-21``'s ECO stage
     -
     -
     -
     -
     -
     - 11 passed, 0 failed in 1,751 s (the pair's bench is new)
   * - ``ci-11``
     - 1c9807a
     - CI (``make test``) on a clean clone
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,267 s
   * - ``ci-10``
     - 07edbcb
     - CI (``make test``) on a clean clone
     -
     -
     -
     -
     -
     - 10 passed, 0 failed in 1,346 s
   * - ``overflow-check-1``
     - 012dd86
     - ``flow/mti/overflow_check.tcl`` on ``top-19``'s global-route reports
     -
     -
     -
     - 178
     -
     - fails as it must: 178 overflow in 178 cells of the main route's
       report
   * - ``top-20``
     - 012dd86 (its tree)
     - ``make top-route TOP_WORK=build/mti_t20``: planned clock tree, 5 um
       SRAM gaps; global route stopped by hand after 30 rounds
     - -155.5 at the tree
     -
     - +0.9 at the tree
     - 96 after 20 rounds
     - not run
     - flat ``clk`` 531.5 ps and 52.0 ps at SS at the tree; overflow at
       the west edge of vertex bank 0; the router took the routing rule
       off ``clock_tiles_1_net`` and restarted its rounds
   * - ``top-21``
     - 012dd86
     - ``make top-route TOP_WORK=build/mti_t21 TOP_CORES=8``, then the
       ECO stage's extraction (its route not finished when recorded)
     - -83.2
     - -7,873.5
     - -100.9
     - 0
     - 33 (Rect Only, on the trunk's double-width wires)
     - first global route without overflow (16 rounds); tree: flat
       ``clk`` 529.2 ps and 61.4 ps at SS; extracted after the detailed
       route: 645.8 ps and 211.3 ps at SS, 442.8 ps and 174.3 ps at FF;
       994,324 um; stages 13 min, 9 min, 36 min, 1 h 27 min
   * - ``pair_dev_function3``
     - 7b3b291
     - ``signoff run -j 3 signoff/mti_pair.toml --only
       lock,design,bench,coverage`` on ``top-18``'s pair and views
     -
     -
     -
     -
     -
     - PARTIAL: design 14 of 14, bench 12 of 12 (``test=seam`` among
       them), lines 99.6%, branches 99.6%, 333.3 tests per 1,000 cycles
   * - ``pair_dev_all1``
     - 7b3b291
     - the pair's run without drc, lvs, mutants and gatesim
     -
     -
     -
     -
     - not run
     - FAIL: 10 checks pass, ``record`` fails (no pair row in
       ``runs/signoff.csv``), 14 open on ``tool:`` rows (no wire to
       extract), 5 N/A; ``mutants`` alone 23 of 30 (``pair_dev_mutants2``)
   * - ``views-dev-1``
     - 4300d2b
     - ``flow/mti/views.tcl`` at SS, TT and FF on ``top-18``'s final
       database in a scratch folder, then ``scripts/check_views top``
     -
     -
     -
     -
     -
     - 12 passed: 960 setup, 960 hold, 4,858 clock-to-output and 4,858
       slew values a corner, none over 10 ps; on ``top-18``'s own views
       10,684 of 11,636 values at SS were over (derates and output wires
       left out)
   * - ``pair-bb-probe-1``
     - cc5f9c1
     - ``signoff run -j 4 --only lvs,drc,levels`` on a scratch copy of the
       pair's configuration without the macro's GDS (11 min 55 s)
     -
     -
     -
     -
     - pass, no markers (713 s)
     - PARTIAL: lvs passes in 2 s with ``mti`` as its LEF pins, levels
       N/A; shows that the ASAP7 decks black-box only a macro without a
       GDS, so the pair keeps its GDS and its hours of drc and lvs
   * - ``top-22``
     - cc5f9c1
     - global route, first attempt from ``top-21``'s placement; stopped
       with signal 8 in ``Opendp::pointOffMacro`` at the clock's balancing
     -
     -
     -
     -
     - not run
     - the tree as ``top-21``'s (529.2 ps, 61.4 ps at SS); first global
       route 696.7 ps and 204.5 ps at SS
   * - ``top-22``
     - 20d0b34
     - global route, second attempt (1 h 5 min); stopped in
       ``post_global_route.tcl`` (``SDC_FILE`` unset)
     - -108.8
     - -73,846
     - -15.4
     - 0
     - not run
     - repair read the tree's port delays, 125 ps early; balanced clock
       678.6 ps and 91.5 ps at SS
   * - ``top-22``
     - dac6442
     - global route (1 h 13 min 41 s), clock balanced again on its
       parasitics, setup and hold repaired there
     - -270.2 (``rst_n``, a constraint left by the test modes' repair),
       -134.3 (``scan_out[6]``)
     -
     - -10.0
     - 0
     - not run
     - flat ``clk`` 650.8 ps and 97.4 ps at SS, 428.8 ps and 67.1 ps at FF
   * - ``top-22``
     - dac6442
     - detailed route (41 min 47 s), extracted before the ECO
     - -140.1
     - -11,036.5
     - -20.4
     - 0
     - 0 router violations
     - flat ``clk`` 614.8 ps and 123.3 ps at SS, 400.3 ps and 80.4 ps at
       FF; 43 pins over the slew limit
   * - ``top-22``
     - 4a2383e
     - ECO stage (880 threshold swaps, no wire changed) and final stage,
       after two stopped forms (wires lost, then a name unescaped)
     - -89.8 (the flow's estimate)
     - -2,731.0
     - -20.4
     - 0
     - in ``top-signoff-8``
     - the first ECO form took the wires off 1,977 nets and was run again
   * - ``ci-13``
     - 39cdcc6
     - clean-clone CI (``.ci/run``)
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,284 s
   * - ``handoff-top-22``
     - 4a2383e
     - ``make handoff HANDOFF_RUN=top-22`` on ``top-22``'s final build
     -
     -
     -
     -
     -
     - 22 of 22 checks passed (LEF pins on drawn metal, keep-out, Liberty
       and netlist pins, fill pins abut); its first run, on the ECO's first
       form, failed the LEF pins check with five connected output ports
       without metal, which found the 1,977 unwired nets
   * - ``ci-14``
     - 91e3a67
     - clean-clone CI (``.ci/run``), beside the top's sign-off run
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,702 s
   * - ``flat-timing-top-22``
     - 0fd9103
     - ``scripts/flat_timing --jobs 2`` on ``top-signoff-8``'s netlist and
       parasitics with ``tile-signoff-7``'s
     - -72.5
     -
     - -13.7 (FF)
     -
     -
     - 8 passed, 7 failed: ``clk`` 655.1 ps and 134.3 ps at SS, 508.7 ps
       and 104.2 ps at TT, 426.1 ps and 90.0 ps at FF (skew passes at FF
       alone); hold -9.3 ps at SS and -8.5 ps at TT
   * - ``top-signoff-8``
     - 4a2383e
     - ``signoff run -j 13 signoff/mti.toml --record`` on ``top-22`` (45
       minutes)
     - -65.0
     - 
     - -12.7 (FF)
     - 0
     - pass (3 of 3, 2,677 s)
     - SIGNOFF FAIL: 27 pass (LVS, DRC, routing, rebuilt, levels, goals,
       power 216.66 mW); ir fails (VSS 2.04% against 2.0%); slack, clocks
       (port skew 54.5 ps, clk slew 85.3 ps at TT) and electrical (40
       slew pins at SS) open
   * - ``views-top-22``
     - 1f08cb9
     - ``scripts/check_views top`` on ``views/mti`` (``top-22``) against
       ``top-signoff-8``'s netlist and parasitics
     -
     -
     -
     -
     -
     - 12 passed: 11,636 values a corner (960 setup, 960 hold, 4,858
       clock-to-output, 4,858 output slew), 0 over 10 ps, worst 0.0 ps;
       the check and the views' generator time the ports the same way
   * - ``pair-seam-4``
     - 9bf193e
     - ``make pair`` then ``make pair-seam`` on ``top-22``'s GDS and
       abstract (4 threads, 25 minutes)
     -
     -
     -
     -
     - seam PASS (7,695 markers in the abutted band and in the band
       pulled apart, none added by abutment)
     - 142 of 142 fill pins meet on the seam, 13 VDD and 13 VSS straps
       joined; the pair's sign-off run was not made
   * - ``ci-15``
     - 9bf193e
     - clean-clone CI (``.ci/run``)
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,544 s
   * - ``ci-16``
     - fe70968
     - clean-clone CI (``.ci/run``), beside the top's global route
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,026 s
   * - ``tile-signoff-8``
     - ca58e79
     - whole ``signoff run -j 4 --record`` of the tile rebuilt by
       ``make tile`` from an empty build folder on another new machine
       (1 h 19 min, 4 threads)
     - +21.3
     - 0
     - +11.6
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; the five views byte-equal to
       ``views/mti_tile``; the 14 figures in ``runs/signoff.csv``
       unchanged
   * - ``top-23``
     - fe70968
     - clock tree (4 min) on the rebuilt placement (``top-21``'s, sha1
       b8b7553a), every tree buffer and clock gate SLVT
     - +8.5
     -
     - +1.3
     -
     - not run
     - flat ``clk`` 462.4 ps and 49.2 ps at SS, 321.8 ps and 52.3 ps at FF
   * - ``top-23``
     - fe70968
     - global route with the clock's balancing and repair (47 min)
     - -191.0 (``rst_n``, a constraint left by the test modes' repair),
       -119.5 (``res_ready`` into ``result_collector.output_q[109]``)
     -
     - -3.7
     - 0
     - not run
     - the latest group's floor 590.9 ps (675.9 ps on ``top-22``); flat
       ``clk`` 553.9 ps and 54.5 ps at SS, 402.2 ps and 74.4 ps at FF
   * - ``top-23``
     - fe70968
     - detailed route (22 min), extracted before the ECO
     - -97.3
     - -11,301.1
     - -45.7
     - 0
     - 0 router violations
     - flat ``clk`` 520.5 ps and 70.3 ps at SS, 368.0 ps and 70.2 ps at
       FF; 1,001,459 um of wire
   * - ``top-23``
     - ca58e79
     - ECO stage (3 min: 408 swaps for setup, 9 for slew, 70 for hold; no
       wire changed) and final stage (16 min)
     - -79.2 (the flow's estimate)
     - -6,901.3
     - -34.3
     - 0
     - in ``top-signoff-9``
     - 39,455 of 39,455 wired nets kept; 11 slew pins left
   * - ``top-signoff-9``
     - c35d79e
     - ``signoff run -j 13 signoff/mti.toml --record`` on ``top-23`` (23
       minutes)
     - -103.5
     -
     - -15.6 (SS)
     - 0
     - pass (3 of 3, 1,253 s)
     - SIGNOFF OPEN: 27 pass (LVS, DRC, routing, rebuilt, levels, goals,
       power 215.54 mW); port skew passes; open: slack (output setup
       passes at +5.5 ps), electrical (11 slew pins at SS), clocks (clk
       slew 85.2 ps at TT, 3 pins), ir (VSS 2.03%)
   * - ``pair-seam-5``
     - ca58e79
     - ``make pair`` then ``make pair-seam`` on ``top-23``'s GDS and
       abstract (4 threads)
     -
     -
     -
     -
     - seam PASS (7,689 markers in the abutted band and in the band
       pulled apart, none added by abutment)
     - 142 of 142 fill pins meet on the seam, 13 VDD and 13 VSS straps
       joined
   * - ``flat-timing-top-23``
     - c35d79e
     - ``scripts/flat_timing --jobs 2`` on ``top-signoff-9``'s netlist and
       parasitics with ``tile-signoff-8``'s
     - -98.6
     -
     - -35.2 (FF)
     -
     -
     - 11 passed, 4 failed: ``clk`` 554.9 ps and 77.9 ps at SS, 442.6 ps
       and 66.6 ps at TT, 391.5 ps and 76.1 ps at FF, all within 595 ps
       and 100 ps; setup passes at TT and FF; hold -28.4 ps at SS and
       -31.6 ps at TT, all on ``req_data[60]``
   * - ``views-top-23``
     - c35d79e
     - ``scripts/check_views top`` on ``views/mti`` (``top-23``) against
       ``top-signoff-9``'s netlist and parasitics
     -
     -
     -
     -
     -
     - 12 passed: 11,636 values a corner, 0 over 10 ps, worst 0.0 ps; the
       check and the views' generator time the ports the same way
   * - ``handoff-top-23``
     - c35d79e
     - ``make handoff HANDOFF_RUN=top-23`` on ``top-23``'s final build
     -
     -
     -
     -
     -
     - 22 of 22 checks passed
   * - ``top-24``
     - 9f2cff0 with the taps held (not kept)
     - clock tree, then global route stopped at the clock's balancing;
       ``top-23``'s placement, the trunk, halves and taps FIRM at their
       planned places
     - +5.5 (tree)
     -
     - +2.8 (tree)
     -
     - not run
     - tree 454.6 ps and 64.0 ps at SS; first global route: gated mean
       584.5 ps (521.7 ps on ``top-23``), floor 662.2 ps (590.9 ps), so
       the flat insertion would miss 595 ps; stopped
   * - ``scan-shift-top-23``
     - 9f2cff0
     - ``scripts/scan_shift top`` and ``scripts/scan_shift tile`` on
       ``top-23``'s and ``tile-signoff-8``'s netlists
     -
     -
     -
     -
     -
     - top 19 of 19 (2,310 s), tile 9 of 9: every chain shifts its length
       with 0 unknown after the flush
   * - ``floorplan-top-23``
     - 9f2cff0
     - ``scripts/check_floorplan top`` on ``top-23``'s final database with
       the tile's
     -
     -
     -
     -
     -
     - 7 passed, 1 failed: placed cells in all 367,360 against 240,000
       planned (1.53 times, at most 1.5; 8 x 41,203 in the tiles and
       37,736 in the top)
   * - ``pair-signoff-2``
     - 7f6903a
     - ``signoff run -j 12 signoff/mti_pair.toml --record`` on the pair of
       ``top-23`` (73 minutes; a first start stopped when its mutants
       step's Yosys ran out of memory beside the flat timing)
     -
     -
     -
     -
     - pass (3 of 3, 4,212 s); LVS 7 of 7 (2,744 s)
     - SIGNOFF FAIL: 13 pass (lock, LVS, DRC, bench 12 of 12, gatesim,
       coverage, equiv, crossings, macros); mutants fails (23 of 30
       against 85%, no row then; now listed); levels open with the macro;
       timing, parasitics, power, IR, size and placement on ``tool:`` rows
   * - ``ci-17``
     - 7f6903a
     - clean-clone CI (``.ci/run``), beside the pair's drc; a first start
       beside the pair's mutants step was stopped for memory
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,075 s
   * - ``signoff-1a``
     - 7d61f92
     - ``make signoff`` from a clean clone and an empty build folder,
       stopped at the top's final stage after 1 h 43 min
     -
     -
     -
     -
     - not run
     - the tile built in 1 h 31 min beside the top's stages to the ECO
       (1 h 36 min); under the recipe's ``-j 2`` the flow's own make merged
       the top's GDS before writing the DEF that it reads, so the run
       failed there (fixed in b8c1a5c by ``-j 1`` on the flow's make)
   * - ``pair-tool-rows-2``
     - 559c185
     - ``signoff run signoff/mti_pair.toml --only
       size,placement,routing,parasitics,power,ir`` on ``top-23``'s pair,
       the ``tool:`` rows tried again
     -
     -
     -
     -
     -
     - the same stops as before: no routed net to extract, no standard
       cell to size, ZeroDivisionError in the utilization figure
   * - ``pair-mutants-probe-1``
     - 95e636d, f318bec
     - ``pair-signoff-2``'s mutated netlist built again around the new pair
       bench and corner set, each survivor run by hand
     -
     -
     -
     -
     -
     - 19, 95 and 28 caught (25 of 30 and 20 of 20 by this count); 3, 7
       and 12 change no output by reading; 9 keeps a clock gate open; 6
       showed once in 2,304 deep cancellations (``runs/pair-1.rst``)
   * - ``top-25p``
     - 3d62a7f (3 threads, not kept)
     - placement, timed with ideal clocks on placement parasitics
     - +1.8
     - 0.0
     -
     -
     - not run
     - ``res_ready`` into the output register +58.4 ps and ``res_data``
       +175.2 ps (``top-23``'s placement read the same way: +6.1 ps and
       +4.6 ps); no cell in the SRAM span (2,956)
   * - ``top-25``
     - 3d62a7f
     - global route, stopped in the repair after the clock's balancing
     - -467.5
     -
     -
     -
     - not run
     - tree 462.7 ps and 59.1 ps at SS; first global route gated mean
       551.7 ps, latest 684.5 ps, floor 674.4 ps (``top-23``: 590.9 ps);
       balanced 684.5 ps and 163.0 ps
   * - ``gr-diag-top-25``
     - 3d62a7f
     - a plain global route of ``top-25``'s tree database, 3 threads
     - -327.6
     -
     -
     -
     - not run
     - latest: SRAM banks 0, 4, 1, 5 at 787 to 800 ps, whose row 1 branch
       buffer the SRAM span's blockage put in the east strip; the result
       port's gates not among the 15 latest
   * - ``top-26``
     - b8c1a5c with the result port's placement (3 threads, not kept)
     - global route, stopped after the clock's balancing
     - -311.7
     -
     -
     -
     - not run
     - with the port on its own tap: tree 469.9 ps and 60.6 ps at SS;
       first global route floor 593.5 ps, median 564.8 ps; balanced
       672.3 ps and 149.4 ps. On the row's tap: floor 623.0 ps, median
       484.7 ps
   * - ``gr-diag-top-26``
     - as ``top-26``
     - a plain global route of ``top-26``'s tree database, 3 threads
     - -330.2
     -
     -
     -
     - not run
     - latest clock pins 611.2 ps, spine registers only; the stage's
       672.3 ps group not found
   * - ``ci-18``
     - 5f56aaa
     - clean-clone CI (``.ci/run``), beside ``signoff-1``'s builds and a
       3-thread top trial
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,192 s
   * - ``top-27``
     - b8c1a5c
     - the top built by ``signoff-1``: routed, ECO, final (8 threads)
     - -102.8
     - -11,180
     - -23.2 (FF)
     - 0
     - 3 of 3
     - ``top-23``'s flow with a 20 ps hold margin on the clk inputs at
       global route (backed out in 68f1c87): global route balanced
       582.3 ps and 81.2 ps at SS, identical to ``top-23`` until the
       margin's repair (1 hold buffer); 258 ECO swaps; 37,800 cells in
       the top
   * - ``signoff-1``
     - b8c1a5c
     - ``make signoff`` in one piece from a clean clone and an empty
       build folder (``runs/top.rst``)
     - -102.8
     -
     - -23.2 (FF)
     - 0
     - pass
     - tile SIGNOFF PASS; top SIGNOFF FAIL (levels, power and IR found no
       tile report, ``rebuilt`` differs from ``top-23``'s views); pair SIGNOFF FAIL on levels (the top's report says FAIL), mutants open at 25 of 30, LVS and DRC pass; 4 h 08 min in all
   * - ``ci-19``
     - 68f1c87
     - clean-clone CI (``.ci/run``), beside the pair's DRC in ``signoff-1``
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,234 s
   * - ``bench-4``
     - 0f9a82a, 7b77efe
     - macro bench, 11 runs, with ``stall_release`` and the check against transfers on consecutive edges
     -
     -
     -
     -
     -
     - fails ``stall_release`` and ``backpressure`` on the RTL before 7b77efe; 11 of 11 after it, 333.3 tests per 1,000 cycles, 71 cycles; pair bench 9 of 9
   * - ``ci-20``
     - 592ff4c
     - clean-clone CI (``.ci/run``), beside ``top-28``'s build
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,264 s
   * - ``top-28``
     - 592ff4c
     - routed, ECO, GDS, views (tile 4 threads beside the top's 8, from an empty build folder)
     - -375.9
     - -3,982
     - -45.4
     - 0
     - 2 (M6 short)
     - 36,143 cells in the top, 72% of the core with the macros; clock 716.0 ps and 181.5 ps at SS after the ECO; 2 h 27 min
   * - ``gr-diag-top-28``
     - 592ff4c
     - first global route of ``top-28``'s tree by hand, clock walked from the pin
     -
     -
     -
     - 0
     -
     - trunk 100.9 to 295.2 ps (placement: 159.0 ps); flat 721.4 ps; without the trunk's rule 909.2 ps (``gr-diag-top-28b``)
   * - ``gr-diag-top-23``
     - c310250
     - ``top-23``'s flow and RTL rebuilt through the tree (8 threads), then the same first global route
     -
     -
     -
     - 0
     -
     - repeats ``top-23``'s 835 strays, 34 copies and taps; trunk 102.6 to 142.9 ps; flat 607.8 ps
   * - ``t29``
     - 592ff4c with the old output-gate structure
     - placement and tree, first global route (not kept)
     -
     -
     -
     - 0
     -
     - 667 strays, 26 copies; flat 815.5 ps at the first route
   * - ``tile-signoff-9``
     - 592ff4c
     - whole ``signoff run`` of the tile rebuilt byte-equal
     - +21.3
     - 0
     - +11.6
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, 1,287 s
   * - ``top-signoff-10``
     - 3125b89
     - whole ``signoff run`` of ``top-28``
     - -375.9
     -
     - -45.4 (FF)
     - 0
     - 2
     - SIGNOFF FAIL: 24 pass; routing, drc, lvs (one short), record fail; slack, electrical (170 slew pins), clocks (port skew 101.9 ps), ir (2.53%) open; 221.5 mW
   * - ``test-clocks-top-28``
     - 3125b89
     - OpenSTA on ``top-signoff-10``'s netlist and parasitics, paths between ``hclk`` and ``clk`` in shift and capture
     - +4,054.7
     -
     - +4,595.1
     -
     -
     - with ``hclk`` raised with ``clk``: hold -404.9 ps at SS, -322.8 ps at FF
   * - ``flat-timing-top-28``
     - 3125b89
     - ``scripts/flat_timing`` on ``top-signoff-10`` and ``tile-signoff-9``
     - -375.9
     -
     - -47.1 (FF)
     -
     -
     - 4 passed, 11 failed; 760.6 ps and 194.5 ps at SS
   * - ``handoff-top-28``
     - 3125b89
     - ``make handoff`` and its four fault cases
     -
     -
     -
     -
     -
     - pass
   * - ``views-top-28``
     - 3125b89
     - ``scripts/check_views top`` on ``top-signoff-10``'s netlist and parasitics
     -
     -
     -
     -
     -
     - 11,636 values a corner at SS, TT and FF, none over 10 ps
   * - ``scan-shift-top-28``
     - 3125b89
     - ``scripts/scan_shift top`` on ``top-28``'s routed netlist
     -
     -
     -
     -
     -
     - 19 of 19 in 2,931 s
   * - ``gr-diag-top-28c``
     - 630984a
     - ``gr-diag-top-28`` with the trunk's nets at six times the spacing on M4 and M5
     -
     -
     -
     - 0
     -
     - trunk's net 25 ps; flat 486.2 ps and 108.3 ps at SS at the first route (721.4 ps without the rule)
   * - ``ci-21``
     - 630984a
     - clean-clone CI (``.ci/run``), beside the pair's sign-off
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,265 s
   * - ``pair-signoff-3``
     - 3125b89
     - whole ``signoff run`` of the pair assembled from ``top-28``
     -
     -
     -
     -
     - 0
     - SIGNOFF FAIL on levels alone (the macro's report says FAIL); 14 pass, LVS and DRC among them; mutants 25 of 30 and 20 of 20; 4,889 s
   * - ``top-29``
     - 932e525 with ``MTI_TRUNK_HIGH=1``
     - route stage on ``top-28``'s tree, global route and three rounds of the detailed route (trial, stopped, not kept)
     - -143.6
     -
     - -13.6
     - 0
     - not run
     - clock 497.4 ps and 134.3 ps at SS at the end of the stage (``top-28``: 757.4 ps and 148.6 ps)
   * - ``ci-22``
     - 989a7fc
     - clean-clone CI (``.ci/run``), beside ``top-29``'s detailed route
     -
     -
     -
     -
     -
     - 11 of 11 passed in 1,235 s
   * - ``stops-top-28``
     - 9a09c49
     - ``flow/mti/clock_budget.py`` on ``top-28``'s global-route log and
       ``flow/common/route_clean.py`` on its detailed router's report
     -
     -
     -
     -
     - 2
     - both stops fail: 757.4 ps and 148.6 ps at SS over 595 ps and 100 ps;
       2 Short violations left
   * - ``top-30``
     - between 78bb706 and 9a09c49
     - four starts of the route stage on ``top-28``'s tree, stopped at global
       route (two by hand, two by EST-0104 in the last balancing)
     -
     -
     -
     -
     - not run
     - with the far register moved: balanced 450.7 ps and 67.0 ps at SS,
       after the flow's repairs 499.1 ps and 142.4 ps (clock cells free)
   * - ``top-30``
     - between 78bb706 and 9a09c49
     - route stage with the clock's cells FIRM through the flow's repairs
       alone (GR 31 min, DR 29 min), ECO and final (not kept)
     - +0.4 (the flow's estimate after the ECO)
     -
     - -5.6
     - 0
     - 0 router violations
     - end of the global-route stage 450.7 ps and 95.2 ps at SS; extracted
       417.8 ps and 95.0 ps at SS, 286.9 ps and 72.5 ps at FF
   * - ``ci-23``
     - 9a09c49
     - clean-clone CI (``.ci/run``), beside ``top-31``'s detailed route
     -
     -
     -
     -
     -
     - 12 of 12 passed in 1,133 s, the flow's stops on their fault cases
       among them
   * - ``top-31``
     - 9a09c49
     - global route with the clock's balancing, the clock's cells FIRM from
       the first balancing to the end of the stage (32 min)
     - -101.1 (``rst_n``'s bound), -81.1 (``scan_out[5]``), -15.4
       (``fill_out_data[6]``)
     -
     - +5.0
     - 0
     - not run
     - first route 486.2 ps and 108.3 ps at SS; balanced, after the repairs
       and at the end 450.7 ps and 67.0 ps at SS, 308.2 ps and 63.0 ps at
       FF; ``clock_budget`` PASS
   * - ``top-31``
     - 9a09c49
     - detailed route (25 min), extracted before the ECO
     - -51.0 (``skid_q[86]``)
     -
     - -6.9
     - 0
     - 0 router violations; ``route_clean`` PASS
     - flat ``clk`` 417.5 ps and 71.0 ps at SS, 285.8 ps and 66.2 ps at FF;
       1,014,277 um of wire
   * - ``top-31``
     - 9a09c49
     - ECO stage (3 min: 153 swaps, 6 for slew and 2 for hold; no wire
       changed) and final stage (13 min)
     - -3.3 (the flow's estimate)
     -
     - -6.0
     - 0
     - in ``top-signoff-11``
     - 35,232 of 35,232 wired nets kept; 37 slew pins left in the flow's
       count
   * - ``tile-signoff-10``
     - 9a09c49
     - ``signoff run -j 4 signoff/mti_tile.toml`` on the tile (unchanged
       since ``tile-2``; 1,191 s)
     - +21.3
     -
     - +11.6
     - 0
     - pass (3 of 3)
     - SIGNOFF PASS, 29 passed
   * - ``top-signoff-11``
     - 9a09c49
     - ``signoff run -j 12 signoff/mti.toml`` on ``top-31`` (1,660 s)
     - -11.1 (``res_data[110]``)
     -
     - -6.0 (FF)
     - 0
     - pass (the rules; 0 violations)
     - SIGNOFF FAIL: 24 pass; routing, IR, DRC, LVS and clocks fail only on
       their pending rows, which nothing failed under any more, and record
       on the figures that moved; open: slack, electrical (21 slew pins at
       SS, worst 348.2 ps)
   * - ``top-signoff-12``
     - 9a09c49
     - ``signoff run -j 12 signoff/mti.toml`` on ``top-31`` again, with the
       pending rows and ``runs/signoff.csv`` brought up to date (1,481 s)
     - -11.1 (``res_data[110]``)
     -
     - -6.0 (FF)
     - 0
     - pass
     - SIGNOFF OPEN: 30 pass (routing, DRC, LVS, IR 1.94%, clocks with port
       skew 25.5 ps, power 212.4 mW, mutants 29 of 30 and 18 of 20,
       record); open: slack (setup -0.04 ps inside, -11.1 ps at the outputs
       at SS; hold -1.0 ps at SS, -6.0 ps at FF), electrical (21 slew pins
       at SS, worst 348.2 ps)
   * - ``flat-timing-top-31``
     - 9a09c49
     - ``scripts/flat_timing`` on ``top-signoff-11``'s netlist and parasitics
       with ``tile-signoff-10``'s (6 minutes)
     - -49.0 (``scan_in[1]`` into ``tiles[1].tile``)
     -
     - -11.58 (FF)
     -
     -
     - 11 passed, 4 failed: ``clk`` 448.6 ps and 81.6 ps at SS, 352.4 ps and
       73.0 ps at TT, 304.7 ps and 72.2 ps at FF, all within 595 ps and
       100 ps; setup passes at TT and FF; hold -6.16, -1.23 and -11.58 ps
   * - ``views-top-31``
     - 9a09c49
     - ``scripts/check_views top`` on ``views/mti`` (``top-31``) against
       ``top-signoff-11``'s netlist and parasitics
     -
     -
     -
     -
     -
     - 12 passed: 11,636 values a corner at SS, TT and FF, none over 10 ps
   * - ``test-clocks-top-31``
     - 9a09c49
     - OpenSTA on ``top-signoff-11``'s netlist and parasitics, paths between
       ``hclk`` and ``clk`` in shift and capture
     - +4,349.2
     -
     - +4,881.9
     -
     -
     - with ``hclk`` raised with ``clk``: hold -118.1 ps at SS, -104.5 ps at
       FF (``counters.snapshot[8]``)
   * - ``handoff-top-31``
     - 9a09c49
     - ``make handoff HANDOFF_RUN=top-31`` and its four fault cases
     -
     -
     -
     -
     -
     - 22 of 22 pass and each fault case fails as it should; chains 0 to 3
       5,718 or 5,719 stages, 4 to 7 4,926 or 4,927, 8 57
   * - ``floorplan-top-31``
     - 9a09c49
     - ``scripts/check_floorplan top`` on ``top-31``'s placement and final
       database
     -
     -
     -
     -
     -
     - placement 7 of 7 pass; final: placed cells in all fail (363,040
       against 240,000 x 1.5), the rest pass; SLVT 10.2%
   * - ``scan-shift-top-31``
     - 9a09c49
     - ``scripts/scan_shift top`` on ``top-31``'s routed netlist
     -
     -
     -
     -
     -
     - 19 of 19 in 2,778 s
   * - ``ci-24``
     - 5221ab9
     - clean-clone CI (``.ci/run``), beside ``pair-signoff-4``
     -
     -
     -
     -
     -
     - 12 of 12 passed in 1,180 s
   * - ``pair-signoff-4``
     - 93af8ed
     - whole ``signoff run -j 12 signoff/mti_pair.toml`` of the pair
       assembled from ``top-31`` (4,649 s)
     -
     -
     -
     -
     - 0
     - SIGNOFF OPEN: 14 pass, LVS 7 of 7 and DRC 3 of 3 among them;
       ``levels`` open with the macro's OPEN run; mutants 25 of 30 and 20
       of 20; the rest on ``tool:`` rows

``top-1`` and ``top-2`` read tile views written from the tile's clock-tree
database (``4_cts.odb`` with placement parasitics) because the routed tile
was not finished when the top started. ``top-3`` reads the routed views of
``tile-1``.
