#!/usr/bin/env python3
"""Content stamp"""
import hashlib
import os
import sys

# Split the arguments: the stamp, the input files, then settings after "--"
stamp, *rest = sys.argv[1:]
files, settings = (rest[:rest.index("--")], rest[rest.index("--") + 1:]) if "--" in rest else (rest, [])

# Hash names, contents and settings
digest = hashlib.sha256()
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"stamp: {name} is missing")
    digest.update(name.encode() + b"\0")
    with open(name, "rb") as handle:
        digest.update(handle.read())
for setting in settings:
    digest.update(b"setting\0" + setting.encode() + b"\0")
value = digest.hexdigest() + "\n"

# Rewrite the stamp only when the hash changes, so that make sees a stage's
# inputs as new only when their content is
try:
    with open(stamp) as handle:
        old = handle.read()
except FileNotFoundError:
    old = ""
if value != old:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)
    print(f"stamp: {stamp} changed")
