# Fredericia-MTI

Fredericia-MTI is the motion-blur triangle intersector of the ray-tracing
cores, hardened as an arrayable ASAP7 hard macro for 1.125 GHz at the slow
corner (SS, 0.63 V, 100 C). Each test interpolates a triangle's two keyframes
at the ray's time, shears it into the ray's frame and evaluates the
watertight edge test, bit-exact with the reference model in `model/`. Eight
hardened tiles, each with two FP32 multiply-add units, do the arithmetic. A
spine between them holds the nine vertex SRAMs, the ray SRAM, the
dispatcher, the result collector and the AHB-Lite slave.

<img src="doc/images/mti_route.png" width="200" alt="mti routed, after the ECO (run top-33), drawn by the flow's final report"> <img src="doc/images/mti_clock.png" width="200" alt="the clock nets of mti over its floorplan (run top-33), drawn by the flow's final report"> <img src="doc/images/mti_congestion.png" width="200" alt="routing congestion of mti, red where the spine is full (run top-33), drawn by the flow's final report"> <img src="doc/images/mti_tile_route.png" width="140" alt="mti_tile routed, cell outlines with fill (run tile-2)"> <img src="doc/images/mti_pair.png" width="100" alt="two abutted mti macros, metal M3 to M7 and the M9 straps of the pair's GDS (run top-23, pair-seam-5)">

The design is **not signed off**. The RTL changed after its freeze for
one failing test (see RTL freeze): the result collector's output register
loads only when it is empty, so results leave at most every second cycle
after a stall of `res_ready`. The test modes now time every path between
`clk` and `hclk`, with `hclk` raised 5 ns after `clk` in each tester cycle
(integration notes, Test).

The tile is built to GDS with its clock tree within its share, passes its
whole sign-off run (SIGNOFF PASS, `tile-signoff-11`, on the tile rebuilt
from an empty build folder with views byte-equal to the committed ones), and its
Liberty views match its own timing within 10 ps at every corner; they are
committed in `views/mti_tile`, so the top builds beside the tile.

The macro built from the present RTL and flow, `top-33` (6d6847e, views
committed with its records), meets the clock's budgets: across the tiles
`clk` reads 448.7 ps of insertion and 81.7 ps of skew at SS, 352.6 ps and
73.2 ps at TT, 304.9 ps and 72.4 ps at FF (`flat-timing-top-33`). Its
detailed route and its ECO's route end with no violation, and its sign-off
run (`top-signoff-15`) ends SIGNOFF OPEN: 31 checks pass, routing, DRC,
LVS, IR drop (1.94%), clocks (port skew and clock slew) and electrical (no
pin over the slew limit at any corner) among them, and one check stays
open with its figures in `signoff/pending`: slack, where setup misses at
SS by 7.6 ps at two result outputs and by 3.8 ps inside the macro. Hold
passes at every corner, and so does setup at TT and FF. The flow keeps the clock
trunk on M6 and M7, holds the clock's cells in place through the repairs
at global route, and stops after the global route unless the clock is
within its budget, and after each detailed route unless it left no
violation. Its ECO swaps threshold voltages on the routed database and
then inserts buffers for slew, sizes and buffers for setup and hold, and
routes those edits incrementally. In shift and capture the paths between
the clocks passed with over 4.3 ns of setup and hold on `top-31`, which
has the same clock tree; raised together, the clocks would miss that hold
by 118.1 ps at SS (`test-clocks-top-31`).

The figures come from the runs named in the table, at the commits given in
`runs/index.rst`; this text describes main at the commit that records it.

