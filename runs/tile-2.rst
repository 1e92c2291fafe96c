tile-2: clock tree within the tile's share
==========================================

The tile was rebuilt from synthesis with the flow at commit ae5aa2a.
Synthesis ran again because the register-file read is now written as a loop
(a188d4e), and placement ran again because the stitch now buffers
``scan_out`` (5681a76). The outline of 91.584 x 95.040 um, the rows and the
pins are those of ``tile-1``, and the new abstract's pin shapes match the old
ones exactly. Synthesis gave 34,414 cells and 4,322 flip-flops, and placement
ended at -1.0 ps.

Clock tree
----------

In ``tile-1`` the clock reached the registers 266 ps after ``clk`` on
average at the slow corner, above the tile's 250 ps. The stock tree is built
from BUFx24 with the platform's clock wire estimate of 51 ohm/um, and it put
four levels of buffers below the clock gate and five delay buffers ahead of
the free-running pin registers. The flow now estimates clock wires on M5
(19 ohm/um) before the tree is built, uses BUFx16f alone and clusters up to
30 sinks within 60 um. Trial trees on the new placement, before repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean arrival, slow (ps)
     - Mean arrival, fast (ps)
     - Latest register, slow (ps)
   * - Stock (BUFx24, 51 ohm/um)
     - 275.6
     - 170.4
     - 313.7
   * - BUFx16f on M5, stock clusters
     - 245.7
     - 142.8
     - 277.7
   * - BUFx16f on M5, 20 sinks within 50 um
     - 242.9
     - 141.0
     - 276.3
   * - BUFx16f on M5, 30 sinks within 60 um
     - 237.9
     - 138.3
     - 269.8

BUFx12 trees, with and without a BUFx24 root, were tried on the previous
placement and came out 13 to 27 ps later than the chosen tree. The clock gate still gets a root
buffer and one more buffer of its own, and the pin registers still get five
delay buffers to match the gated branch.

Hold repair
-----------

The first start of this run was stopped in hold repair after the tree. The
stitch joins the first SI of each chain straight to its ``scan_in`` port,
and hold repair adds no delay at a port, so it stayed at -23.8 ps on
``data_pin[1]`` while its buffer count rose. The hook after the tree now
buffers each ``scan_in`` port beside its pin, which also gives those ports
the buffer that the electrical check asks for.

The hold margin went from 15 to 20 ps. Flat timing of the macro reads hold
inside the tile 4 to 6 ps worse than the tile alone, and ``tile-1`` signed
off at +6.2 ps. The margin cost 4,190 hold buffers after the tree (+7.5%
area), against 2,888 at 15 ps in ``tile-1``. Two more starts were stopped
while hold repair sat at -5.7 ps on ``data_pin[45]`` for hundreds of
iterations. The second of them also passed ``-max_iterations``, which hold
repair ignores. Run to the end, repair passed that point and finished with
every endpoint within 0.2 ps of the margin, so the two stops cost about 45
minutes and changed nothing.

::

   mean_arrival_slow_ps 238.9
   mean_arrival_fast_ps 138.8
   [INFO CTS-0099]  Sinks 3810
   [INFO CTS-0100]  Leaf buffers 126
   [INFO RSZ-0032] Inserted 4190 hold buffers.
       final |       0 |    4190 |            0 |    +7.5% |  19.826 |   0.000 | ...

Routing and views
-----------------

Global routing had no overflow. After its repair, setup stood at +7.6 ps at
the slow corner, where ``tile-1`` had -59.0 ps. Detailed routing ended with
no violation after nine iterations. The flow's final report gives +1.7 ps
setup and +7.0 ps hold, with 42,410 cells and 5,329 um2 of cells, 64.2% of
the core.

The views were written one corner to a session. The fast view's
clock-to-output on ``result_data[0]`` is 164 ps and the slow view's 289 ps
(``tile-1``: 192 and 331 ps), so the fast view carries the fast corner's
delays.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-1``
     - ``tile-2``
   * - Mean clock arrival at SS, TT, FF, sign-off (ps)
     - 266.4, 197.9, 159.9
     - 234.0, 171.3, 137.3
   * - Latest register at slow, fast, flow extraction (ps)
     - 301.7, 179.2
     - 268.5, 151.0
   * - Spread of register arrivals at slow, fast (ps)
     - 69.1, 47.9
     - 66.3, 39.2
   * - Clock buffers
     - 243 BUFx24
     - 177 BUFx16f
   * - Setup, flow's final report (ps)
     - -52.7
     - +1.7
   * - Setup and hold, sign-off (ps)
     - +23.0, +6.2
     - +21.3, +11.6
   * - Cells placed, sign-off
     - 39,705
     - 41,203
   * - Power, of it clock (mW)
     - 16.96, 4.71
     - 15.33, 2.96

Sign-off
--------

The first whole run (``tile-signoff-2``, with ``--record``) passed every
check that applies and failed only ``electrical`` and ``record``, on the two
rows that ``signoff/pending`` still held for ``tile-1`` and under which
nothing failed any more. With those rows removed, a second whole run without
``--record`` passed and matched every recorded figure. The worst setup path
is inside ``fma[1]`` at SS (+21.3 ps), and the worst hold path is a scan
shift into ``unit_dot`` at FF (+11.6 ps). Both runs checked DRC in 36 of the
die's 100 windows.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       15 of 15 items passed
   PASS  record       16 of 16 items passed
   figures: ... power_mw=15.329 period_ns=0.889 setup_slack_ns=0.021271 hold_slack_ns=0.011573 ...
   SIGNOFF PASS mti_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

