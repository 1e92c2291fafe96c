#!/usr/bin/env python3
"""Liberty view with a deliberate test bug: the first setup arc is 20 ps late"""
import os
import re
import sys

SHIFT_PS = 20.0

# Copy the view, adding the shift to every value of the first setup table
source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
arc = re.search(r"timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{[^}]*?values\(\"([^\"]*)\"\)", text)
if not arc:
    sys.exit(f"{source} has no setup arc")
shifted = ",".join(f"{float(value) + SHIFT_PS:.5f}" for value in arc.group(1).split(","))
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as handle:
    handle.write(text[:arc.start(1)] + shifted + text[arc.end(1):])
print(f"shifted a setup arc of {source} by {SHIFT_PS:g} ps into {target}")
