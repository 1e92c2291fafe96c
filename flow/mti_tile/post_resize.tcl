# Tile placement repair

# Repair setup before legalization. Synthesis maps to LVT and RVT only, so
# SLVT cells come in here, through Vt swaps on the paths that need them.
estimate_parasitics -placement
repair_timing_helper -setup