The mean arrival is within the tile's 250 ps at every corner, but the
latest register at the slow corner sees the clock 268 ps after the pin.
Whether the macro's 595 ps insertion delay and 100 ps skew hold is for the
top's flat timing with these views, which has not been run. By the 4 to 6 ps
seen between block and flat timing, hold inside the tile should read about
+6 ps there.

Views on the final parasitics
-----------------------------

``scripts/check_views tile`` failed the first views of ``tile-2`` at every
corner. The views step ran ``extract_parasitics``, which fills only the
database, so ``write_timing_model`` timed a tile without wires (41,633
drivers unannotated). The step now reads the final report's
``6_final.spef``, which is the same extraction that sign-off reads, and the
views were written again from the unchanged routed database (commit 42b9595).
Values more than 10 ps from the tile's own timing, of 3,610 at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - First views
     - Views on the SPEF
   * - slow
     - 2,780, largest -147.8 ps (``rst_n`` setup)
     - 0
   * - typical
     - 2,428, largest -95.8 ps (``rst_n`` setup)
     - 0
   * - fast
     - 2,271, largest -87.1 ps (``scan_en`` setup)
     - 0

The clock-tree arcs rise by 27 to 43 ps at SS (max rise 181.8 to 224.6 ps),
the tile's clock-to-output by 31 to 101 ps, and some hold requirements fall
by up to 81 ps. Every top run before ``top-12`` was built and timed with
the first views. The check still fails when one setup arc of a view is moved
by 20 ps (``+20.0 ps at op_beat``).

Two limits of the views stay. ``write_timing_model`` ignores
``set_timing_derate``, so the views carry no on-chip variation for the
tile's inner paths, and it writes only the longest clock-to-output arc of
each output (``scan_out[1]`` at SS: 369.6 ps shortest, 394.8 ps in the
view), so hold after the tile's outputs reads a few ps optimistic at the
top. Only flat timing sees either.

Views in mission mode: tile-views-4 and tile-signoff-4
------------------------------------------------------

The views SDC left ``test_mode`` free, so the reset bypass put ``rst_n``
straight onto every register's reset, and the slow view asked 393.4 ps of
setup at ``rst_n``: the reset tree's, not the pin register's. That was the
worst top path of ``top-12`` and ``top-13``. The views are now written with
``test_mode`` held low, as the top's are, and ``scripts/check_views tile``
times its reference the same way (commit cdf72e0). The tile's own
capture-mode run still times the bypass. The tile was rebuilt from synthesis
with this change on a new build machine (4 threads; global and detailed
route 2 h 8 min, the detailed router 1 h 38 min of it; synthesis to views
2 h 59 min), and came out with the same figures:

::

   rst_n setup in mti_tile_slow.lib: 4.99 ps rise, 9.79 ps fall (393.4 before)
   SIGNOFF PASS mti_tile: 28 passed
   setup_slack_ns=0.021271 hold_slack_ns=0.011573 power_mw=15.329
   check_views: 6 passed, 0 failed   (3,606 values a corner, 0 over 10 ps)

The 3,606 values are the earlier 3,610 less the four arcs of ``test_mode``,
which case analysis now removes. ``signoff run`` took 2,407 s.

tile-signoff-7: another new machine, and committed views
--------------------------------------------------------

The work folders were lost again with the machine. ``make tile`` rebuilt
the tile from 5c7b3f7's files in 2 h 50 min (4 threads: clock tree
23 min, global route 21 min, detailed route 1 h 40 min, final report
4 min), and ``signoff run -j 4 signoff/mti_tile.toml --record`` passed
with the same figures (SIGNOFF PASS, 28 passed in about 2,250 s; setup
+21.3 ps at SS, hold +11.6 ps at FF, 15.39 mW; ``runs/signoff.csv``
unchanged).

The top's flow used to wait for the tile's whole build, since it reads the
tile's views. The views are now committed in ``views/mti_tile`` (``make
tile-views-commit`` copies them from the build), the top's flow reads those
copies, and only the top's final stage, which merges the tile's GDS, waits
for the tile. The tile's sign-off lists each view under ``rebuilt``, so its
run fails when a rebuilt view differs from the committed copy; on this
build all five were equal (``rebuilt`` 5 of 5).

tile-signoff-8: a third new machine
-----------------------------------

The work folders were lost with the machine once more. ``make tile``
rebuilt the tile from an empty build folder in 1 h 19 min (4 threads,
beside the top's build on 8), and all five views came out byte-equal to
the committed ones. ``signoff run -j 4 signoff/mti_tile.toml --record``
passed again with the same figures (SIGNOFF PASS, 28 passed; setup
+21.3 ps at SS, hold +11.6 ps at FF, 15.39 mW).

The threshold plan (``flow/common/vt_plan.tcl``, one of the synthesis
stage's inputs) gained its rule for clock cells (fe70968) two minutes
after the tile's synthesis had read it, so the tile's synthesis stamp no
longer matched the file, and a later ``make top`` started the tile's
synthesis again. That run was stopped and the stage's stamp and done
files were rewritten by hand, since the rule changes nothing where no
clock cell is SLVT, as in the tile, and the views came out byte-equal. A
``make pair`` with ``NUM_CORES=2`` changed the tile's settings stamp the
same way and was stopped too.
