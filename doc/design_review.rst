Design review
=============

The plan was reviewed against the requirements before design work began,
and reviewed again later by reading. Each row gives a case that the plan
failed, how severe it was, what changed, and the test or run that covers
it. Runs named ``test=NAME`` are runs of the sign-off testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tile needs 838 operand bits and two 416-bit beats carry 832, so
       tmax cannot reach the tile. A ray and triangle with ``T'/|det|`` = 5
       would hit at tmax 10 and at tmax 2 alike.
     - high
     - Two beats of 420 bits. The tag and slots stay in the collector entry
       reserved at dispatch.
     - Model cases with tmax just above and just below ``T'/|det|`` and tmax of
       +0, -0, -1 and +inf (``test=corner``).
   * - R2
     - With a registered ready from the tile, the dispatcher sends three
       tests to one tile before the ready falls, and the third overwrites an
       operand buffer. Its tag never returns.
     - high
     - Operand and result credits in the dispatcher. The tile returns an
       ``op_credit`` pulse for each freed buffer.
     - ``test=workload`` with a full queue and the exactly-once scoreboard.
       Tile assertion that beat 0 never arrives without a free buffer.
   * - R3
     - A tile that gates its whole clock holds results, stops its clock and
       never sees ready again, so 24 tests with ``res_ready`` low for 400
       cycles deadlock. A gate shut at power-up also blocks reset.
     - high
     - Only the datapath is gated, and its gate opens in reset. Results go
       straight into the reserved collector entry.
     - ``test=backpressure``. Gate-level runs from random and all-ones
       states.
   * - R4
     - A registered ``result_ready`` in the tile loses a result when it
       falls and repeats it when it rises.
     - high
     - The tile's result port is a valid-only push into a reserved entry.
     - ``test=backpressure`` and ``test=random`` with ``res_ready`` random in
       every cycle.
   * - R5
     - Two requests one cycle apart both go to tile 0, and the second waits
       for the next start slot, 93 cycles in all.
     - medium
     - A tile with nothing in flight is chosen first.
     - ``test=latency``, two requests one cycle apart into an idle macro.
   * - R6
     - A core reset of one instance in a stack cuts the fill bus, so the
       instance above keeps a triangle that is partly old and partly new.
     - high
     - The fill register and its forwarding have no reset. Only the local
       write stops during the core reset.
     - The stack simulation with four chained instances. ``test=core_reset``
       checks ``fill_out`` in every cycle.
   * - R7
     - A two-flop synchronizer on ``hresetn`` loses a write in the first
       cycle after reset, and a counter read during a long core reset holds
       ``ahb_hreadyout`` low for hundreds of cycles.
     - high
     - ``hresetn`` is used directly as a synchronous reset. Counter accesses
       during a core reset end with ERROR.
     - ``test=fabric_reset`` and ``test=ahb``.
   * - R8
     - Counters in the ``hclk`` domain count at most three of eight results
       that leave in 3.6 ``hclk`` cycles.
     - medium
     - Counters live in the core domain and are read as a snapshot.
     - ``test=ahb``, counters after a stall and a burst.
   * - R9
     - 4,100 scan flip-flops alone fill 1,494 um2, so the tile cannot fit
       75 x 80 um at 58% utilization.
     - medium
     - The tile is sized from its first synthesis.
     - The floorplan check in CI holds utilization at global placement.
   * - R10
     - Tile rows at y = 94, 186 and 278 um put tile pins off the top's M4 and
       M6 tracks.
     - medium
     - Tile origins snap to 0.192 um in y and 0.576 um in x.
     - The floorplan check in CI. The top's detailed route.
   * - R11
     - ``op_valid`` reaches the tile pin 750 ps into the cycle, leaving 77 ps
       for the clock-gate enable.
     - medium
     - The gate enable comes from the registered ``op_valid``.
     - Gating setup slack in the tile's sign-off. ``test=latency`` with a
       tile idle for hundreds of cycles.
   * - R12
     - At three units per tile the tiles need one test every two cycles,
       the operand bus's full rate.
     - medium
     - With three units each tile column gets its own bus.
     - ``FIGURE tests_per_kcycle`` of ``test=workload`` at the chosen unit
       count.
   * - R13
     - A counter read while ``rst_n`` is held low is never acknowledged, so
       ``ahb_hreadyout`` stays low. After a one-cycle ``hresetn`` pulse in a
       counter read, the next read sees the old acknowledge and returns the
       previous snapshot.
     - high
     - The core-in-reset flag is synchronized into ``hclk``, and counter
       accesses end with ERROR while it is set. After ``hresetn`` the slave
       waits until the old acknowledge is low before a new request.
     - ``test=ahb`` (read during a 1,000-cycle core reset) and
       ``test=fabric_reset`` (``hresetn`` pulse in a counter read).
   * - R14
     - With three result entries per tile a result credit is held about 70
       cycles, so a full-rate tile misses its start slot, and a five-beat
       fill stall costs a whole 24-cycle interval. Operand buffers held
       until the last multiply by tmax do the same.
     - high
     - Four result entries per tile at two units, six at three. The tile
       returns each operand credit within 32 cycles of the test's first
       operation.
     - ``test=workload`` (``FIGURE tests_per_kcycle``) and
       ``test=fill_traffic``.
   * - R15
     - No rule says when a slot may be refilled or tested after a fill. A
       request for a slot that is refilled while the request waits returns
       a wrong result under the old tag, and instance 3 of a stack tests
       stale data.
     - medium
     - The interface specification states the visibility rules and that a
       slot must not be rewritten while a request that names it is
       outstanding, and gives the delay for each stack position.
     - ``test=fill_traffic`` at the one-cycle boundary. The stack
       simulation on instance 3.
   * - R16
     - Port budgets have no stated clock reference. Measured from the
       ``clk`` pin, the 550 ps insertion delay eats the 400 ps budget.
     - medium
     - Port budgets count from the mean clock arrival at the port registers
       at each corner. The integration notes give that latency, and the
       partner's registers must be balanced to it.
     - Sign-off timing of ``mti``, whose port budgets use the mean
       arrival. The Liberty views carry the same timing.
   * - C1
     - Global route hands overflow to the detailed router, which clears it
       by detours: ``top-18`` started detailed routing with 213 overflows
       and ``top-19`` with 482, and the detours became the fill bus's and
       the result nets' setup misses.
     - high
     - The global-route stage stops on any overflow, the repairs' routes
       included, once it has reported the clock and the slack. Its causes
       are removed: a buffer at the spine end of each west port's channel,
       cells that repair leaves over the tile columns moved back to the
       spine, SRAM gaps of 10 um, and clock nets on M4 to M7.
     - The overflow check, seen to fail on ``top-19``'s reports. The
       global route of ``top-20`` and ``top-21``.
   * - C2
     - The ECO stage destroys every signal wire and routes the whole top
       again from guides, a second full detailed route whose detours on the
       repair's new nets (4 to 5 times their span) were the worst setup
       paths.
     - high
     - Cells are added and moved only up to global route, where the clock
       is balanced again and setup and hold are repaired on the global
       routes' parasitics. The ECO stage on the routed database swaps
       threshold voltages only, which keeps every footprint, pin and wire.
     - The ECO stage's count of swapped cells, and the routed figures before
       and after it.
   * - C3
     - The clock tree is the stock builder's, patched afterwards, and the
       flat figures miss the insertion and skew targets (``top-18``:
       712.5 ps and 170.2 ps at SS against 595 ps and 100 ps).
     - high
     - A planned distribution (plan, Clock distribution) with clock gates
       copied per row band and side, each group of sinks balanced to one
       target, and the tile's latency taken from its view's late arc.
     - ``mti_clock_report`` at the tree and at global route, and
       ``scripts/flat_timing`` on the routed top.
   * - C4
     - The registers on port paths sit on a gated branch that spans
       150 um, so port skew misses the bound of the mean (76.9 ps on
       ``top-18``, 162.3 ps on ``top-19``, against 44.45 ps).
     - medium
     - The branch's clock gate is copied per row band and side, and every
       gated group is balanced to the same target.
     - The ``clocks`` check of the top's sign-off run.
   * - C5
     - ``make signoff`` has never run in one piece from an empty build
       folder. A top build took 4 h 23 min and the pair's DRC and LVS
       3 h 24 min.
     - medium
     - The ECO reroutes only its nets, levels that do not depend on each
       other build and sign off side by side, and the pair's run takes 12
       threads after the top's.
     - A ``make signoff`` from an empty build folder, with its stage
       times.
   * - C6
     - The pair has never been signed off whole, and its seam has never
       been timed.
     - medium
     - The pair has its own RTL description, bench, modes and views, and
       a whole sign-off run.
     - ``test=seam`` of the pair's bench, and the pair's whole sign-off
       run.
   * - C7
     - The IR drop figures were described as fed from bumps, while the
       macro has no bumps of its own and is fed by its parent's grid on
       its M9 straps.
     - low
     - The integration notes' power section names the feed points on the
       M9 straps, their pitch, and the drop that the figures assume.
     - The integration notes (Power feed), against the sign-off's
       ``power.sources``.

