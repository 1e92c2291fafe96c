# Two abutted Fredericia-MTI macros: sign-off of the stack
include = "signoff/mti_pair.limits.toml"
design = "flow/mti_pair/design.json"

# The macro's views, as the pair's make fragment reads them by default
[vars]
macro_lef = "build/mti/views/mti.lef"
macro_gds = "build/mti/results/asap7/mti/base/6_final.gds"
macro_views = "build/mti/views"

[files]
synth = "build/mti_pair/mti_pair.v"
odb = "build/mti_pair/mti_pair.odb"
gds = "build/mti_pair/mti_pair.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mti_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mti_pair_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mti_pair_capture.sdc"]

# Ports that the specification gives no budget in mission mode (the resets,
# scan, clocks and static inputs) take the budget of the west datapath ports,
# as at the macro
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In the test modes every port takes the tightest mission budget
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SRAMs inside each macro, with the testbench's models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# The macro, signed off at its own level. On ASAP7 the sign-off decks take
# only a macro without a gds as a black box, and read no earlier passing run
# of it, so the pair's drc and lvs read both instances in full. The gds
# stays, because levels holds the pair to the macro's run on this GDS.
[[macro]]
name = "mti"
lef = "$macro_lef"
gds = "$macro_gds"
lib = { slow = "$macro_views/mti_slow.lib", typical = "$macro_views/mti_typical.lib", fast = "$macro_views/mti_fast.lib" }
report = "build/signoff/mti/report.json"

# Crossings at the instances' pins. The synchronizers inside each instance
# are judged by the macro's own run, so the pair sees only its pins.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "each instance's core reset is asynchronous at its pin and reaches only that instance's two-flop synchronizer, which the macro's own run holds to the reset scheme"

[[crossing]]
scheme = "static"
from = ["strap_inst"]
reason = "tied at integration, and static while rst_n is high"

[[crossing]]
scheme = "static"
from = ["stack[*].res_data[159]", "stack[*].res_data[160]", "stack[*].res_data[161]", "stack[*].res_data[162]", "stack[*].res_data[163]", "stack[*].res_data[164]", "stack[*].res_data[165]", "stack[*].res_data[166]", "stack[*].res_data[167]", "stack[*].res_data[168]", "stack[*].res_data[169]", "stack[*].res_data[170]", "stack[*].res_data[171]", "stack[*].res_data[172]", "stack[*].res_data[173]", "stack[*].res_data[174]", "stack[*].res_data[175]", "stack[*].res_data[176]", "stack[*].res_data[177]", "stack[*].res_data[178]", "stack[*].res_data[179]", "stack[*].res_data[180]", "stack[*].res_data[181]", "stack[*].res_data[182]", "stack[*].res_data[183]", "stack[*].res_data[184]", "stack[*].res_data[185]", "stack[*].res_data[186]", "stack[*].res_data[187]", "stack[*].res_data[188]", "stack[*].res_data[189]", "stack[*].res_data[190]", "stack[*].res_data[191]"]
reason = "reserved result bits, which each instance returns as 0 (Fredericia-MTI interface, Field layouts); the macro's Liberty views give them no arc, so they look asynchronous at the pair"

[power]
workload = "test=workload"
