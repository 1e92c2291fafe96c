# Two abutted Fredericia-MTI macros: layout sign-off of the stack
include = "signoff/mti_pair.limits.toml"
design = "flow/mti_pair/design.json"

# The macro's views, as the pair's make fragment reads them by default
[vars]
macro_lef = "build/mti/views/mti.lef"
macro_gds = "build/mti/results/asap7/mti/base/6_final.gds"

[files]
odb = "build/mti_pair/mti_pair.odb"
gds = "build/mti_pair/mti_pair.gds"

# SRAMs inside each macro, with the testbench's models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# The macro, signed off at its own level
[[macro]]
name = "mti"
lef = "$macro_lef"
gds = "$macro_gds"
report = "build/signoff/mti/report.json"
