# Fredericia-MTI

Fredericia-MTI is the motion-blur triangle intersector of the ray-tracing
cores, hardened as an arrayable ASAP7 hard macro for 1.125 GHz at the slow
corner (SS, 0.63 V, 100 C). Each test interpolates a triangle's two keyframes
at the ray's time, shears it into the ray's frame and evaluates the
watertight edge test, bit-exact with the reference model in `model/`. Eight
hardened tiles, each with two FP32 multiply-add units, do the arithmetic. A
spine between them holds the nine vertex SRAMs, the ray SRAM, the
dispatcher, the result collector and the AHB-Lite slave.

<img src="doc/images/mti_route.png" width="200" alt="mti routed, before the ECO stage (run top-14), drawn by the flow's final report"> <img src="doc/images/mti_tile_route.png" width="140" alt="mti_tile routed, cell outlines with fill (run tile-2)">

The design is **not signed off**. The RTL is frozen (see below). Both
levels are placed at full size with scan and meet the phase's placed
setup target at the slow corner. The tile is built to GDS with its clock
tree within its share, passes its whole sign-off run (SIGNOFF PASS,
`tile-signoff-4`), and its Liberty views match its own timing within
10 ps at every corner. The top (`top-14`) is routed with no router
violations, but on its own extraction it misses setup by 358.8 ps and
hold by 63.5 ps, from long detoured wires in the spine, and its ECO stage
does not yet run to its end. A trial sign-off of that routed top before
any ECO (`top-signoff-1`) passes LVS, equivalence, the benches, gate-level
simulation and routing, and fails slack, slew and `hclk` slew. The pair of
abutted macros is assembled and its seam checked on the placed macro's
abstract, but its DRC and LVS wait for the macro's final GDS.
The figures below come from the runs named in the table, at the commits
given in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 333 tests per 1,000 cycles or more | 333.3 | `bench-2` (1a11a8d), `ci-2` (d3391a1) |
| Latency, no contention | 90 cycles or less | 70 | `bench-2`, `ci-2` |
| RTL coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off `coverage` (d05ed20) |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 19 of 20, tile 30 of 30 and 20 of 20 | sign-off `mutants` (824f348) |
| Tile cells | about 28,000 | 34,414 synthesized, 4,322 flip-flops | `tile-2` |
| Top cells of its own | about 16,000 | 21,885 synthesized, 8,054 flip-flops | `top-7` (1a11a8d) |
| Tile setup at SS, placed | -45 ps or better in this phase | -1.0 ps | `tile-2` |
| Top setup at SS, placed | -45 ps or better in this phase | +0.9 ps, scan stitched, routed tile views | `top-8` (1f6a450) |
| Tile `clk` arrival, slow | 250 ps share | 234.0 ps mean at sign-off, latest register 268.5 ps | `tile-signoff-2` |
| Macro `clk` insertion and skew, slow | 595 ps and 100 ps | 564.0 ps and 78.3 ps after the top's tree and repair (placement parasitics, tiles at their views' mean latency); 773.5 ps and 237.9 ps on `top-11`'s routed extraction | `top-14` (cdf72e0), `top-11` |
| Top setup and hold at SS and FF, after the tree | met | -41.2 ps and +2.6 ps | `top-14` |
| Top global route | no overflow | total overflow 73 after 30 rounds, 122 after 15, passed to the detailed router; 0 in `top-11` | `top-14`, `top-11` (ab56810) |
| Outline | about 1.5 times as tall as wide | 280 x 420 um | `top-3` onward |
| Tile utilization | 58% | 58.7% at placement, 64.2% routed | `tile-2`, `tile-signoff-2` |
| SLVT share | 28% or less | 7.1% at the top after its tree | `top-14` |
| Tile views against the tile's own timing | within 10 ps | 0 of 3,606 values over 10 ps at each corner | `tile-signoff-4` (cdf72e0) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +21.3 ps (SS), hold +11.6 ps (FF), 15.33 mW, IR drop 0.51%, 0 DRC | `tile-signoff-4` (cdf72e0), as `tile-signoff-2` (ae5aa2a) |
| Top sign-off | SIGNOFF PASS | trial before the ECO: LVS, equivalence, bench, gate-level, routing and power pass; setup -352.7 ps (SS), output setup -201.8 ps, hold -63.5 ps (FF), 378 pins over the slew limit, `hclk` slew 105.75 ps against 60 ps; no verdict yet | `top-signoff-1` (f0524aa flow, configuration fixed since) |
| Pair sign-off | SIGNOFF PASS | not run: no final macro GDS from `make` | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
reference model and its vectors, the full RTL at the specification's size,
the self-checking testbench and the stack simulation, the constraints of
every level and mode, the tile flow to GDS with views at each corner, the
top through its clock tree, and placement timing at both levels. The
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
checks pass at both levels. The project's own checks are written and each
has been seen to fail on a bad input: `scripts/flat_timing` (flat timing
and clock insertion and skew across the hierarchy), `scripts/check_views`
(Liberty views against the block's own timing), `scripts/check_floorplan`
(utilization, channels, keep-out, aspect, SLVT share, cells in all, scan
chains), `scripts/scan_shift` (a shift through every chain on the netlist)
and `scripts/xcheck` (the four-state reset check).

Open, each with its figure above, in `runs/` or in `signoff/pending`:

- The top's routed timing. `top-14` routed in 43 minutes with no
  violations (global route left a total overflow of 122 at the west SRAMs'
  pin edges), but on its own extraction setup is -358.8 ps (358
  endpoints), hold -63.5 ps, and `clk` reads 631.6 ps of insertion and
  144.8 ps of skew at SS, the latest sink an SRAM clock pin. The worst
  paths are long wires: a BUFx3 from placement drives 74.7 fF to the fill
  path's compare (about 620 ps of wire), and tile outputs reach the result
  collector with up to 1.79 ns of slew. The scripted ECO stage
  (`flow/mti/eco.tcl`, `make top-eco`) first crashed in the global
  router's callback, then stopped on RSZ-0074 when a repair move built a
  net, and now repairs by sizing, Vt and pin swaps only, which took setup
  from -358.8 to -116.1 ps and hold to +5.0 ps before the router ran. Its
  detailed route then counted 1,460,069 violations at 40% of its first
  round and was stopped, most likely because the second global route left
  the untouched nets without guides (`runs/top.rst`). Until that is mended,
  `make top` and `make signoff` stop at the ECO stage.
- The top's clock tree meets the budgets on placement parasitics
  (`top-14`: 564.0 ps and 78.3 ps at SS) but not on routed ones (631.6 ps
  and 144.8 ps), and `hclk`'s tree breaks the 60 ps clock slew limit at 44
  pins.
- The top's IR drop: with the feed points moved onto the M9 straps, the
  trial reads 3.10% on VSS and 1.68% on VDD against 2.0%, the worst points
  inside vertex SRAMs 0 and 1 (`top-signoff-1`).
- The top's views, flat timing and whole sign-off verdict, and the scan
  shift on a routed netlist.
- The pair's DRC and LVS, which need the routed macro's GDS.
- The tile's latest register sees `clk` 268.5 ps after its pin at the slow
  corner, above the 250 ps share, although the mean is 234.0 ps. Whether the
  macro's 595 ps and 100 ps hold across the levels needs the flat timing of
  the routed top.

Known weaknesses:

- Throughput sits exactly at the floor (333.3 against 333), so one missed
  start slot in the measured window fails the workload.
- The tile's latency has one cycle to spare (63 of 64 cycles from beat 0 to
  the result).
- Gate-level simulation of the top has not been run. The sign-off command's
  gate-level runs of the tile pass, but a trial of the tile's netlist with
  the platform's zero-delay cell models showed a race between the
  free-running pin registers and the gated datapath clock, which
  disappears with a 20 ps flip-flop delay.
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

The RTL of the macro is frozen at commit 1a11a8d. The last two changes came
from the top's placement runs: the completion queue keeps its oldest mask in
a register (`top-4` read -133.9 ps through the 32-slot read mux), and the
tiles' credit and result outputs are gated by `core_run_q` alone (`top-6`
read -65.7 ps from the reset synchronizer). From here on an RTL change needs
a reason from a report, a review or a failing test, and its commit names it.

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
| `make top-place`, `make top` | The top level through placement, and to GDS |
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
