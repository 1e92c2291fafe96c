# Fredericia-MTI

Fredericia-MTI is the motion-blur triangle intersector of the ray-tracing
cores, hardened as an arrayable ASAP7 hard macro for 1.125 GHz at the slow
corner (SS, 0.63 V, 100 C). Each test interpolates a triangle's two keyframes
at the ray's time, shears it into the ray's frame and evaluates the
watertight edge test, bit-exact with the reference model in `model/`. Eight
hardened tiles, each with two FP32 multiply-add units, do the arithmetic. A
spine between them holds the nine vertex SRAMs, the ray SRAM, the
dispatcher, the result collector and the AHB-Lite slave.

<img src="doc/images/mti_place.png" width="200" alt="mti after detailed placement (run top-3)">

The design is **not signed off**. The RTL is frozen (see below). The first pass has the
full-size design through placement at both levels and the tile through
routing. The tile's first whole sign-off run passed 26 checks, among them
slack, gate-level simulation, equivalence, DRC, LVS and IR drop, and failed
two (a missing port buffer on `scan_out`, and no recorded figures yet). The figures below come from the runs named in the table, at the
commits given in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 333 tests per 1,000 cycles or more | 333.3 | `ci-1` (758f113) |
| Latency, no contention | 90 cycles or less | 70 | `ci-1` (758f113) |
| Tile cells | about 28,000 | 34,383 synthesized | `tile-1` (1114d2d) |
| Tile setup at SS, placed | -45 ps or better in this phase | -4.4 ps | `tile-1` (1114d2d) |
| Tile setup and hold, routed, every corner | 0 ps or better | +23.0 ps setup, +6.2 ps hold | `tile-signoff-1` (98755ed) |
| Tile power, workload | | 16.96 mW, IR drop within 1% | `tile-signoff-1` (98755ed) |
| Top setup at SS, placed | -45 ps or better in this phase | +0.9 ps with scan at the top and the routed tile's views | `top-8` (1f6a450) |
| Outline | about 1.5 times as tall as wide | 280 x 420 um | `top-3` (23d94d3) |
| Tile utilization | 58% | 59% at placement, 63.5% routed | `tile-1` (1114d2d) |
| `clk` skew | 100 ps | 157 ps inside the tile (flow estimate); the tile's sign-off clock check passes | `tile-1`, `tile-signoff-1` |
| SLVT share | 28% or less | 0.4% in the tile | `tile-1` (1114d2d) |
| Insertion delay, IR drop, Liberty views | see the plan | not measured yet | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
reference model and its vectors, the full RTL at the specification's size,
the self-checking testbench and the stack simulation, the constraints of
every level and mode, the tile flow to GDS and the top through placement.
The sign-off command's `lock`, `design` and `bench` checks pass at both
levels, and its mutant check passes at both levels.

Open, each with its figure above or in `signoff/pending`: the tile's rebuild with its `scan_out` buffers, the tile's clock
latency (about 290 ps against its 250 ps share),
the top's clock tree, routing and GDS, the pair of abutted instances, the
Liberty views against the macro's own timing, power and IR drop, and a whole
sign-off run at every level. The project's own scripts for flat timing, scan
shift, insertion delay and the remaining targets are not written yet, except
the four-state reset check (`scripts/xcheck`, 11 passed).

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
