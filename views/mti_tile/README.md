# Committed views of mti_tile

Generated files: `make tile` writes them from the routed tile with
`flow/mti_tile/views.tcl`, one corner to a session, into
`build/mti_tile/views/`, and `make tile-views-commit` copies them here.
The top's flow reads these copies, so that the top can be built beside the
tile. The tile's sign-off configuration lists each under `[[rebuilt]]`, so
its run fails when a rebuilt view differs from the copy here.

- `mti_tile.lef`: the abstract, from `write_abstract_lef`
- `mti_tile_slow.lib`, `mti_tile_typical.lib`, `mti_tile_fast.lib`: the
  timing views at SS, TT and FF, from `write_timing_model`
- `mti_tile.lib`: a copy of the slow view, which the top's synthesis reads
