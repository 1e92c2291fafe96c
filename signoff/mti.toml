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
# array offset by (24.8, 21.6) um. Each bump feeds its strap at three points
# under its 16 um pad.
sources.VDD = [
  ["M9", 4.8, 9.6], ["M9", 4.8, 15.6], ["M9", 4.8, 21.6],
  ["M9", 48.0, 9.6], ["M9", 48.0, 15.6], ["M9", 48.0, 21.6],
  ["M9", 91.2, 9.6], ["M9", 91.2, 15.6], ["M9", 91.2, 21.6],
  ["M9", 134.4, 9.6], ["M9", 134.4, 15.6], ["M9", 134.4, 21.6],
  ["M9", 177.6, 9.6], ["M9", 177.6, 15.6], ["M9", 177.6, 21.6],
  ["M9", 220.8, 9.6], ["M9", 220.8, 15.6], ["M9", 220.8, 21.6],
  ["M9", 264.0, 9.6], ["M9", 264.0, 15.6], ["M9", 264.0, 21.6],
  ["M9", 4.8, 52.8], ["M9", 4.8, 58.8], ["M9", 4.8, 64.8],
  ["M9", 48.0, 52.8], ["M9", 48.0, 58.8], ["M9", 48.0, 64.8],
  ["M9", 91.2, 52.8], ["M9", 91.2, 58.8], ["M9", 91.2, 64.8],
  ["M9", 134.4, 52.8], ["M9", 134.4, 58.8], ["M9", 134.4, 64.8],
  ["M9", 177.6, 52.8], ["M9", 177.6, 58.8], ["M9", 177.6, 64.8],
  ["M9", 220.8, 52.8], ["M9", 220.8, 58.8], ["M9", 220.8, 64.8],
  ["M9", 264.0, 52.8], ["M9", 264.0, 58.8], ["M9", 264.0, 64.8],
  ["M9", 4.8, 96.0], ["M9", 4.8, 102.0], ["M9", 4.8, 108.0],
  ["M9", 48.0, 96.0], ["M9", 48.0, 102.0], ["M9", 48.0, 108.0],
  ["M9", 91.2, 96.0], ["M9", 91.2, 102.0], ["M9", 91.2, 108.0],
  ["M9", 134.4, 96.0], ["M9", 134.4, 102.0], ["M9", 134.4, 108.0],
  ["M9", 177.6, 96.0], ["M9", 177.6, 102.0], ["M9", 177.6, 108.0],
  ["M9", 220.8, 96.0], ["M9", 220.8, 102.0], ["M9", 220.8, 108.0],
  ["M9", 264.0, 96.0], ["M9", 264.0, 102.0], ["M9", 264.0, 108.0],
  ["M9", 4.8, 139.2], ["M9", 4.8, 145.2], ["M9", 4.8, 151.2],
  ["M9", 48.0, 139.2], ["M9", 48.0, 145.2], ["M9", 48.0, 151.2],
  ["M9", 91.2, 139.2], ["M9", 91.2, 145.2], ["M9", 91.2, 151.2],
  ["M9", 134.4, 139.2], ["M9", 134.4, 145.2], ["M9", 134.4, 151.2],
  ["M9", 177.6, 139.2], ["M9", 177.6, 145.2], ["M9", 177.6, 151.2],
  ["M9", 220.8, 139.2], ["M9", 220.8, 145.2], ["M9", 220.8, 151.2],
  ["M9", 264.0, 139.2], ["M9", 264.0, 145.2], ["M9", 264.0, 151.2],
  ["M9", 4.8, 182.4], ["M9", 4.8, 188.4], ["M9", 4.8, 194.4],
  ["M9", 48.0, 182.4], ["M9", 48.0, 188.4], ["M9", 48.0, 194.4],
  ["M9", 91.2, 182.4], ["M9", 91.2, 188.4], ["M9", 91.2, 194.4],
  ["M9", 134.4, 182.4], ["M9", 134.4, 188.4], ["M9", 134.4, 194.4],
  ["M9", 177.6, 182.4], ["M9", 177.6, 188.4], ["M9", 177.6, 194.4],
  ["M9", 220.8, 182.4], ["M9", 220.8, 188.4], ["M9", 220.8, 194.4],
  ["M9", 264.0, 182.4], ["M9", 264.0, 188.4], ["M9", 264.0, 194.4],
  ["M9", 4.8, 225.6], ["M9", 4.8, 231.6], ["M9", 4.8, 237.6],
  ["M9", 48.0, 225.6], ["M9", 48.0, 231.6], ["M9", 48.0, 237.6],
  ["M9", 91.2, 225.6], ["M9", 91.2, 231.6], ["M9", 91.2, 237.6],
  ["M9", 134.4, 225.6], ["M9", 134.4, 231.6], ["M9", 134.4, 237.6],
  ["M9", 177.6, 225.6], ["M9", 177.6, 231.6], ["M9", 177.6, 237.6],
  ["M9", 220.8, 225.6], ["M9", 220.8, 231.6], ["M9", 220.8, 237.6],
  ["M9", 264.0, 225.6], ["M9", 264.0, 231.6], ["M9", 264.0, 237.6],
  ["M9", 4.8, 268.8], ["M9", 4.8, 274.8], ["M9", 4.8, 280.8],
  ["M9", 48.0, 268.8], ["M9", 48.0, 274.8], ["M9", 48.0, 280.8],
  ["M9", 91.2, 268.8], ["M9", 91.2, 274.8], ["M9", 91.2, 280.8],
  ["M9", 134.4, 268.8], ["M9", 134.4, 274.8], ["M9", 134.4, 280.8],
  ["M9", 177.6, 268.8], ["M9", 177.6, 274.8], ["M9", 177.6, 280.8],
  ["M9", 220.8, 268.8], ["M9", 220.8, 274.8], ["M9", 220.8, 280.8],
  ["M9", 264.0, 268.8], ["M9", 264.0, 274.8], ["M9", 264.0, 280.8],
  ["M9", 4.8, 312.0], ["M9", 4.8, 318.0], ["M9", 4.8, 324.0],
  ["M9", 48.0, 312.0], ["M9", 48.0, 318.0], ["M9", 48.0, 324.0],
  ["M9", 91.2, 312.0], ["M9", 91.2, 318.0], ["M9", 91.2, 324.0],
  ["M9", 134.4, 312.0], ["M9", 134.4, 318.0], ["M9", 134.4, 324.0],
  ["M9", 177.6, 312.0], ["M9", 177.6, 318.0], ["M9", 177.6, 324.0],
  ["M9", 220.8, 312.0], ["M9", 220.8, 318.0], ["M9", 220.8, 324.0],
  ["M9", 264.0, 312.0], ["M9", 264.0, 318.0], ["M9", 264.0, 324.0],
  ["M9", 4.8, 355.2], ["M9", 4.8, 361.2], ["M9", 4.8, 367.2],
  ["M9", 48.0, 355.2], ["M9", 48.0, 361.2], ["M9", 48.0, 367.2],
  ["M9", 91.2, 355.2], ["M9", 91.2, 361.2], ["M9", 91.2, 367.2],
  ["M9", 134.4, 355.2], ["M9", 134.4, 361.2], ["M9", 134.4, 367.2],
  ["M9", 177.6, 355.2], ["M9", 177.6, 361.2], ["M9", 177.6, 367.2],
  ["M9", 220.8, 355.2], ["M9", 220.8, 361.2], ["M9", 220.8, 367.2],
  ["M9", 264.0, 355.2], ["M9", 264.0, 361.2], ["M9", 264.0, 367.2],
  ["M9", 4.8, 398.4], ["M9", 4.8, 404.4], ["M9", 4.8, 410.4],
  ["M9", 48.0, 398.4], ["M9", 48.0, 404.4], ["M9", 48.0, 410.4],
  ["M9", 91.2, 398.4], ["M9", 91.2, 404.4], ["M9", 91.2, 410.4],
  ["M9", 134.4, 398.4], ["M9", 134.4, 404.4], ["M9", 134.4, 410.4],
  ["M9", 177.6, 398.4], ["M9", 177.6, 404.4], ["M9", 177.6, 410.4],
  ["M9", 220.8, 398.4], ["M9", 220.8, 404.4], ["M9", 220.8, 410.4],
  ["M9", 264.0, 398.4], ["M9", 264.0, 404.4], ["M9", 264.0, 410.4],
]
sources.VSS = [
  ["M9", 29.6, 31.2], ["M9", 29.6, 37.2], ["M9", 29.6, 43.2],
  ["M9", 72.8, 31.2], ["M9", 72.8, 37.2], ["M9", 72.8, 43.2],
  ["M9", 116.0, 31.2], ["M9", 116.0, 37.2], ["M9", 116.0, 43.2],
  ["M9", 159.2, 31.2], ["M9", 159.2, 37.2], ["M9", 159.2, 43.2],
  ["M9", 202.4, 31.2], ["M9", 202.4, 37.2], ["M9", 202.4, 43.2],
  ["M9", 245.6, 31.2], ["M9", 245.6, 37.2], ["M9", 245.6, 43.2],
  ["M9", 29.6, 74.4], ["M9", 29.6, 80.4], ["M9", 29.6, 86.4],
  ["M9", 72.8, 74.4], ["M9", 72.8, 80.4], ["M9", 72.8, 86.4],
  ["M9", 116.0, 74.4], ["M9", 116.0, 80.4], ["M9", 116.0, 86.4],
  ["M9", 159.2, 74.4], ["M9", 159.2, 80.4], ["M9", 159.2, 86.4],
  ["M9", 202.4, 74.4], ["M9", 202.4, 80.4], ["M9", 202.4, 86.4],
  ["M9", 245.6, 74.4], ["M9", 245.6, 80.4], ["M9", 245.6, 86.4],
  ["M9", 29.6, 117.6], ["M9", 29.6, 123.6], ["M9", 29.6, 129.6],
  ["M9", 72.8, 117.6], ["M9", 72.8, 123.6], ["M9", 72.8, 129.6],
  ["M9", 116.0, 117.6], ["M9", 116.0, 123.6], ["M9", 116.0, 129.6],
  ["M9", 159.2, 117.6], ["M9", 159.2, 123.6], ["M9", 159.2, 129.6],
  ["M9", 202.4, 117.6], ["M9", 202.4, 123.6], ["M9", 202.4, 129.6],
  ["M9", 245.6, 117.6], ["M9", 245.6, 123.6], ["M9", 245.6, 129.6],
  ["M9", 29.6, 160.8], ["M9", 29.6, 166.8], ["M9", 29.6, 172.8],
  ["M9", 72.8, 160.8], ["M9", 72.8, 166.8], ["M9", 72.8, 172.8],
  ["M9", 116.0, 160.8], ["M9", 116.0, 166.8], ["M9", 116.0, 172.8],
  ["M9", 159.2, 160.8], ["M9", 159.2, 166.8], ["M9", 159.2, 172.8],
  ["M9", 202.4, 160.8], ["M9", 202.4, 166.8], ["M9", 202.4, 172.8],
  ["M9", 245.6, 160.8], ["M9", 245.6, 166.8], ["M9", 245.6, 172.8],
  ["M9", 29.6, 204.0], ["M9", 29.6, 210.0], ["M9", 29.6, 216.0],
  ["M9", 72.8, 204.0], ["M9", 72.8, 210.0], ["M9", 72.8, 216.0],
  ["M9", 116.0, 204.0], ["M9", 116.0, 210.0], ["M9", 116.0, 216.0],
  ["M9", 159.2, 204.0], ["M9", 159.2, 210.0], ["M9", 159.2, 216.0],
  ["M9", 202.4, 204.0], ["M9", 202.4, 210.0], ["M9", 202.4, 216.0],
  ["M9", 245.6, 204.0], ["M9", 245.6, 210.0], ["M9", 245.6, 216.0],
  ["M9", 29.6, 247.2], ["M9", 29.6, 253.2], ["M9", 29.6, 259.2],
  ["M9", 72.8, 247.2], ["M9", 72.8, 253.2], ["M9", 72.8, 259.2],
  ["M9", 116.0, 247.2], ["M9", 116.0, 253.2], ["M9", 116.0, 259.2],
  ["M9", 159.2, 247.2], ["M9", 159.2, 253.2], ["M9", 159.2, 259.2],
  ["M9", 202.4, 247.2], ["M9", 202.4, 253.2], ["M9", 202.4, 259.2],
  ["M9", 245.6, 247.2], ["M9", 245.6, 253.2], ["M9", 245.6, 259.2],
  ["M9", 29.6, 290.4], ["M9", 29.6, 296.4], ["M9", 29.6, 302.4],
  ["M9", 72.8, 290.4], ["M9", 72.8, 296.4], ["M9", 72.8, 302.4],
  ["M9", 116.0, 290.4], ["M9", 116.0, 296.4], ["M9", 116.0, 302.4],
  ["M9", 159.2, 290.4], ["M9", 159.2, 296.4], ["M9", 159.2, 302.4],
  ["M9", 202.4, 290.4], ["M9", 202.4, 296.4], ["M9", 202.4, 302.4],
  ["M9", 245.6, 290.4], ["M9", 245.6, 296.4], ["M9", 245.6, 302.4],
  ["M9", 29.6, 333.6], ["M9", 29.6, 339.6], ["M9", 29.6, 345.6],
  ["M9", 72.8, 333.6], ["M9", 72.8, 339.6], ["M9", 72.8, 345.6],
  ["M9", 116.0, 333.6], ["M9", 116.0, 339.6], ["M9", 116.0, 345.6],
  ["M9", 159.2, 333.6], ["M9", 159.2, 339.6], ["M9", 159.2, 345.6],
  ["M9", 202.4, 333.6], ["M9", 202.4, 339.6], ["M9", 202.4, 345.6],
  ["M9", 245.6, 333.6], ["M9", 245.6, 339.6], ["M9", 245.6, 345.6],
  ["M9", 29.6, 376.8], ["M9", 29.6, 382.8], ["M9", 29.6, 388.8],
  ["M9", 72.8, 376.8], ["M9", 72.8, 382.8], ["M9", 72.8, 388.8],
  ["M9", 116.0, 376.8], ["M9", 116.0, 382.8], ["M9", 116.0, 388.8],
  ["M9", 159.2, 376.8], ["M9", 159.2, 382.8], ["M9", 159.2, 388.8],
  ["M9", 202.4, 376.8], ["M9", 202.4, 382.8], ["M9", 202.4, 388.8],
  ["M9", 245.6, 376.8], ["M9", 245.6, 382.8], ["M9", 245.6, 388.8],
]

# The floorplan check must reject a cell in the keep-out of the routed top
[[fault]]
name = "top_keepout_cell"
build = "FAULT_DB=build/mti/results/asap7/mti/base/6_final.odb openroad -no_init -no_splash -exit tests/cases/keepout_fault.tcl"
command = "scripts/check_floorplan top build/mti/results/asap7/mti/base/6_final.odb"
says = "FAIL top keep-out empty"
needs = ["build/mti/results/asap7/mti/base/6_final.odb"]
