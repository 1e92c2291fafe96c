# Fredericia-MTI tile sign-off
include = "signoff/mti_tile.limits.toml"
design = "designs/mti_tile.json"

[files]
synth = "build/mti_tile/results/asap7/mti_tile/base/1_2_yosys.v"
odb = "build/mti_tile/results/asap7/mti_tile/base/6_final.odb"
gds = "build/mti_tile/results/asap7/mti_tile/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mti_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mti_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mti_tile_capture.sdc"]

# Budget outside the tile: the spine's registers and the channel between them
[[timing.port]]
name = "*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMs of the top's testbench, which tests the tile where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Scan flops are swapped in after floorplanning and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow; the RTL ties scan_out low"

[power]
workload = "test=workload"

# The floorplan check must reject a die off the top's track grid
[[fault]]
name = "tile_off_grid"
build = "cp tests/cases/floorplan_fault.mk flow/mti_tile/floorplan.mk"
command = "scripts/check_floorplan tile build/mti_tile/results/asap7/mti_tile/base/3_3_place_gp.odb"
says = "FAIL tile outline grid"
needs = ["build/mti_tile/results/asap7/mti_tile/base/3_3_place_gp.odb"]

# The floorplan check must reject a tile over the SLVT share
[[fault]]
name = "tile_slvt_over"
build = "FAULT_DB=build/mti_tile/results/asap7/mti_tile/base/3_3_place_gp.odb openroad -no_init -no_splash -exit tests/cases/slvt_fault.tcl"
command = "scripts/check_floorplan tile build/mti_tile/results/asap7/mti_tile/base/3_3_place_gp.odb"
says = "FAIL tile SLVT share"
needs = ["build/mti_tile/results/asap7/mti_tile/base/3_3_place_gp.odb"]

# The views that the top's flow reads are committed (make tile-views-commit),
# so that the top can be built beside the tile; each must equal the one that
# this build wrote
[[rebuilt]]
built = "build/mti_tile/views/mti_tile.lef"
committed = "views/mti_tile/mti_tile.lef"

[[rebuilt]]
built = "build/mti_tile/views/mti_tile.lib"
committed = "views/mti_tile/mti_tile.lib"

[[rebuilt]]
built = "build/mti_tile/views/mti_tile_slow.lib"
committed = "views/mti_tile/mti_tile_slow.lib"

[[rebuilt]]
built = "build/mti_tile/views/mti_tile_typical.lib"
committed = "views/mti_tile/mti_tile_typical.lib"

[[rebuilt]]
built = "build/mti_tile/views/mti_tile_fast.lib"
committed = "views/mti_tile/mti_tile_fast.lib"
