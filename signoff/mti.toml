# Fredericia-MTI macro sign-off
include = "signoff/mti.limits.toml"
design = "design.json"

[files]
synth = "build/mti/results/asap7/mti/base/1_2_yosys.v"
odb = "build/mti/results/asap7/mti/base/6_final.odb"
gds = "build/mti/results/asap7/mti/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mti_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mti_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mti_capture.sdc"]

# Ports that the specification gives no budget in mission mode (hresetn, scan,
# clocks and static inputs) take the budget of the west datapath ports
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

# Macros: the SRAMs, whose behavioural models the testbench uses, and the hardened tile
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "mti_tile"
lef = "build/mti_tile/views/mti_tile.lef"
gds = "build/mti_tile/results/asap7/mti_tile/base/6_final.gds"
lib = { slow = "build/mti_tile/views/mti_tile_slow.lib", typical = "build/mti_tile/views/mti_tile_typical.lib", fast = "build/mti_tile/views/mti_tile_fast.lib" }
report = "build/signoff/mti_tile/report.json"

# Scan flops of the spine are swapped in and stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the spine's scan flops and stitches them behind each tile's chains; the RTL ties scan_out[8] low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer, so the tester drives the reset on the tester clock"

[[crossing]]
scheme = "synchroniser"
from = ["dispatch_enable_hclk"]
reason = "CTRL.dispatch_enable into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["access_request"]
reason = "counter request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["access_acknowledge"]
reason = "counter acknowledge into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["link_ready"]
reason = "the core's ready flag, read as STATUS.core_in_reset in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["access_index", "access_clear"]
reason = "counter index and clear, held by the fabric side while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["snapshot"]
reason = "counter snapshot, held by the core side while the synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["strap_inst"]
reason = "tied at integration, and static while rst_n is high"

# Inputs that the AHB-Lite slave ignores
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave supports single transfers and ignores the burst and protection attributes"

[power]
workload = "test=workload"

# The floorplan check must reject a cell in the keep-out of the routed top
[[fault]]
name = "top_keepout_cell"
build = "FAULT_DB=build/mti/results/asap7/mti/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/keepout_fault.tcl"
command = "scripts/check_floorplan top build/mti/results/asap7/mti/base/6_final.odb"
says = "FAIL top keep-out empty"
needs = ["build/mti/results/asap7/mti/base/6_final.odb"]
