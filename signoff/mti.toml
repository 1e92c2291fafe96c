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

# Micro-bumps over the M9 straps, 43.2 um apart for each rail, with the VSS
# array offset by (18.4, 21.6) um. Each bump feeds its strap at three points
# under its 16 um pad. The grid puts VSS first: its M9 straps are centred at
# x = 4.54 + 21.6 n um and VDD's at 7.74 + 21.6 n um.
sources.VDD = [
  ["M9", 7.74, 9.6], ["M9", 7.74, 15.6], ["M9", 7.74, 21.6],
  ["M9", 50.94, 9.6], ["M9", 50.94, 15.6], ["M9", 50.94, 21.6],
  ["M9", 94.14, 9.6], ["M9", 94.14, 15.6], ["M9", 94.14, 21.6],
  ["M9", 137.34, 9.6], ["M9", 137.34, 15.6], ["M9", 137.34, 21.6],
  ["M9", 180.54, 9.6], ["M9", 180.54, 15.6], ["M9", 180.54, 21.6],
  ["M9", 223.74, 9.6], ["M9", 223.74, 15.6], ["M9", 223.74, 21.6],
  ["M9", 266.94, 9.6], ["M9", 266.94, 15.6], ["M9", 266.94, 21.6],
  ["M9", 7.74, 52.8], ["M9", 7.74, 58.8], ["M9", 7.74, 64.8],
  ["M9", 50.94, 52.8], ["M9", 50.94, 58.8], ["M9", 50.94, 64.8],
  ["M9", 94.14, 52.8], ["M9", 94.14, 58.8], ["M9", 94.14, 64.8],
  ["M9", 137.34, 52.8], ["M9", 137.34, 58.8], ["M9", 137.34, 64.8],
  ["M9", 180.54, 52.8], ["M9", 180.54, 58.8], ["M9", 180.54, 64.8],
  ["M9", 223.74, 52.8], ["M9", 223.74, 58.8], ["M9", 223.74, 64.8],
  ["M9", 266.94, 52.8], ["M9", 266.94, 58.8], ["M9", 266.94, 64.8],
  ["M9", 7.74, 96.0], ["M9", 7.74, 102.0], ["M9", 7.74, 108.0],
  ["M9", 50.94, 96.0], ["M9", 50.94, 102.0], ["M9", 50.94, 108.0],
  ["M9", 94.14, 96.0], ["M9", 94.14, 102.0], ["M9", 94.14, 108.0],
  ["M9", 137.34, 96.0], ["M9", 137.34, 102.0], ["M9", 137.34, 108.0],
  ["M9", 180.54, 96.0], ["M9", 180.54, 102.0], ["M9", 180.54, 108.0],
  ["M9", 223.74, 96.0], ["M9", 223.74, 102.0], ["M9", 223.74, 108.0],
  ["M9", 266.94, 96.0], ["M9", 266.94, 102.0], ["M9", 266.94, 108.0],
  ["M9", 7.74, 139.2], ["M9", 7.74, 145.2], ["M9", 7.74, 151.2],
  ["M9", 50.94, 139.2], ["M9", 50.94, 145.2], ["M9", 50.94, 151.2],
  ["M9", 94.14, 139.2], ["M9", 94.14, 145.2], ["M9", 94.14, 151.2],
  ["M9", 137.34, 139.2], ["M9", 137.34, 145.2], ["M9", 137.34, 151.2],
  ["M9", 180.54, 139.2], ["M9", 180.54, 145.2], ["M9", 180.54, 151.2],
  ["M9", 223.74, 139.2], ["M9", 223.74, 145.2], ["M9", 223.74, 151.2],
  ["M9", 266.94, 139.2], ["M9", 266.94, 145.2], ["M9", 266.94, 151.2],
  ["M9", 7.74, 182.4], ["M9", 7.74, 188.4], ["M9", 7.74, 194.4],
  ["M9", 50.94, 182.4], ["M9", 50.94, 188.4], ["M9", 50.94, 194.4],
  ["M9", 94.14, 182.4], ["M9", 94.14, 188.4], ["M9", 94.14, 194.4],
  ["M9", 137.34, 182.4], ["M9", 137.34, 188.4], ["M9", 137.34, 194.4],
  ["M9", 180.54, 182.4], ["M9", 180.54, 188.4], ["M9", 180.54, 194.4],
  ["M9", 223.74, 182.4], ["M9", 223.74, 188.4], ["M9", 223.74, 194.4],
  ["M9", 266.94, 182.4], ["M9", 266.94, 188.4], ["M9", 266.94, 194.4],
  ["M9", 7.74, 225.6], ["M9", 7.74, 231.6], ["M9", 7.74, 237.6],
  ["M9", 50.94, 225.6], ["M9", 50.94, 231.6], ["M9", 50.94, 237.6],
  ["M9", 94.14, 225.6], ["M9", 94.14, 231.6], ["M9", 94.14, 237.6],
  ["M9", 137.34, 225.6], ["M9", 137.34, 231.6], ["M9", 137.34, 237.6],
  ["M9", 180.54, 225.6], ["M9", 180.54, 231.6], ["M9", 180.54, 237.6],
  ["M9", 223.74, 225.6], ["M9", 223.74, 231.6], ["M9", 223.74, 237.6],
  ["M9", 266.94, 225.6], ["M9", 266.94, 231.6], ["M9", 266.94, 237.6],
  ["M9", 7.74, 268.8], ["M9", 7.74, 274.8], ["M9", 7.74, 280.8],
  ["M9", 50.94, 268.8], ["M9", 50.94, 274.8], ["M9", 50.94, 280.8],
  ["M9", 94.14, 268.8], ["M9", 94.14, 274.8], ["M9", 94.14, 280.8],
  ["M9", 137.34, 268.8], ["M9", 137.34, 274.8], ["M9", 137.34, 280.8],
  ["M9", 180.54, 268.8], ["M9", 180.54, 274.8], ["M9", 180.54, 280.8],
  ["M9", 223.74, 268.8], ["M9", 223.74, 274.8], ["M9", 223.74, 280.8],
  ["M9", 266.94, 268.8], ["M9", 266.94, 274.8], ["M9", 266.94, 280.8],
  ["M9", 7.74, 312.0], ["M9", 7.74, 318.0], ["M9", 7.74, 324.0],
  ["M9", 50.94, 312.0], ["M9", 50.94, 318.0], ["M9", 50.94, 324.0],
  ["M9", 94.14, 312.0], ["M9", 94.14, 318.0], ["M9", 94.14, 324.0],
  ["M9", 137.34, 312.0], ["M9", 137.34, 318.0], ["M9", 137.34, 324.0],
  ["M9", 180.54, 312.0], ["M9", 180.54, 318.0], ["M9", 180.54, 324.0],
  ["M9", 223.74, 312.0], ["M9", 223.74, 318.0], ["M9", 223.74, 324.0],
  ["M9", 266.94, 312.0], ["M9", 266.94, 318.0], ["M9", 266.94, 324.0],
  ["M9", 7.74, 355.2], ["M9", 7.74, 361.2], ["M9", 7.74, 367.2],
  ["M9", 50.94, 355.2], ["M9", 50.94, 361.2], ["M9", 50.94, 367.2],
  ["M9", 94.14, 355.2], ["M9", 94.14, 361.2], ["M9", 94.14, 367.2],
  ["M9", 137.34, 355.2], ["M9", 137.34, 361.2], ["M9", 137.34, 367.2],
  ["M9", 180.54, 355.2], ["M9", 180.54, 361.2], ["M9", 180.54, 367.2],
  ["M9", 223.74, 355.2], ["M9", 223.74, 361.2], ["M9", 223.74, 367.2],
  ["M9", 266.94, 355.2], ["M9", 266.94, 361.2], ["M9", 266.94, 367.2],
  ["M9", 7.74, 398.4], ["M9", 7.74, 404.4], ["M9", 7.74, 410.4],
  ["M9", 50.94, 398.4], ["M9", 50.94, 404.4], ["M9", 50.94, 410.4],
  ["M9", 94.14, 398.4], ["M9", 94.14, 404.4], ["M9", 94.14, 410.4],
  ["M9", 137.34, 398.4], ["M9", 137.34, 404.4], ["M9", 137.34, 410.4],
  ["M9", 180.54, 398.4], ["M9", 180.54, 404.4], ["M9", 180.54, 410.4],
  ["M9", 223.74, 398.4], ["M9", 223.74, 404.4], ["M9", 223.74, 410.4],
  ["M9", 266.94, 398.4], ["M9", 266.94, 404.4], ["M9", 266.94, 410.4],
]
sources.VSS = [
  ["M9", 26.14, 31.2], ["M9", 26.14, 37.2], ["M9", 26.14, 43.2],
  ["M9", 69.34, 31.2], ["M9", 69.34, 37.2], ["M9", 69.34, 43.2],
  ["M9", 112.54, 31.2], ["M9", 112.54, 37.2], ["M9", 112.54, 43.2],
  ["M9", 155.74, 31.2], ["M9", 155.74, 37.2], ["M9", 155.74, 43.2],
  ["M9", 198.94, 31.2], ["M9", 198.94, 37.2], ["M9", 198.94, 43.2],
  ["M9", 242.14, 31.2], ["M9", 242.14, 37.2], ["M9", 242.14, 43.2],
  ["M9", 26.14, 74.4], ["M9", 26.14, 80.4], ["M9", 26.14, 86.4],
  ["M9", 69.34, 74.4], ["M9", 69.34, 80.4], ["M9", 69.34, 86.4],
  ["M9", 112.54, 74.4], ["M9", 112.54, 80.4], ["M9", 112.54, 86.4],
  ["M9", 155.74, 74.4], ["M9", 155.74, 80.4], ["M9", 155.74, 86.4],
  ["M9", 198.94, 74.4], ["M9", 198.94, 80.4], ["M9", 198.94, 86.4],
  ["M9", 242.14, 74.4], ["M9", 242.14, 80.4], ["M9", 242.14, 86.4],
  ["M9", 26.14, 117.6], ["M9", 26.14, 123.6], ["M9", 26.14, 129.6],
  ["M9", 69.34, 117.6], ["M9", 69.34, 123.6], ["M9", 69.34, 129.6],
  ["M9", 112.54, 117.6], ["M9", 112.54, 123.6], ["M9", 112.54, 129.6],
  ["M9", 155.74, 117.6], ["M9", 155.74, 123.6], ["M9", 155.74, 129.6],
  ["M9", 198.94, 117.6], ["M9", 198.94, 123.6], ["M9", 198.94, 129.6],
  ["M9", 242.14, 117.6], ["M9", 242.14, 123.6], ["M9", 242.14, 129.6],
  ["M9", 26.14, 160.8], ["M9", 26.14, 166.8], ["M9", 26.14, 172.8],
  ["M9", 69.34, 160.8], ["M9", 69.34, 166.8], ["M9", 69.34, 172.8],
  ["M9", 112.54, 160.8], ["M9", 112.54, 166.8], ["M9", 112.54, 172.8],
  ["M9", 155.74, 160.8], ["M9", 155.74, 166.8], ["M9", 155.74, 172.8],
  ["M9", 198.94, 160.8], ["M9", 198.94, 166.8], ["M9", 198.94, 172.8],
  ["M9", 242.14, 160.8], ["M9", 242.14, 166.8], ["M9", 242.14, 172.8],
  ["M9", 26.14, 204.0], ["M9", 26.14, 210.0], ["M9", 26.14, 216.0],
  ["M9", 69.34, 204.0], ["M9", 69.34, 210.0], ["M9", 69.34, 216.0],
  ["M9", 112.54, 204.0], ["M9", 112.54, 210.0], ["M9", 112.54, 216.0],
  ["M9", 155.74, 204.0], ["M9", 155.74, 210.0], ["M9", 155.74, 216.0],
  ["M9", 198.94, 204.0], ["M9", 198.94, 210.0], ["M9", 198.94, 216.0],
  ["M9", 242.14, 204.0], ["M9", 242.14, 210.0], ["M9", 242.14, 216.0],
  ["M9", 26.14, 247.2], ["M9", 26.14, 253.2], ["M9", 26.14, 259.2],
  ["M9", 69.34, 247.2], ["M9", 69.34, 253.2], ["M9", 69.34, 259.2],
  ["M9", 112.54, 247.2], ["M9", 112.54, 253.2], ["M9", 112.54, 259.2],
  ["M9", 155.74, 247.2], ["M9", 155.74, 253.2], ["M9", 155.74, 259.2],
  ["M9", 198.94, 247.2], ["M9", 198.94, 253.2], ["M9", 198.94, 259.2],
  ["M9", 242.14, 247.2], ["M9", 242.14, 253.2], ["M9", 242.14, 259.2],
  ["M9", 26.14, 290.4], ["M9", 26.14, 296.4], ["M9", 26.14, 302.4],
  ["M9", 69.34, 290.4], ["M9", 69.34, 296.4], ["M9", 69.34, 302.4],
  ["M9", 112.54, 290.4], ["M9", 112.54, 296.4], ["M9", 112.54, 302.4],
  ["M9", 155.74, 290.4], ["M9", 155.74, 296.4], ["M9", 155.74, 302.4],
  ["M9", 198.94, 290.4], ["M9", 198.94, 296.4], ["M9", 198.94, 302.4],
  ["M9", 242.14, 290.4], ["M9", 242.14, 296.4], ["M9", 242.14, 302.4],
  ["M9", 26.14, 333.6], ["M9", 26.14, 339.6], ["M9", 26.14, 345.6],
  ["M9", 69.34, 333.6], ["M9", 69.34, 339.6], ["M9", 69.34, 345.6],
  ["M9", 112.54, 333.6], ["M9", 112.54, 339.6], ["M9", 112.54, 345.6],
  ["M9", 155.74, 333.6], ["M9", 155.74, 339.6], ["M9", 155.74, 345.6],
  ["M9", 198.94, 333.6], ["M9", 198.94, 339.6], ["M9", 198.94, 345.6],
  ["M9", 242.14, 333.6], ["M9", 242.14, 339.6], ["M9", 242.14, 345.6],
  ["M9", 26.14, 376.8], ["M9", 26.14, 382.8], ["M9", 26.14, 388.8],
  ["M9", 69.34, 376.8], ["M9", 69.34, 382.8], ["M9", 69.34, 388.8],
  ["M9", 112.54, 376.8], ["M9", 112.54, 382.8], ["M9", 112.54, 388.8],
  ["M9", 155.74, 376.8], ["M9", 155.74, 382.8], ["M9", 155.74, 388.8],
  ["M9", 198.94, 376.8], ["M9", 198.94, 382.8], ["M9", 198.94, 388.8],
  ["M9", 242.14, 376.8], ["M9", 242.14, 382.8], ["M9", 242.14, 388.8],
]

# The floorplan check must reject a cell in the keep-out of the routed top
[[fault]]
name = "top_keepout_cell"
build = "FAULT_DB=build/mti/results/asap7/mti/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/keepout_fault.tcl"
command = "scripts/check_floorplan top build/mti/results/asap7/mti/base/6_final.odb"
says = "FAIL top keep-out empty"
needs = ["build/mti/results/asap7/mti/base/6_final.odb"]