Results of the covering runs
----------------------------

The runs below are named in ``runs/index.rst``. Bench runs are those of
``bench-2`` (commit 1a11a8d, the frozen RTL) and of the clean-clone CI run
``ci-2`` (d3391a1), which both pass every run.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - ID
     - Result
     - Run
   * - R1
     - ``test=corner`` passes with the tmax cases on every tile.
     - ``bench-2``, ``ci-2``
   * - R2
     - ``test=workload`` passes with the exactly-once scoreboard, and the
       tile's assertion never fires.
     - ``bench-2``, ``ci-2``
   * - R3
     - ``test=backpressure`` passes. The gate-level runs from random and
       all-ones states pass at the tile. At the top they are not run yet,
       because the top has no routed netlist.
     - ``bench-2``, ``tile-signoff-2``
   * - R4
     - ``test=backpressure`` and both ``test=random`` seeds pass.
     - ``bench-2``, ``ci-2``
   * - R5
     - ``test=latency`` passes and gives 71 cycles (70 before the result
       collector's skid register took every pop).
     - ``bench-3``, ``bench-2``
   * - R6
     - The stack simulation passes (1 passed), and ``test=core_reset``
       checks ``fill_out`` in every cycle.
     - ``make stack`` at 1a11a8d, ``bench-2``
   * - R7
     - ``test=fabric_reset`` and ``test=ahb`` pass.
     - ``bench-2``, ``ci-2``
   * - R8
     - ``test=ahb`` passes, with the counters read after a stall and a
       burst.
     - ``bench-2``, ``ci-2``
   * - R9
     - The floorplan check passes at 58.7% utilization at global placement.
     - ``ci-2``
   * - R10
     - The floorplan check passes on the tile grid. The top's detailed route
       reaches every tile pin with no router violation, and the sign-off
       routing check passes on the routed top.
     - ``ci-2``, ``top-14``, ``top-signoff-1``
   * - R11
     - ``test=latency`` passes after a long idle time on one tile, and the
       tile's sign-off gating slack passes in its whole run.
     - ``bench-2``, ``tile-signoff-2``
   * - R12
     - ``FIGURE tests_per_kcycle`` is 333.3 at two units.
     - ``bench-2``, ``ci-2``
   * - R13
     - ``test=ahb`` and ``test=fabric_reset`` pass, with the read that waits
       out the settling ended by a core reset.
     - ``bench-2``, ``ci-2``
   * - R14
     - ``test=workload`` gives 333.3 tests per 1,000 cycles with fills and
       ray writes in the window, and ``test=fill_traffic`` passes.
     - ``bench-2``, ``ci-2``
   * - R15
     - ``test=fill_traffic`` and the stack simulation on instance 3 pass.
     - ``bench-2``, ``make stack``
   * - R16
     - Partly shown: on the routed top, counted from the mean arrival,
       every output budget is met at every corner, and the inputs are met
       but for ``res_ready`` into the result collector's clock-gate
       enables (-95.3 ps at SS), with hold misses of 13.6 ps at ``rst_n``
       in the test modes and 2.4 ps at ``ray_data[156]``. Not closed.
     - ``top-signoff-3``
   * - C1
     - Shown: the overflow check fails on ``top-19``'s reports (178), and
       ``top-21`` and ``top-22`` end their global routes without overflow,
       the repairs' and the clock's routes included. ``top-22``'s detailed
       route ends with no violation in 41 minutes.
     - ``overflow-check-1``, ``top-21``, ``top-22``
   * - C2
     - Shown on ``top-22``: the ECO stage swapped 880 cells' threshold
       voltages on the routed database and routed no net again; the stage
       checks that every wired net keeps its wire. It cannot add cells, so
       hold rests on the repair at global route.
     - ``top-22``
   * - C3
     - Shown on ``top-23``: with every buffer and gate of the planned tree
       in SLVT, the flat timing across the tiles reads 554.9 ps and
       77.9 ps at SS, 442.6 ps and 66.6 ps at TT and 391.5 ps and 76.1 ps
       at FF, against 595 ps and 100 ps. ``top-22`` (LVT tree) read
       655.1 ps and 134.3 ps at SS, ``top-18`` 712.5 ps and 170.2 ps.
     - ``flat-timing-top-23``, ``flat-timing-top-22``
   * - C4
     - Shown on ``top-23``: port skew passes at every corner in the
       sign-off run (54.5 ps on ``top-22``, 76.9 ps on ``top-18``, against
       44.45 ps). An input port's hold still misses where its register is
       clocked late within the bound (``req_data[60]``, -15.6 ps at SS).
     - ``top-signoff-9``, ``top-signoff-8``
   * - C5
     - Partly shown: ``make signoff`` ran in one piece from a clean clone
       and an empty build folder in 4 h 08 min (``signoff-1``, b8c1a5c): builds
       1 h 57 min side by side, then the sign-off runs and the project's
       scripts. It showed three faults of the project's own, each fixed
       after it (the flow's make under two jobs, the top's sign-off before
       the tile's report, a hold margin that moved a clock), and no level
       but the tile signed off. The present commit has not run in one
       piece.
     - ``signoff-1``, ``signoff-1a``
   * - C6
     - Partly shown: the pair's whole run (``pair-signoff-5``, on
       ``top-32``'s pair) passes lock, LVS, DRC, its bench with fills
       across the seam (``test=seam``) and mutants, 26 of 30 once the
       corner set holds a deep cancellation that stops the low adder's
       carry at bit 11 (``pair-mutants-probe-3``; 23 of 30 in
       ``pair-signoff-2``, 25 of 30 from ``pair-mutants-probe-1`` to
       ``pair-signoff-4``). The sign-off command cannot time the pair,
       whose nets join by abutment and carry no wire, so those checks
       stand on ``tool:`` rows.
     - ``pair-signoff-5``, ``pair-mutants-probe-3``, ``signoff-1``,
       ``pair-mutants-probe-1``, ``pair-signoff-2``,
       ``pair_dev_function3`` (7b3b291)
   * - C7
     - Closed in the documents: the integration notes' Power section gives
       the feed points on the M9 straps (43.2 um apart in x and y), the
       same points that the macro's sign-off takes as its power sources,
       and the drop that they give (2.0% on ``top-18``).
     - ``top-signoff-7``