`make signoff` has run in one piece once (`signoff-1`, a clean clone of
b8c1a5c with an empty build folder, 4 h 08 min on an earlier machine); the
present commit has not. Its parts ran here one after another, with the
same commands as the suite: `make -j 2 tile top` from an empty build folder
on a new machine (`top-32` and the tile, 1 h 24 min) and `tile-signoff-11`
on that tile, then the ECO and final stages again on a copy of the top's
folder with 6d6847e's ECO (`top-33`, 41 min), `top-signoff-15`,
`flat-timing-top-33`, `handoff-top-33`, `scan-shift-top-33` and
`pair-signoff-6`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 333 tests per 1,000 cycles or more | 333.3 | `bench-4` (7b77efe), `bench-3` (dbb0144) |
| Latency, no contention | 90 cycles or less | 71 | `bench-4` (7b77efe), `bench-3` (dbb0144) |
| RTL coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` (d05ed20) |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 18 of 20 (`top-signoff-15`), tile 30 of 30 and 20 of 20 (`tile-signoff-11`), pair 26 of 30 and 20 of 20 (`pair-signoff-5`), all on 650fbbc's vectors; on 3e75264's, which add two results rounded up to 2^127: pair 26 of 30 and 20 of 20 (`pair-mutants-probe-4`), top 29 of 30 and 18 of 20, tile 30 of 30 and 20 of 20 (`ci-26`) | sign-off `mutants` |
| Tile cells | about 28,000 | 34,414 synthesized, 4,322 flip-flops | `tile-2` |
| Top cells of its own | about 16,000 | 21,661 synthesized, 33,713 placed and routed | `top-33` (6d6847e) |
| Tile setup at SS, placed | -45 ps or better in this phase | -1.0 ps | `tile-2` |
| Top setup at SS, placed | -45 ps or better in this phase | +0.9 ps (estimate), scan stitched, routed tile views | `top-8` (1f6a450) |
| Tile `clk` arrival, slow | 270 ps share (250 ps before the budget was split again from the runs, plan, Budgets) | 234.0 ps mean at sign-off, latest register 268.5 ps | `tile-signoff-2` |
| Macro `clk` insertion and skew | 595 ps and 100 ps | flat across the tiles on `top-33` (estimate): 448.7 ps and 81.7 ps at SS, 352.6 ps and 73.2 ps at TT, 304.9 ps and 72.4 ps at FF, met at every corner; the flow's global-route stage ended at 450.7 ps and 67.0 ps at SS and stops over the budget (`clock_budget` fails on `top-28`'s 757.4 ps and 148.6 ps, `stops-top-28`) | `flat-timing-top-33` (6d6847e), `top-33` |
| Top setup and hold, routed | met | `top-33` at sign-off (estimate): setup -7.6 ps at SS at `res_data[110]` (2 outputs) and -3.8 ps inside the macro (1 endpoint, into `skid_q[26]`), met at TT and FF; hold met at SS (+11.7 ps), TT (+10.1 ps) and FF (+5.2 ps). Flat across the tiles: setup -50.0 ps at SS from `scan_in[1]`, hold +7.48 and +10.09 ps at SS and TT, -3.07 ps at FF | `top-signoff-15` (6d6847e), `flat-timing-top-33` |
| Top global route | no overflow | 0 on `top-33`, `top-32`, `top-31`, `top-28`, `top-23` and `top-22` in every route of the stage; 213 on `top-18` and 482 on `top-19`, which were passed to the detailed router. The flow stops on any overflow (`overflow-check-1` fails on `top-19`'s reports) | `top-33` (6d6847e), `top-23` (fe70968), `top-18`, `top-19` |
| Outline | about 1.5 times as tall as wide | 280 x 420 um | `top-3` onward |
| Tile utilization | 58% | 58.7% at placement, 64.2% routed | `tile-2`, `tile-signoff-2` |
| SLVT share | 28% or less | 10.0% at the top after the ECO, the clock tree's buffers and gates included | `top-33` (6d6847e) |
| Tile views against the tile's own timing | within 10 ps | 0 of 3,606 values over 10 ps at each corner | `tile-signoff-4` (cdf72e0) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +21.3 ps (SS), hold +11.6 ps (FF), 15.39 mW, IR drop 0.51%, 0 DRC, committed views equal to the rebuilt ones | `tile-signoff-11` (0f58d88, the tile rebuilt byte-equal from an empty build folder), `tile-signoff-10` (9a09c49) |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on `top-33` (estimate): 31 checks pass, routing, DRC, LVS, IR (1.94% against the macro's 2.0% share), clocks (port skew 22.9 ps for `clk` and 25.5 ps for `hclk`, `clk` slew within 60 ps), electrical (no pin over the slew limit, worst 314.8 ps at SS), power (212.4 mW), mutants and `record` among them; open: slack (setup -7.6 ps at SS; hold met). `top-32`: SIGNOFF OPEN, 31 pass, setup -11.6 ps, hold -0.08 ps. `top-31`: SIGNOFF OPEN, 30 pass, setup -11.1 ps, hold -6.0 ps, 21 slew pins at SS (worst 348.2 ps). `top-23`: SIGNOFF OPEN, 27 checks pass, setup -103.5 ps, 11 slew pins (worst 414.5 ps) | `top-signoff-15` (360a376), `top-signoff-14`, `top-signoff-12`, `top-signoff-9` |
| Pair sign-off | SIGNOFF PASS | SIGNOFF FAIL on `top-33`'s pair (`pair-signoff-6`): LVS 7 of 7, DRC 3 of 3, the bench with fills across the seam, gatesim, coverage, equiv, crossings, macros and record pass; `mutants` failed when the out-of-memory killer ended its Yosys (24 GB), which ran beside the macro's own mutants step, and `levels` is open with the macro's OPEN run. On `top-32`'s pair (`pair-signoff-5`, the same RTL and bench) the run ended SIGNOFF OPEN with 15 checks passed, mutants 26 of 30 and 20 of 20 among them. Timing, parasitics, power, IR, size and placement stay on `tool:` rows, since the abutted pair has no wire to extract. `make pair`: 142 of 142 fill pins and 26 straps joined; the seam timed in OpenSTA through `top-18`'s views missed setup by 592.8 ps (estimate) at SS, on the macro's own fill path | `pair-signoff-6` (360a376), `pair-signoff-5` (87c15cd), `pair-seam-5`, `runs/pair-1.rst` |

A figure marked (estimate) rests on the SRAMs' typical-only timing views,
which the integration notes describe under Known limitations.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
reference model and its vectors, the full RTL at the specification's size,
the self-checking testbench and the stack simulation, the constraints of
every level and mode, the tile flow to GDS with views at each corner, the
top flow to GDS and views with its ECO stage, and the pair's assembly,
picture, DRC and LVS (LVS and DRC last on `top-33`'s pair). The sign-off command's `lock`, `design`, `bench`, `coverage`,
`mutants`, `equiv`, `gatesim`, `crossings`, `structure`, `sdc` and
`constrained` checks pass at both levels. The project's own checks are
written and each has been seen to fail on a bad input: `scripts/flat_timing`
(flat timing and clock insertion and skew across the hierarchy),
`scripts/check_views` (Liberty views against the block's own timing),
`scripts/check_floorplan` (utilization, channels, keep-out, aspect, SLVT
share, cells in all, scan chains), `scripts/scan_shift` (a shift through
every chain on the netlist; 19 of 19 on the routed `top-33`)
and `scripts/xcheck` (the four-state reset check), and so are the flow's
two stops, `flow/mti/clock_budget.py` (the clock's budget after the global
route) and `flow/common/route_clean.py` (no violation after the detailed
route), both of which fail on `top-28`'s records (`stops-top-28`). On
`top-33` the macro's routing, DRC, LVS, IR drop, clocks (port skew and
clock slew), slew and capacitance, hold at every corner, and the flat
clock's insertion and skew at every corner pass.

Open, each with its figure above, in `runs/` or in `signoff/pending`:

- The top's setup on `top-33` (`top-signoff-15`): it misses by 7.6 ps at
  SS at two result outputs (`res_data[110]` the worst, on SLVT cells but
  one repeater) and by 3.8 ps on one endpoint of the collector's selection
  into `skid_q`; TT and FF pass, and hold passes at every corner.
  `top-32` missed setup by 11.6 ps and hold by 0.08 ps, `top-31` setup by
  11.1 ps and hold by 6.0 ps, `top-23` setup by 103.5 ps and hold by
  15.6 ps. The flat timing misses setup by 50.0 ps at SS from `scan_in[1]`
  into a tile (49.0 ps on `top-31`) and hold by 3.07 ps at FF at
  `ray_data[188]`.
- The pair's whole run on `top-33`'s pair (`pair-signoff-6`) ended
  SIGNOFF FAIL: its `mutants` step stopped when the out-of-memory killer
  ended its Yosys (24 GB), since the pair's run was started beside the
  macro's, whose own mutants step was still running; LVS and DRC passed.
  The suite starts the pair's run only after the macro's, so this was the
  order of the runs here, not of `make signoff`. The same step passed on
  the same RTL and bench in `pair-signoff-5` (26 of 30 and 20 of 20, on
  `top-32`'s pair), and alone, with 3e75264's corner vectors, in
  `pair-mutants-probe-4` (26 of 30 and 20 of 20); the pair's whole run
  was not repeated on `top-33`'s pair.
- `make signoff` ran in one piece (`signoff-1`, 4 h 08 min) at b8c1a5c, not at
  the present commit; no level signed off there but the tile. At the
  present commit its parts ran one after another: the tile and the top
  built side by side from an empty build folder in 1 h 24 min (the top's
  synthesis to its tree 11 min, global route 24 min, detailed route
  20 min, ECO 17 min, final stage and views 12 min), the ECO and final
  stages of 6d6847e again in 41 min, the tile's sign-off 19 min, the
  top's 37 min beside the pair's, flat timing 6 min, the hand-off under
  a minute and the pair's sign-off 82 min beside the top's.
  The pair's DRC and LVS read both
  macros in full (tool: the command's ASAP7 decks take only a macro without
  a GDS as a black box and read no earlier passing run of it; a probe
  without the macro's GDS took 12 minutes but drops `levels`,
  `runs/pair-1.rst`).
- The ECO's sizing and buffers time each edited net by placement, and
  the router then reroutes the nets beside the placed cells, so paths move
  after its route: on `top-32` and `top-33` the selection path into
  `skid_q[26]`, through a buffer that the setup repair sized from an LVT
  BUFx2 to an RVT BUFx3, ended 3.7 and 3.8 ps short. No round of swaps
  works from that route's own extraction yet. One on a copy of `top-32`'s
  result, not kept, found 2 swaps that left the flow's worst setup at
  +1.0 ps.
- The port budgets count from a reference register that the constraints
  choose when they are read. The ECO sessions now read them after the
  routed parasitics (6d6847e), where they take the sign-off's reference;
  read before, they timed the result port 9.2 ps more kindly than sign-off
  (`top-32`). The stages before the ECO still read the constraints on
  estimated parasitics.
- `rst_n`'s test-mode input delay (400 ps), set for the test modes' hold
  repair at global route, stays in the stage's constraints when the
  mission constraints are read again, since OpenSTA's unset_input_delay
  leaves a delay with a reference pin. The flow's reports then read
  `rst_n` at -191.0 ps (`top-23`) and -101.1 ps (`top-31` to `top-33`); the ECO stage
  drops those lines, and the global-route stage still writes them.
- The pair's timing, parasitics, clocks, electrical, power and IR checks
  cannot run, because the sign-off command extracts no wire from a pair
  whose nets join by abutment; they stand on `tool:` rows in
  `signoff/pending`, with the seam's figures from OpenSTA. The pair's port
  budgets, counted from the clock pins since the pair has no registers of
  its own, miss by construction in that OpenSTA run.
- The macro's Liberty views carry the derates and the output wires
  (`flow/mti/timing_view.py`); `scripts/check_views top` finds none of
  11,636 values a corner over 10 ps against `top-signoff-15`'s netlist and
  parasitics (`views-top-33`), but the check and the generator time the
  ports the same way, so it shows a stale or wrong view, not the timing
  method. The tile's views still leave out both, so the tile's port
  comparison fails. `views/mti` holds the views of `top-33`, and `make
  handoff` on that build passes its 22 checks (`handoff-top-33`). Release
  1.0 is not named, since the macro is not signed off.

- The macro's placed cells: 363,337 in all on `top-33` (8 tiles of
  41,203 and 33,713 in the top), 1.51 times the specification's 240,000,
  over the 1.5 times that `scripts/check_floorplan` allows. Synthesis
  already gives 296,973 (8 x 34,414 and 21,661); repair, the clock trees
  and the hold buffers add 66,364.

Known weaknesses:

- The flow's clock stop judges the global route's estimate. The flat skew
  at sign-off came out 14.7 ps above the stage's figure at SS on `top-33`
  (67.0 ps to 81.7 ps) and 23.4 ps above on `top-23`, so a stage that ends
  just under 100 ps passes the stop and can miss after the route.
- The last balancing at global route takes delay buffers out with the
  resizer's `remove_buffers`; from `top-31` to `top-33` it had nothing to change, so the
  stage has not yet taken a buffer out that way (a trial on the tree's
  database did, four times).

- Throughput sits exactly at the floor (333.3 against 333), so one missed
  start slot in the measured window fails the workload.
- The tile's latency has one cycle to spare (63 of 64 cycles from beat 0 to
  the result).
- The sign-off command's gate-level runs pass at both levels (20 of 20 on
  the routed top), but a trial of the tile's netlist with the platform's
  zero-delay cell models showed a race between the free-running pin
  registers and the gated datapath clock, which disappears with a 20 ps
  flip-flop delay.
- The flow left four buffers from placement whose outputs drive nothing
  (`top-14` to `top-20`): the scan stitch took their only loads. The
  placement stage now removes them (3 on `top-21`).
- Three mutants of the last draws survive, and no test at the specified
  clocks reaches them: `rtl/mti_counters.sv:74` (`armed_q`, because a
  request that spans a core reset falls before the core's settling ends
  with `hclk` at 500 MHz and `clk` at 1.125 GHz), and with `--seed 3`
  `rtl/mti_ray_buffer.sv:35` (extra SRAM writes of the last record to its
  own slot) and `rtl/mti_dispatcher.sv:184` (which of several eligible
  tiles is chosen, which the specification leaves open). A fourth,
  `rtl/mti_fp_normalize.sv:32`, reads a sum bit that is never set.
- With `hclk` below about 300 MHz, a `CNT_CLEAR` that is raised as a short
  core reset ends is answered by the core after the reset while the bus
  access ends with ERROR, so the counters clear although the access failed.
  At the specified 500 MHz the core's settling covers it; a slower fabric
  clock needs a longer settling count.

## RTL freeze

The RTL of the macro is frozen at commit dbb0144. The last changes came
from the top's runs: the completion queue keeps its oldest mask in a
register (`top-4` read -133.9 ps through the 32-slot read mux), the tiles'
credit and result outputs are gated by `core_run_q` alone (`top-6` read
-65.7 ps from the reset synchronizer), and the result collector pops into
its skid register and moves each result from there to the output register
(`top-signoff-5` read -95.3 ps from `res_ready` into the skid clock gate's
enable and -24.4 ps on the selection into the output register). The last
change limits the result port to one result every second cycle and adds a
cycle of latency (71 cycles); the throughput stays at 333.3 tests per
1,000 cycles. Its first form (64112ed), with a hold multiplexer on the
output register, read -41.5 ps at placement and was replaced before its
clock tree. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit names it.

After the freeze, one change: the output register loads only when it is
empty (7b77efe), since `stall_release` failed on the frozen RTL, which
moved the skid register's result into the output register at the same
edge that delivered the held one, so results left on consecutive edges
after a stall. The throughput (333.3) and the latency (71 cycles) are
unchanged.

The outline that the tile's 58% utilization and the channels give is
280 x 420 um, 117,600 um2: tiles of 91.584 x 95.040 um in two columns of
four rows, 106.944 um apart with 11.904 um channels, and a 96.8 um spine
between the columns.

## Building and testing

You need the installed EDA tools (Yosys, OpenROAD and OpenROAD-flow-scripts
in `/opt/orfs/flow`, Verilator, Icarus Verilog, KLayout) and the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts.
Every build goes under `build/`.

The test command, which CI runs, is `make test`.

| Command | Result |
|---|---|
| `make test` | The checks that CI runs, ending with the pass and fail counts |
| `make tile-place` | The tile through placement, with scan stitched |
| `make tile` | The tile to GDS, with its LEF and Liberty views in `build/mti_tile/views/` |
| `make tile-views-commit` | Copies those views to `views/mti_tile/`, the committed views that the top's flow reads; the tile's sign-off (`rebuilt`) fails while the two differ |
| `make top-place`, `make top` | The top level through placement, and to GDS and views, through the ECO stage; it reads the committed tile views, so `make -j 2 tile top` builds both side by side, and only the top's final stage waits for the tile's GDS |
| `make pair`, `make pair-picture` | Two abutted macros from the macro's GDS and abstract, and their picture |
| `make signoff` | Every level to GDS, then sign-off of each level |
| `make bench`, `make stack` | The macro testbench, and the fill bus through a stack |
| `make fp-test`, `make tile-test` | The floating-point unit tests, and the tile tests |
| `make model`, `make vectors` | The reference model's checks, and its test vectors |
| `scripts/xcheck` | The four-state reset check in Icarus |

A stage runs again only when the content of its inputs changes, so a build
folder kept from an earlier checkout is reused.

## Documents

- `doc/plan.rst`: the specification's plan, with numerics, sizing, floorplan,
  clocking and budgets
- `doc/interface.rst`: ports, fields, registers and ordering rules
- `doc/integration.rst`: stacking and port timing for chip integration
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/index.rst`: the table of runs and their records
