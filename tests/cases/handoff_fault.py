#!/usr/bin/env python3
"""Hand-off view with a deliberate test bug, one kind at a time"""
import os
import re
import sys

FAULTS = ("moved_pin", "fill_width", "extra_pin", "truncated_lef")
MOVE_UM = 0.5
WIDTH_UM = 0.008

# Read the fault's name, the hand-off folder and the folder for the faulty copy
fault, source, target = sys.argv[1:4]
if fault not in FAULTS:
    sys.exit(f"unknown fault {fault}, not one of {', '.join(FAULTS)}")
os.makedirs(target, exist_ok=True)
lef = open(os.path.join(source, "mti.lef")).read()
liberty = open(os.path.join(source, "mti_tt.lib")).read()


def pin_rect(text, name):
    found = re.search(rf"PIN {re.escape(name)}\n.*?RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
    if not found:
        sys.exit(f"no pin {name} in the LEF")
    return found


# Move one west-edge pin north, off its shape in the GDS
if fault == "moved_pin":
    found = pin_rect(lef, "req_valid")
    x_low, y_low, x_high, y_high = (float(value) for value in found.groups())
    moved = f"{x_low:g} {y_low + MOVE_UM:.3f} {x_high:g} {y_high + MOVE_UM:.3f}"
    lef = lef[:found.start(1)] + moved + lef[found.end(4):]
    print(f"moved req_valid by {MOVE_UM:g} um north")

# Widen one fill_out pin on the north edge, so that it no longer matches its fill_in twin
if fault == "fill_width":
    found = pin_rect(lef, "fill_out_data[7]")
    x_low, y_low, x_high, y_high = (float(value) for value in found.groups())
    widened = f"{x_low:.3f} {y_low:g} {x_high + WIDTH_UM:.3f} {y_high:g}"
    lef = lef[:found.start(1)] + widened + lef[found.end(4):]
    print(f"widened fill_out_data[7] by {WIDTH_UM:g} um")

# Add a Liberty pin that no netlist has
if fault == "extra_pin":
    anchor = liberty.index('    pin("clk") {')
    extra = '    pin("spare_in") {\n      direction : input;\n      capacitance : 1.0000;\n    }\n'
    liberty = liberty[:anchor] + extra + liberty[anchor:]
    print("added the input pin spare_in to the typical view")

# Cut the LEF in the middle of a pin
if fault == "truncated_lef":
    lef = lef[:len(lef) // 2]
    print("cut the LEF in half")

with open(os.path.join(target, "mti.lef"), "w") as handle:
    handle.write(lef)
with open(os.path.join(target, "mti_tt.lib"), "w") as handle:
    handle.write(liberty)
print(f"wrote {target}/mti.lef and {target}/mti_tt.lib")
