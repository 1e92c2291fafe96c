# Fredericia-MTI

Fredericia-MTI is the motion-blur triangle intersector of the ray-tracing
cores, hardened as an ASAP7 hard macro for 1.125 GHz at the slow corner. Eight
hardened tiles do the floating-point work, and a spine between them holds the
ten SRAMs, the dispatcher, the result collector and the AHB-Lite slave.

## Building and testing

You need the installed EDA tools (Yosys, OpenROAD and OpenROAD-flow-scripts in
`/opt/orfs/flow`, Verilator, Icarus Verilog, KLayout) and the `signoff`
command. Every build goes under `build/`.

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

A stage runs again only when the content of its inputs changes, so a build
folder kept from an earlier checkout is reused.

## Status

The design is not signed off. Open items stand in `signoff/pending`.
