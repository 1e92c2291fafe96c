#!/usr/bin/env python3
"""Detailed-route stop: fail unless the router's last report lists no violation.

The router writes its report (-output_drc) at the end of its rounds, empty
when it leaves no violation. A missing report, or a line that is not part of
a violation's three-line entry, fails the check.
"""
import re
import sys

ENTRY = (re.compile(r"violation type: \S.*"),
         re.compile(r"\tsrcs: .*"),
         re.compile(r"\tbbox = \(-?[\d.]+, -?[\d.]+\) - \(-?[\d.]+, -?[\d.]+\) on Layer \S+"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_clean.py REPORT")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"route_clean: FAIL, no report: {error}")
    kinds = {}
    for number, line in enumerate(lines):
        if not ENTRY[number % 3].fullmatch(line):
            sys.exit(f"route_clean: FAIL, {path} line {number + 1} not understood: {line!r}")
        if number % 3 == 0:
            kind = line.split(":", 1)[1].strip()
            kinds[kind] = kinds.get(kind, 0) + 1
    if len(lines) % 3:
        sys.exit(f"route_clean: FAIL, {path} ends inside a violation's entry")
    if kinds:
        listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        sys.exit(f"route_clean: FAIL, the detailed route leaves {len(lines) // 3} violations ({listed}) in {path}")
    print(f"route_clean: PASS, the detailed route leaves no violation ({path})")


if __name__ == "__main__":
    main()
