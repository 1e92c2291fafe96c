#!/usr/bin/env python3
"""Design files"""
import json
import sys

# Print the RTL files of a design description, one line, in their order
with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
