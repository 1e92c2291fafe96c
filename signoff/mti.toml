# Fredericia-MTI macro sign-off
include = "signoff/mti.limits.toml"
design = "design.json"

# The top's flow results, which a trial run may take from another work folder
[vars]
top = "build/mti/results/asap7/mti/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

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

# Registers go by their instance names in the routed netlist, where each
# sits inside its unit's hierarchy
[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.dispatch_enable"]
reason = "CTRL.dispatch_enable into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.access_request"]
reason = "counter request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["counters.access_acknowledge"]
reason = "counter acknowledge into the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["counters.link_ready"]
reason = "the core's ready flag, read as STATUS.core_in_reset in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.access_index", "ahb_slave.access_clear"]
reason = "counter index and clear, held by the fabric side while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["counters.snapshot"]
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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes single transfers only, so HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL bit 0 is the only writable register bit, and a write to CNT_CLEAR clears whatever its data (Fredericia-MTI interface, AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["ray_data[236]", "ray_data[237]", "ray_data[238]", "ray_data[239]", "ray_data[240]", "ray_data[241]", "ray_data[242]", "ray_data[243]", "ray_data[244]", "ray_data[245]", "ray_data[246]", "ray_data[247]", "ray_data[248]", "ray_data[249]", "ray_data[250]", "ray_data[251]", "ray_data[252]", "ray_data[253]", "ray_data[254]", "ray_data[255]", "req_data[62]", "req_data[63]"]
reason = "reserved bits of the ray record and the test request, which the specification asks the sender to drive to 0 (Fredericia-MTI interface, Field layouts)"

[[allow]]
what = "constant_output"
names = ["res_data[159]", "res_data[160]", "res_data[161]", "res_data[162]", "res_data[163]", "res_data[164]", "res_data[165]", "res_data[166]", "res_data[167]", "res_data[168]", "res_data[169]", "res_data[170]", "res_data[171]", "res_data[172]", "res_data[173]", "res_data[174]", "res_data[175]", "res_data[176]", "res_data[177]", "res_data[178]", "res_data[179]", "res_data[180]", "res_data[181]", "res_data[182]", "res_data[183]", "res_data[184]", "res_data[185]", "res_data[186]", "res_data[187]", "res_data[188]", "res_data[189]", "res_data[190]", "res_data[191]"]
reason = "reserved bits of the result, which the macro returns as 0 (Fredericia-MTI interface, Field layouts)"

[power]
workload = "test=workload"

# Feed points of the parent's grid over crossings of each rail's M8 and M9
# straps, 43.2 um apart for each rail, with the VSS points offset by
# (18.4, 18.4) um. Each point feeds its M9 strap at three places over 16 um. The grid puts VSS first:
# its M9 straps are centred at x = 4.54 + 21.6 n um and its M8 straps at
# y = 5.08 + 21.6 n um, VDD's at 7.74 and 8.28 + 21.6 n um.
sources.VDD = [
  ["M9", 7.74, 2.28], ["M9", 7.74, 8.28], ["M9", 7.74, 14.28],
  ["M9", 50.94, 2.28], ["M9", 50.94, 8.28], ["M9", 50.94, 14.28],
  ["M9", 94.14, 2.28], ["M9", 94.14, 8.28], ["M9", 94.14, 14.28],
  ["M9", 137.34, 2.28], ["M9", 137.34, 8.28], ["M9", 137.34, 14.28],
  ["M9", 180.54, 2.28], ["M9", 180.54, 8.28], ["M9", 180.54, 14.28],
  ["M9", 223.74, 2.28], ["M9", 223.74, 8.28], ["M9", 223.74, 14.28],
  ["M9", 266.94, 2.28], ["M9", 266.94, 8.28], ["M9", 266.94, 14.28],
  ["M9", 7.74, 45.48], ["M9", 7.74, 51.48], ["M9", 7.74, 57.48],
  ["M9", 50.94, 45.48], ["M9", 50.94, 51.48], ["M9", 50.94, 57.48],
  ["M9", 94.14, 45.48], ["M9", 94.14, 51.48], ["M9", 94.14, 57.48],
  ["M9", 137.34, 45.48], ["M9", 137.34, 51.48], ["M9", 137.34, 57.48],
  ["M9", 180.54, 45.48], ["M9", 180.54, 51.48], ["M9", 180.54, 57.48],
  ["M9", 223.74, 45.48], ["M9", 223.74, 51.48], ["M9", 223.74, 57.48],
  ["M9", 266.94, 45.48], ["M9", 266.94, 51.48], ["M9", 266.94, 57.48],
  ["M9", 7.74, 88.68], ["M9", 7.74, 94.68], ["M9", 7.74, 100.68],
  ["M9", 50.94, 88.68], ["M9", 50.94, 94.68], ["M9", 50.94, 100.68],
  ["M9", 94.14, 88.68], ["M9", 94.14, 94.68], ["M9", 94.14, 100.68],
  ["M9", 137.34, 88.68], ["M9", 137.34, 94.68], ["M9", 137.34, 100.68],
  ["M9", 180.54, 88.68], ["M9", 180.54, 94.68], ["M9", 180.54, 100.68],
  ["M9", 223.74, 88.68], ["M9", 223.74, 94.68], ["M9", 223.74, 100.68],
  ["M9", 266.94, 88.68], ["M9", 266.94, 94.68], ["M9", 266.94, 100.68],
  ["M9", 7.74, 131.88], ["M9", 7.74, 137.88], ["M9", 7.74, 143.88],
  ["M9", 50.94, 131.88], ["M9", 50.94, 137.88], ["M9", 50.94, 143.88],
  ["M9", 94.14, 131.88], ["M9", 94.14, 137.88], ["M9", 94.14, 143.88],
  ["M9", 137.34, 131.88], ["M9", 137.34, 137.88], ["M9", 137.34, 143.88],
  ["M9", 180.54, 131.88], ["M9", 180.54, 137.88], ["M9", 180.54, 143.88],
  ["M9", 223.74, 131.88], ["M9", 223.74, 137.88], ["M9", 223.74, 143.88],
  ["M9", 266.94, 131.88], ["M9", 266.94, 137.88], ["M9", 266.94, 143.88],
  ["M9", 7.74, 175.08], ["M9", 7.74, 181.08], ["M9", 7.74, 187.08],
  ["M9", 50.94, 175.08], ["M9", 50.94, 181.08], ["M9", 50.94, 187.08],
  ["M9", 94.14, 175.08], ["M9", 94.14, 181.08], ["M9", 94.14, 187.08],
  ["M9", 137.34, 175.08], ["M9", 137.34, 181.08], ["M9", 137.34, 187.08],
  ["M9", 180.54, 175.08], ["M9", 180.54, 181.08], ["M9", 180.54, 187.08],
  ["M9", 223.74, 175.08], ["M9", 223.74, 181.08], ["M9", 223.74, 187.08],
  ["M9", 266.94, 175.08], ["M9", 266.94, 181.08], ["M9", 266.94, 187.08],
  ["M9", 7.74, 218.28], ["M9", 7.74, 224.28], ["M9", 7.74, 230.28],
  ["M9", 50.94, 218.28], ["M9", 50.94, 224.28], ["M9", 50.94, 230.28],
  ["M9", 94.14, 218.28], ["M9", 94.14, 224.28], ["M9", 94.14, 230.28],
  ["M9", 137.34, 218.28], ["M9", 137.34, 224.28], ["M9", 137.34, 230.28],
  ["M9", 180.54, 218.28], ["M9", 180.54, 224.28], ["M9", 180.54, 230.28],
  ["M9", 223.74, 218.28], ["M9", 223.74, 224.28], ["M9", 223.74, 230.28],
  ["M9", 266.94, 218.28], ["M9", 266.94, 224.28], ["M9", 266.94, 230.28],
  ["M9", 7.74, 261.48], ["M9", 7.74, 267.48], ["M9", 7.74, 273.48],
  ["M9", 50.94, 261.48], ["M9", 50.94, 267.48], ["M9", 50.94, 273.48],
  ["M9", 94.14, 261.48], ["M9", 94.14, 267.48], ["M9", 94.14, 273.48],
  ["M9", 137.34, 261.48], ["M9", 137.34, 267.48], ["M9", 137.34, 273.48],
  ["M9", 180.54, 261.48], ["M9", 180.54, 267.48], ["M9", 180.54, 273.48],
  ["M9", 223.74, 261.48], ["M9", 223.74, 267.48], ["M9", 223.74, 273.48],
  ["M9", 266.94, 261.48], ["M9", 266.94, 267.48], ["M9", 266.94, 273.48],
  ["M9", 7.74, 304.68], ["M9", 7.74, 310.68], ["M9", 7.74, 316.68],
  ["M9", 50.94, 304.68], ["M9", 50.94, 310.68], ["M9", 50.94, 316.68],
  ["M9", 94.14, 304.68], ["M9", 94.14, 310.68], ["M9", 94.14, 316.68],
  ["M9", 137.34, 304.68], ["M9", 137.34, 310.68], ["M9", 137.34, 316.68],
  ["M9", 180.54, 304.68], ["M9", 180.54, 310.68], ["M9", 180.54, 316.68],
  ["M9", 223.74, 304.68], ["M9", 223.74, 310.68], ["M9", 223.74, 316.68],
  ["M9", 266.94, 304.68], ["M9", 266.94, 310.68], ["M9", 266.94, 316.68],
  ["M9", 7.74, 347.88], ["M9", 7.74, 353.88], ["M9", 7.74, 359.88],
  ["M9", 50.94, 347.88], ["M9", 50.94, 353.88], ["M9", 50.94, 359.88],
  ["M9", 94.14, 347.88], ["M9", 94.14, 353.88], ["M9", 94.14, 359.88],
  ["M9", 137.34, 347.88], ["M9", 137.34, 353.88], ["M9", 137.34, 359.88],
  ["M9", 180.54, 347.88], ["M9", 180.54, 353.88], ["M9", 180.54, 359.88],
  ["M9", 223.74, 347.88], ["M9", 223.74, 353.88], ["M9", 223.74, 359.88],
  ["M9", 266.94, 347.88], ["M9", 266.94, 353.88], ["M9", 266.94, 359.88],
  ["M9", 7.74, 391.08], ["M9", 7.74, 397.08], ["M9", 7.74, 403.08],
  ["M9", 50.94, 391.08], ["M9", 50.94, 397.08], ["M9", 50.94, 403.08],
  ["M9", 94.14, 391.08], ["M9", 94.14, 397.08], ["M9", 94.14, 403.08],
  ["M9", 137.34, 391.08], ["M9", 137.34, 397.08], ["M9", 137.34, 403.08],
  ["M9", 180.54, 391.08], ["M9", 180.54, 397.08], ["M9", 180.54, 403.08],
  ["M9", 223.74, 391.08], ["M9", 223.74, 397.08], ["M9", 223.74, 403.08],
  ["M9", 266.94, 391.08], ["M9", 266.94, 397.08], ["M9", 266.94, 403.08],
]
sources.VSS = [
  ["M9", 26.14, 20.68], ["M9", 26.14, 26.68], ["M9", 26.14, 32.68],
  ["M9", 69.34, 20.68], ["M9", 69.34, 26.68], ["M9", 69.34, 32.68],
  ["M9", 112.54, 20.68], ["M9", 112.54, 26.68], ["M9", 112.54, 32.68],
  ["M9", 155.74, 20.68], ["M9", 155.74, 26.68], ["M9", 155.74, 32.68],
  ["M9", 198.94, 20.68], ["M9", 198.94, 26.68], ["M9", 198.94, 32.68],
  ["M9", 242.14, 20.68], ["M9", 242.14, 26.68], ["M9", 242.14, 32.68],
  ["M9", 26.14, 63.88], ["M9", 26.14, 69.88], ["M9", 26.14, 75.88],
  ["M9", 69.34, 63.88], ["M9", 69.34, 69.88], ["M9", 69.34, 75.88],
  ["M9", 112.54, 63.88], ["M9", 112.54, 69.88], ["M9", 112.54, 75.88],
  ["M9", 155.74, 63.88], ["M9", 155.74, 69.88], ["M9", 155.74, 75.88],
  ["M9", 198.94, 63.88], ["M9", 198.94, 69.88], ["M9", 198.94, 75.88],
  ["M9", 242.14, 63.88], ["M9", 242.14, 69.88], ["M9", 242.14, 75.88],
  ["M9", 26.14, 107.08], ["M9", 26.14, 113.08], ["M9", 26.14, 119.08],
  ["M9", 69.34, 107.08], ["M9", 69.34, 113.08], ["M9", 69.34, 119.08],
  ["M9", 112.54, 107.08], ["M9", 112.54, 113.08], ["M9", 112.54, 119.08],
  ["M9", 155.74, 107.08], ["M9", 155.74, 113.08], ["M9", 155.74, 119.08],
  ["M9", 198.94, 107.08], ["M9", 198.94, 113.08], ["M9", 198.94, 119.08],
  ["M9", 242.14, 107.08], ["M9", 242.14, 113.08], ["M9", 242.14, 119.08],
  ["M9", 26.14, 150.28], ["M9", 26.14, 156.28], ["M9", 26.14, 162.28],
  ["M9", 69.34, 150.28], ["M9", 69.34, 156.28], ["M9", 69.34, 162.28],
  ["M9", 112.54, 150.28], ["M9", 112.54, 156.28], ["M9", 112.54, 162.28],
  ["M9", 155.74, 150.28], ["M9", 155.74, 156.28], ["M9", 155.74, 162.28],
  ["M9", 198.94, 150.28], ["M9", 198.94, 156.28], ["M9", 198.94, 162.28],
  ["M9", 242.14, 150.28], ["M9", 242.14, 156.28], ["M9", 242.14, 162.28],
  ["M9", 26.14, 193.48], ["M9", 26.14, 199.48], ["M9", 26.14, 205.48],
  ["M9", 69.34, 193.48], ["M9", 69.34, 199.48], ["M9", 69.34, 205.48],
  ["M9", 112.54, 193.48], ["M9", 112.54, 199.48], ["M9", 112.54, 205.48],
  ["M9", 155.74, 193.48], ["M9", 155.74, 199.48], ["M9", 155.74, 205.48],
  ["M9", 198.94, 193.48], ["M9", 198.94, 199.48], ["M9", 198.94, 205.48],
  ["M9", 242.14, 193.48], ["M9", 242.14, 199.48], ["M9", 242.14, 205.48],
  ["M9", 26.14, 236.68], ["M9", 26.14, 242.68], ["M9", 26.14, 248.68],
  ["M9", 69.34, 236.68], ["M9", 69.34, 242.68], ["M9", 69.34, 248.68],
  ["M9", 112.54, 236.68], ["M9", 112.54, 242.68], ["M9", 112.54, 248.68],
  ["M9", 155.74, 236.68], ["M9", 155.74, 242.68], ["M9", 155.74, 248.68],
  ["M9", 198.94, 236.68], ["M9", 198.94, 242.68], ["M9", 198.94, 248.68],
  ["M9", 242.14, 236.68], ["M9", 242.14, 242.68], ["M9", 242.14, 248.68],
  ["M9", 26.14, 279.88], ["M9", 26.14, 285.88], ["M9", 26.14, 291.88],
  ["M9", 69.34, 279.88], ["M9", 69.34, 285.88], ["M9", 69.34, 291.88],
  ["M9", 112.54, 279.88], ["M9", 112.54, 285.88], ["M9", 112.54, 291.88],
  ["M9", 155.74, 279.88], ["M9", 155.74, 285.88], ["M9", 155.74, 291.88],
  ["M9", 198.94, 279.88], ["M9", 198.94, 285.88], ["M9", 198.94, 291.88],
  ["M9", 242.14, 279.88], ["M9", 242.14, 285.88], ["M9", 242.14, 291.88],
  ["M9", 26.14, 323.08], ["M9", 26.14, 329.08], ["M9", 26.14, 335.08],
  ["M9", 69.34, 323.08], ["M9", 69.34, 329.08], ["M9", 69.34, 335.08],
  ["M9", 112.54, 323.08], ["M9", 112.54, 329.08], ["M9", 112.54, 335.08],
  ["M9", 155.74, 323.08], ["M9", 155.74, 329.08], ["M9", 155.74, 335.08],
  ["M9", 198.94, 323.08], ["M9", 198.94, 329.08], ["M9", 198.94, 335.08],
  ["M9", 242.14, 323.08], ["M9", 242.14, 329.08], ["M9", 242.14, 335.08],
  ["M9", 26.14, 366.28], ["M9", 26.14, 372.28], ["M9", 26.14, 378.28],
  ["M9", 69.34, 366.28], ["M9", 69.34, 372.28], ["M9", 69.34, 378.28],
  ["M9", 112.54, 366.28], ["M9", 112.54, 372.28], ["M9", 112.54, 378.28],
  ["M9", 155.74, 366.28], ["M9", 155.74, 372.28], ["M9", 155.74, 378.28],
  ["M9", 198.94, 366.28], ["M9", 198.94, 372.28], ["M9", 198.94, 378.28],
  ["M9", 242.14, 366.28], ["M9", 242.14, 372.28], ["M9", 242.14, 378.28],
]

# The floorplan check must reject a cell in the keep-out of the routed top
[[fault]]
name = "top_keepout_cell"
build = "FAULT_DB=build/mti/results/asap7/mti/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/keepout_fault.tcl"
command = "scripts/check_floorplan top build/mti/results/asap7/mti/base/6_final.odb"
says = "FAIL top keep-out empty"
needs = ["build/mti/results/asap7/mti/base/6_final.odb"]

# Committed views of the macro, which integrators take
[[rebuilt]]
built = "build/mti/views/mti.lef"
committed = "views/mti/mti.lef"

[[rebuilt]]
built = "build/mti/views/mti_slow.lib"
committed = "views/mti/mti_slow.lib"

[[rebuilt]]
built = "build/mti/views/mti_typical.lib"
committed = "views/mti/mti_typical.lib"

[[rebuilt]]
built = "build/mti/views/mti_fast.lib"
committed = "views/mti/mti_fast.lib"
