# Committed views of mti

Generated files: `make top` writes them from the routed macro with
`flow/mti/views.tcl`, one corner to a session and from
`constraints/mti_views.sdc`, which sets no driving cell, into
`build/mti/views/`. `make top-views-commit` copies them here from the build
that is released. No flow reads these copies. They are the macro's views
for integration, and `make handoff` gathers the same files with the GDS,
netlists and parasitics, which are never committed.

- `mti.lef`: the abstract, from `write_abstract_lef` with its obstructions
  rewritten by `flow/mti/abstract_lef.py` (M1 to M4 open over the
  keep-out, M5 to M8 over the whole outline, the M9 supply straps as pins)
- `mti_slow.lib`, `mti_typical.lib`, `mti_fast.lib`: the timing views at
  SS, TT and FF, from `write_timing_model`, with each port's setup, hold,
  clock-to-output and output slew replaced by `flow/mti/timing_view.py` with
  the derated values that `views.tcl` times at the pins in the same session

`scripts/check_views top` compares each timing view with the macro's own
timing at its corner, and `scripts/check_handoff` compares the abstract
with the GDS, the timing views and the netlists.
