# Fredericia-MTI

Fredericia-MTI is the motion-blur triangle intersector of the ray-tracing
cores, hardened as an arrayable ASAP7 hard macro for 1.125 GHz at the slow
corner (SS, 0.63 V, 100 C). Each test interpolates a triangle's two keyframes
at the ray's time, shears it into the ray's frame and evaluates the
watertight edge test, bit-exact with the reference model in `model/`. Eight
hardened tiles, each with two FP32 multiply-add units, do the arithmetic. A
spine between them holds the nine vertex SRAMs, the ray SRAM, the
dispatcher, the result collector and the AHB-Lite slave.

<img src="doc/images/mti_route.png" width="200" alt="mti routed, after the threshold-swap ECO (run top-23), drawn by the flow's final report"> <img src="doc/images/mti_clock.png" width="200" alt="the clock nets of mti over its floorplan (run top-23), drawn by the flow's final report"> <img src="doc/images/mti_tile_route.png" width="140" alt="mti_tile routed, cell outlines with fill (run tile-2)"> <img src="doc/images/mti_pair.png" width="100" alt="two abutted mti macros, metal M3 to M7 and the M9 straps of the pair's GDS (run top-23, pair-seam-5)">

The design is **not signed off**. The RTL is frozen (see below). The tile
is built to GDS with its clock tree within its share, passes its whole
sign-off run (SIGNOFF PASS, `tile-signoff-8`, on a third machine with
views byte-equal to the committed ones), and its Liberty views match its
own timing within 10 ps at every corner; they are committed in
`views/mti_tile`, so the top builds beside the tile. The macro's recorded
verdict is SIGNOFF OPEN (`top-signoff-9` on `top-23`): 27 checks pass,
LVS, DRC, routing, power and the committed views among them, and port
skew now passes; slack, electrical, clocks and the VSS drop are open on
their pending rows. The macro's `clk` now meets the specification's
insertion and skew at every corner in the flat timing across the tiles
(554.9 ps and 77.9 ps at SS, `flat-timing-top-23`). The pair built from
`top-23` joins all 142 fill pins and 26 straps and passes the project's
seam check (`pair-seam-5`); its whole sign-off run
(`pair-signoff-2`) passes lock, LVS, DRC and its bench but fails mutants
(23 of 30), and its timing checks stand on `tool:` rows.

`top-23` (fe70968 and ca58e79) was built from an empty build folder on
the present machine: the tile in 1 h 19 min on 4 threads beside the top's
1 h 57 min on 8. It repeats `top-21`'s placement exactly and builds the
planned clock tree from SLVT buffers and gates: with LVT, the latest group
of `top-22` arrived 675.9 ps after the pin at global route without a delay
buffer left. Routed and extracted, the flow reads 520.5 ps of insertion
and 70.3 ps of skew at SS (368.0 ps and 70.2 ps at FF; `top-22`: 614.8 ps
and 123.3 ps). The ECO stage now also swaps thresholds for slew and for
hold (487 swaps, no wire changed). Sign-off reads setup -103.5 ps at SS
from `res_ready` into the result collector's output registers, whose
output paths to `res_data` pass by 5.5 ps: the two paths together miss by
about 100 ps, from the distance between the west ports and the registers
in the spine. The figures come from the runs named in the table, at the
commits given in `runs/index.rst`; this text describes main at the commit
that records it.

