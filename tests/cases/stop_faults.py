#!/usr/bin/env python3
"""Inputs of the top flow's stops, each as a failing and a passing case

Writes into a folder:
- route_fault.rpt: the detailed router's report as top-28's route left it,
  two entries of one M6 short of net _03757_;
- route_clean.rpt: the report of a route with no violation, empty;
- clock_fault.log: four clock report lines of the end of top-28's
  global-route stage (757.4 ps of insertion and 148.6 ps of skew at SS);
- clock_clean.log: the same lines with made-up flat figures within the
  budget (560.0 ps and 95.0 ps at SS, 400.0 ps and 90.0 ps at FF).
"""
import os
import sys

ROUTE_FAULT = """violation type: Short
\tsrcs: net:_03757_ inst:tiles\\[0\\].tile
\tbbox = (91.3170, 90.3680) - (91.5840, 90.4000) on Layer M6
violation type: Short
\tsrcs: net:_03757_ net:VDD
\tbbox = (91.3170, 90.3680) - (91.5840, 90.4000) on Layer M6
"""

CLOCK = """clock_report: global_route slow registers   339 pins, mean  694.4 ps,  660.3 to  715.8 ps
clock_report: global_route slow flat insertion {0} ps, skew {1} ps
clock_report: global_route fast registers   339 pins, mean  488.7 ps,  473.9 to  506.2 ps
clock_report: global_route fast flat insertion {2} ps, skew {3} ps
"""

target = sys.argv[1]
os.makedirs(target, exist_ok=True)
files = {
    "route_fault.rpt": ROUTE_FAULT,
    "route_clean.rpt": "",
    "clock_fault.log": CLOCK.format("757.4", "148.6", "540.1", "98.8"),
    "clock_clean.log": CLOCK.format("560.0", "95.0", "400.0", "90.0"),
}
for name, text in files.items():
    with open(os.path.join(target, name), "w") as handle:
        handle.write(text)
