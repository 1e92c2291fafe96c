top-back-1: clock tree and routing of the top
=============================================

The back end ran on the lead's scan-stitched placement ``mti_t6`` (8,062
scan flops, 121 clock gates, commit 1a11a8d), copied into its own work
folder, with the frozen views of ``tile-1``. Each stage ran alone on 4
threads.

Clock tree
----------

The stock tree builder put the 8 tiles and the 121 clock gates on one macro
tree and balanced them by estimate, and hung the 331 free-running registers
behind a chain of 13 delay buffers. On the ``top-3`` placement that gave
667 ps of insertion and 212 ps of flat skew at the slow corner. The clock
gates, at x1, took 95 ps each with 125 ps of output slew and arrived
between 267 and 507 ps, and an SRAM pin tapped off a leaf came 100 ps after
the registers because of its 25 fF at the end of a long wire.

The flow now upsizes the gates to x4, takes the SRAMs' clock pins off
``clk`` before the tree and hangs them after it on the register tree's
delay chain through a trunk buffer and a buffer at each pin. It then
delays every tile, SRAM and clock gate that arrives more than half a buffer
ahead of the spine's mean, the tiles by their own latency from the tile's
Liberty view (204 ps at the slow corner) and the SRAMs 30 ps early to help
their 50 ps hold.

::

   post_cts: 10 SRAM clock pins on delaynet_93_clk at 300.6 ps
   post_cts: round 1, 81 delay buffers toward 522.9 ps
   post_cts: round 2, 9 delay buffers toward 522.9 ps
   clock_report: cts slow registers   339 pins, mean  533.8 ps,  524.9 to  547.2 ps
   clock_report: cts slow gated      7666 pins, mean  529.8 ps,  499.8 to  569.3 ps
   clock_report: cts slow srams        10 pins, mean  499.7 ps,  473.7 to  517.4 ps
   clock_report: cts slow tile_pins     8 pins, mean  321.4 ps,  309.5 to  329.3 ps
   clock_report: cts slow tiles         8 pins, mean  525.4 ps,  513.5 to  533.3 ps
   clock_report: cts slow flat insertion 569.3 ps, skew 95.6 ps
   clock_report: cts fast flat insertion 342.4 ps, skew 59.1 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk`` at the slow corner
     - Stock tree (``top-3``)
     - ``top-back-1``
   * - Spine registers, mean
     - 540 ps
     - 530 ps
   * - SRAM pins
     - 559 to 667 ps
     - 474 to 517 ps
   * - Tile pins
     - 261 to 301 ps
     - 310 to 329 ps
   * - Tile registers (pin and 204 ps)
     - 465 to 505 ps
     - 514 to 533 ps
   * - Flat insertion
     - 667 ps
     - 569 ps
   * - Flat skew
     - 212 ps
     - 96 ps

The fast corner gives 342 ps of insertion and 59 ps of skew. The tile pins
sit 321 ps into the tree, 21 ps over the top's share of 300 ps, because
the frozen tile's own latency is 204 ps rather than the planned 250 ps. The
balancing reads the latency from the tile's view, so a rebuilt tile moves
its pins earlier by the difference.

After the tree the constraints are read again, so that the port budgets
count from the registers' mean arrival. Repair then ended at -35.3 ps of
setup and -1.4 ps of hold, with 6,290 hold buffers for 4,014 endpoints,
mostly SRAM inputs and scan inputs between clock groups. A first run with
a 15 ps hold margin found 6,436 endpoints and stopped at the resizer's
buffer limit (RSZ-0060) after 34 minutes, so the margin is now 5 ps and the
limit 40% of the instances. Setup repair works on the worst tenth of the
failing endpoints, because at 100% it spent 20 minutes on the rest while
the worst, a clock-gate enable in the collector, stayed at -37 ps. The
stage took 16.6 minutes, 13 of them in repair.

Global route
------------

The first global route did not converge. Its overflow fell from 5,101 at
the fifth congestion iteration to 2,481 at the tenth and 1,694 at the
fifteenth, at about 90 s an iteration after 10 minutes of pin access, and
was stopped there. Two places account for it::

   violation type: Horizontal congestion
           comment: capacity:6 usage:9 overflow:3
           bbox = (125.4000, 167.0100) - (125.9700, 167.5800) on Layer -
   violation type: Vertical congestion
           srcs: net:res_ready
           comment: capacity:0 usage:1 overflow:1

About 700 of the overflow is horizontal, in the spine between x = 120 and
150 um and y = 100 and 220 um, where the SRAM columns block M1 to M4 and
the hold buffers of the SRAM inputs crowd the pin edges. About 1,000 is
vertical over the west tile column, where ``res_ready``, ``ray_data`` and
other west ports detour out of their channels. Each west channel carries
212 port pins and 205 to 230 cells over 91.6 um.

A second global route, with ten congestion iterations and congestion
allowed on the command line to reach the timing at global route, took the
same 10 minutes of pin access and then, after its ten iterations, began to
take the tree's non-default rules off clock nets one at a time, each time
starting ten iterations again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: dispatcher.upper_clock
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_result_collector.tiles\[3\].entries\[3\].result_clock

It was stopped after 35 minutes, so no slack at global route exists yet.

Not run
-------

Detailed route, fill, extraction, the final report, the GDS merge with the
tile's GDS and the views were not reached, so there is no DRC count, no
extracted slack and no ``mti_*.lib`` or ``mti.lef`` from this flow yet. The
hooks for those stages (``pre_final_report.tcl``, ``post_final_report.tcl``
and ``views.tcl``) have not run on the top.

The congestion needs work before the next route. The hold buffers at the
SRAM inputs could be held off the SRAM pin edges, or the SRAMs clocked
earlier still, and the west ports need more room in the channels or fewer
detours. The clock gates' enable paths in the collector (-35 ps at the
tree) are the worst setup paths, because each gate is clocked at the root
of its branch, about 100 ps ahead of the registers that drive its enable.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Result
   * - Clock tree and repair
     - 16.6 min
     - setup -35.3 ps, hold -1.4 ps, skew 95.6 ps (slow)
   * - Global route, first
     - 33 min, stopped
     - overflow 1,694 at iteration 15
   * - Global route, congestion allowed
     - 35 min, stopped
     - still removing overflow