`make signoff` has run in one piece (`signoff-1`, a clean clone of b8c1a5c
with an empty build folder, 4 h 08 min on this machine): the tile and the top
built side by side in 1 h 57 min, the tile signed off (SIGNOFF PASS, the
figures of `tile-signoff-8`), and the top's sign-off failed where the
suite ran it beside the tile's and it found no tile report (levels, power
and IR, now ordered after it) and where its build, which carried a hold
margin since backed out, differs from the committed `top-23` views;
the pair's sign-off failed only on `levels`, which holds it to the macro's failing run, with mutants open at 25 of 30 against 85%. A first start (`signoff-1a`) stopped when the flow's make,
given two jobs, merged the top's GDS before its DEF existed; it now runs
one step at a time. The present commit's suite order has not run in one
piece. The result port's output register, placed beside its pins at the
west end of their channel (`top-25`, `top-26`), read +58.4 ps into the
register and +175.2 ps out at placement, but after the global route's
balancing the clock's latest sinks stayed at 672.3 ps with 149.4 ps of
skew, so that placement stays in the flow behind `MTI_PORT_REGISTER`, off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 333 tests per 1,000 cycles or more | 333.3 | `bench-3` (dbb0144), `bench-2` (1a11a8d) |
| Latency, no contention | 90 cycles or less | 71 (70 before the collector change of dbb0144) | `bench-3` (dbb0144), `bench-2` |
| RTL coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` (d05ed20) |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20, tile 30 of 30 and 20 of 20; pair 25 of 30 and 20 of 20 in `signoff-1` (23 of 30 and 19 of 20 in `pair-signoff-2`) | sign-off `mutants` (824f348), `signoff-1` (b8c1a5c), `pair-mutants-probe-1`, `pair-signoff-2` |
| Tile cells | about 28,000 | 34,414 synthesized, 4,322 flip-flops | `tile-2` |
| Top cells of its own | about 16,000 | 24,842 synthesized (21,885 before the collector change) | `top-16` (a9081bc), `top-7` |
| Tile setup at SS, placed | -45 ps or better in this phase | -1.0 ps | `tile-2` |
| Top setup at SS, placed | -45 ps or better in this phase | +0.9 ps (estimate), scan stitched, routed tile views | `top-8` (1f6a450) |
| Tile `clk` arrival, slow | 270 ps share (250 ps before the budget was split again from the runs, plan, Budgets) | 234.0 ps mean at sign-off, latest register 268.5 ps | `tile-signoff-2` |
| Macro `clk` insertion and skew | 595 ps and 100 ps | flat across the tiles on `top-23` (SLVT tree, estimate): 554.9 ps and 77.9 ps at SS, 442.6 ps and 66.6 ps at TT, 391.5 ps and 76.1 ps at FF, met at every corner; the flow's routed report 520.5 ps and 70.3 ps at SS (estimate). Earlier: `top-22` (LVT tree, balanced again at global route) 655.1 ps and 134.3 ps at SS flat; `top-18` 712.5 ps and 170.2 ps | `flat-timing-top-23` (c35d79e), `top-23` (fe70968), `flat-timing-top-22`, `top-signoff-7` (6152901) |
| Top setup and hold, routed | met | `top-23` at sign-off (estimate): setup -103.5 ps at SS (169 endpoints, `res_ready` into the result collector's output registers), -9.6 ps at TT, met at FF; output setup met (+5.5 ps at `res_data[156]`); hold -15.6 ps at SS, -14.2 ps at TT, -15.2 ps at FF (10 endpoints, `req_data[60]` into `dispatcher.request_q[60]`). `top-22`: setup -65.0 ps and output setup -67.4 ps at SS, hold -12.7 ps at FF | `top-signoff-9` (c35d79e), `top-signoff-8` (4a2383e) |
| Top global route | no overflow | 0 on `top-23` and `top-22` in every route of the stage (the first, the clock's balancing, the repairs); 213 on `top-18` and 482 on `top-19`, which were passed to the detailed router. The flow stops on any overflow (`overflow-check-1` fails on `top-19`'s reports) | `top-23` (fe70968), `top-22` (dac6442), `top-18`, `top-19` |
| Outline | about 1.5 times as tall as wide | 280 x 420 um | `top-3` onward |
| Tile utilization | 58% | 58.7% at placement, 64.2% routed | `tile-2`, `tile-signoff-2` |
| SLVT share | 28% or less | 10.6% at the top after the ECO, the clock tree's buffers and gates included | `top-23` (ca58e79) |
| Tile views against the tile's own timing | within 10 ps | 0 of 3,606 values over 10 ps at each corner | `tile-signoff-4` (cdf72e0) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +21.3 ps (SS), hold +11.6 ps (FF), 15.39 mW, IR drop 0.51%, 0 DRC, committed views equal to the rebuilt ones | `tile-signoff-8` (ca58e79, the tile rebuilt from an empty build folder on a third machine, same figures), `tile-signoff-7` (5d94b67) |
| Top sign-off | SIGNOFF PASS | In `signoff-1` (`top-27`, b8c1a5c): SIGNOFF FAIL, 24 checks pass (LVS, DRC); levels, power and IR stopped for want of the tile's report, which the suite had not yet written; rebuilt differs from `top-23`'s views; setup -102.8 ps at SS, hold -23.2 ps at FF (estimate) at the fill register's bit 81, port skew 46.2 ps. SIGNOFF OPEN on `top-23` (estimate): 27 checks pass (LVS 7 of 7, DRC 3 of 3, routing, rebuilt, levels, goals, power 215.54 mW), port skew passes; open: slack (setup -103.5 ps at SS, hold -15.6 ps), electrical (11 slew pins at SS, worst 414.5 ps), clocks (`clk` slew 85.2 ps at TT at 3 pins), ir (VSS 2.03% against 2.0%). `top-22`: SIGNOFF FAIL, 40 slew pins, port skew 54.5 ps | `signoff-1`, `top-signoff-9` (c35d79e), `top-signoff-8` (4a2383e) |
| Pair sign-off | SIGNOFF PASS | In `signoff-1`: SIGNOFF FAIL in 78 minutes, 14 checks pass with LVS and DRC; levels fails with the macro's run; mutants open at 25 of 30 (83.3%) and 20 of 20. SIGNOFF FAIL on `top-23`'s pair, the whole run in 73 minutes: 13 checks pass (lock, LVS 7 of 7, DRC 3 of 3, bench 12 of 12 with fills across the seam, gatesim, coverage, equiv, crossings, macros); mutants fail (23 of 30 against 85%); timing, parasitics, power, IR, size and placement stop on `tool:` rows, since the abutted pair has no wire to extract; `levels` open with the macro. `make pair`: 142 of 142 fill pins and 26 straps joined; the seam check passes (`pair-seam-5`); the seam timed in OpenSTA through `top-18`'s views missed setup by 592.8 ps (estimate) at SS, on the macro's own fill path | `signoff-1`, `pair-signoff-2` (7f6903a), `pair-seam-5`, `pair-signoff-1` (6152901), `runs/pair-1.rst` |

A figure marked (estimate) rests on the SRAMs' typical-only timing views,
which the integration notes describe under Known limitations.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
reference model and its vectors, the full RTL at the specification's size,
the self-checking testbench and the stack simulation, the constraints of
every level and mode, the tile flow to GDS with views at each corner, the
top flow to GDS and views with its ECO stage, and the pair's assembly,
picture, DRC and LVS (on `top-18`'s pair). The sign-off command's `lock`, `design`, `bench`, `coverage`,
`mutants`, `equiv`, `gatesim`, `crossings`, `structure`, `sdc` and
`constrained` checks pass at both levels. The project's own checks are
written and each has been seen to fail on a bad input: `scripts/flat_timing`
(flat timing and clock insertion and skew across the hierarchy),
`scripts/check_views` (Liberty views against the block's own timing),
`scripts/check_floorplan` (utilization, channels, keep-out, aspect, SLVT
share, cells in all, scan chains), `scripts/scan_shift` (a shift through
every chain on the netlist; 19 of 19 on the routed `top-14` and `top-14e`)
and `scripts/xcheck` (the four-state reset check).

Open, each with its figure above, in `runs/` or in `signoff/pending`:

- The top's setup on `top-23` (`top-signoff-9`): -103.5 ps at SS from
  `res_ready` into the result collector's output registers (169
  endpoints), whose paths out to `res_data` pass by 5.5 ps. The ports sit
  on the west edge and the registers in the spine, 92 to 117 um east
  beyond the tile column; `res_ready` reaches about 160 registers through
  two channel buffers of about 90 ps each and a four-level fan-out tree.
  The registers' clock only moves slack from one path to the other
  (`top-22`: -65.0 ps in, -67.4 ps out), so the pair of paths needs about
  100 ps from placement or the RTL. Attempts so far: repair at global
  route on its parasitics (`top-22`), threshold swaps on the routed
  database (`top-22`, `top-23`), the faster tree (`top-23`), and the
  register beside the pins (`top-25`, `top-26`, off behind
  `MTI_PORT_REGISTER`): +58.4 ps in and +175.2 ps out at placement, but
  the clock's latest sinks at 672.3 ps after the global route's
  balancing, a group that a plain global route of the same tree does not
  reproduce.
- The top's hold: -15.6 ps at SS, -14.2 ps at TT and -15.2 ps at FF (10
  endpoints at SS) on `req_data[60]` into `dispatcher.request_q[60]`,
  whose register is clocked after four delay buffers of the balancing,
  within the port-skew bound, with only the port buffer on the data path;
  the flat timing reads the same path at -35.2 ps at FF against a tile
  register. A 20 ps hold margin on the clk inputs at global route
  (`top-27`) cleared it with one hold buffer, but the fill register's
  bit 81 then stood 46.2 ps after the port registers' mean (port skew
  against 44.45 ps), with hold -23.2 ps at FF on its scan input and the
  flat skew at 101.6 ps at FF, so it was backed out.
- The top's slew: 11 pins over the 320 ps limit at SS on `top-23`, the
  worst 414.5 ps at `fill_path.fill_out_data[116]` and 401.9 ps on
  `result_q[20]` of tile 3's collector entries, whose drivers have no
  faster threshold left for the ECO (`top-22`: 40 pins).
- The top's `clk` slew: 85.2 ps at TT against 60 ps at 3 clock pins of the
  result collector's output register (`top-22`: 4 pins).
- The VSS drop: 2.03% against the macro's 2.0% share, at the row 2 tap's
  clock buffer in the pocket between staggered SRAMs and the keep-out
  (`top-22`: 2.04%). Attempt 1 held the taps in the strip (`top-24`);
  attempt 2 kept every cell off the SRAM columns' span (`top-25`), which
  pushed row 1's SRAM clock branch across the columns and put the clock's
  latest group at 674.4 ps at global route. Both were backed out.
- The pair's whole run on `top-23`'s pair (`pair-signoff-2`, 73 minutes):
  SIGNOFF FAIL, 13 checks pass with LVS, DRC and the bench (fills across
  the seam); mutants fail, 23 of 30 caught against 85%. The bench now has
  a datapath run through every tile of both instances, holds a counter
  access in core reset to an ERROR at once, and the corner set has a
  tiny-time case: by hand on the same draw they catch three more (25 of
  30, `pair-mutants-probe-1`); three of the five left change no output by
  reading, one keeps a clock gate open, one showed once in 2,304 deep
  cancellations. The command's own step in `signoff-1` agrees: 25 of 30. `levels` is open with the macro's run.
- `make signoff` ran in one piece (`signoff-1`, 4 h 08 min) at b8c1a5c, not at
  the present commit, whose suite starts the top's sign-off after the
  tile's and whose flow no longer carries the hold margin; no level signed
  off there but the tile. Its parts: builds 1 h 57 min side by side, the
  tile's sign-off 23 min, the top's 38 min beside it, the top's scan shift
  43 min, flat timing and hand-off 4 min, the pair's sign-off 78 min.
  The pair's DRC and LVS read both
  macros in full (tool: the command's ASAP7 decks take only a macro without
  a GDS as a black box and read no earlier passing run of it; a probe
  without the macro's GDS took 12 minutes but drops `levels`,
  `runs/pair-1.rst`).
- The ECO on the routed database swaps threshold voltages only and cannot
  add cells, so hold rests on the repair at global route. Its slew swaps
  do not check the hold of the paths through a driver they make faster.
- `rst_n`'s test-mode input delay (400 ps), set for the test modes' hold
  repair at global route, stays in the stage's constraints when the
  mission constraints are read again, since OpenSTA's unset_input_delay
  leaves a delay with a reference pin. The flow's reports then read
  `rst_n` at -191.0 ps (`top-23`); the ECO stage drops those lines, and the
  global-route stage still writes them.
- The pair's timing, parasitics, clocks, electrical, power and IR checks
  cannot run, because the sign-off command extracts no wire from a pair
  whose nets join by abutment; they stand on `tool:` rows in
  `signoff/pending`, with the seam's figures from OpenSTA. The pair's port
  budgets, counted from the clock pins since the pair has no registers of
  its own, miss by construction in that OpenSTA run.
- The macro's Liberty views carry the derates and the output wires
  (`flow/mti/timing_view.py`); `scripts/check_views top` finds none of
  11,636 values a corner over 10 ps against `top-signoff-9`'s netlist and
  parasitics (`views-top-23`), but the check and the generator time the
  ports the same way, so it shows a stale or wrong view, not the timing
  method. The tile's views still leave out both, so the tile's port
  comparison fails. `views/mti` holds the views of `top-23`, and `make
  handoff` on that build passes its 22 checks (`handoff-top-23`). Release
  1.0 is not named, since the macro is not signed off.

- The macro's placed cells: 367,360 in all on `top-23` (8 tiles of
  41,203 and 37,736 in the top), 1.53 times the specification's 240,000,
  over the 1.5 times that `scripts/check_floorplan` allows
  (`floorplan-top-23`). Synthesis already gives 300,136 (8 x 34,414 and
  24,824); repair, the clock trees and the hold buffers add 67,224.

Known weaknesses:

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
