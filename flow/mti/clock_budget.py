#!/usr/bin/env python3
"""Global-route stop: fail unless the clock is within its budget at the stage's end.

Reads the clock report that post_global_route.tcl prints on the global
routes' parasitics, after the clock's last balancing and every repair of the
stage, and checks clk's flat insertion delay and skew at each corner that
the flow loads (slow and fast; typical lies between them) against the
plan's budget: 595 ps of insertion and 100 ps of skew over every register
and SRAM. A corner without its line, or a line that does not parse, fails.
"""
import argparse
import re
import sys

LINE = re.compile(r"clock_report: (\S+) (\S+) flat insertion (.*)")
FIGURES = re.compile(r"(-?\d+(?:\.\d+)?) ps, skew (-?\d+(?:\.\d+)?) ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the global-route stage's log")
    parser.add_argument("--label", default="global_route", help="the report's label (default: %(default)s)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--insertion", type=float, default=595.0, help="insertion budget, ps")
    parser.add_argument("--skew", type=float, default=100.0, help="skew budget, ps")
    args = parser.parse_args()
    try:
        with open(args.log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"clock_budget: FAIL, no log: {error}")
    found = {}
    for match in LINE.finditer(text):
        label, corner, rest = match.groups()
        if label != args.label:
            continue
        figures = FIGURES.fullmatch(rest.strip())
        if not figures:
            sys.exit(f"clock_budget: FAIL, line not understood: {match.group(0)!r}")
        # The last report of the label counts
        found[corner] = tuple(float(value) for value in figures.groups())
    failures = []
    for corner in args.corners:
        if corner not in found:
            failures.append(f"{corner}: no '{args.label}' clock report in {args.log}")
            continue
        insertion, skew = found[corner]
        verdict = "within" if insertion <= args.insertion and skew <= args.skew else "OVER"
        print(f"clock_budget: {args.label} {corner} flat insertion {insertion:.1f} ps, skew {skew:.1f} ps,"
              f" {verdict} {args.insertion:g} ps and {args.skew:g} ps")
        if insertion > args.insertion:
            failures.append(f"{corner}: insertion {insertion:.1f} ps over {args.insertion:g} ps")
        if skew > args.skew:
            failures.append(f"{corner}: skew {skew:.1f} ps over {args.skew:g} ps")
    if failures:
        sys.exit("clock_budget: FAIL, " + "; ".join(failures))
    print("clock_budget: PASS")


if __name__ == "__main__":
    main()
