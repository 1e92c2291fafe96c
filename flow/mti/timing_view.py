#!/usr/bin/env python3
"""Timing view of mti from write_timing_model's model and the port timing of the routed macro"""
import argparse
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall",
          "rise_transition": "rise", "fall_transition": "fall"}
TOKEN = re.compile(r'(\w+)\s*\(\s*"?([^"(){}]*?)"?\s*\)\s*\{'
                   r'|(\w+)\s*\(((?:\s*"[^"]*"\s*,?\s*\\?\s*)+)\)\s*;'
                   r'|(\w+)\s*:\s*"?([^";{}]*?)"?\s*;'
                   r'|\}')


def load_key(value):
    return f"{float(value):.5f}"


def tables(text):
    """Find each table of a timing group: pin, related pin, timing type, table, index and the span of its values."""
    found = []
    stack, attributes, pending = [], [{}], [[]]
    for match in TOKEN.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2)))
            attributes.append({})
            pending.append([])
        elif match.group(3):
            attributes[-1][match.group(3)] = (match.group(4), match.span(4))
        elif match.group(5):
            attributes[-1][match.group(5)] = match.group(6).strip()
        else:
            if not stack:
                sys.exit("timing_view: unbalanced braces in the model")
            group, _ = stack.pop()
            closed = attributes.pop()
            inner = pending.pop()
            if group in TABLES and "values" in closed:
                index = re.split(r'[\s,"\\]+', closed["index_1"][0]) if "index_1" in closed else []
                inner.append((group, [value for value in index if value], closed["values"][1]))
            if group == "timing":
                pin = next((name for kind, name in reversed(stack) if kind == "pin"), None)
                for table, index, span in inner:
                    found.append((pin, closed.get("related_pin", ""), closed.get("timing_type", ""), table, index, span))
            else:
                pending[-1].extend(inner)
    if stack:
        sys.exit("timing_view: unbalanced braces in the model")
    return found


def write_loads(model, path):
    with open(model) as handle:
        text = handle.read()
    rows = sorted({(pin, ",".join(load_key(value) for value in index))
                   for pin, _, timing_type, table, index, _ in tables(text)
                   if timing_type == "rising_edge" and table == "cell_rise"})
    with open(path, "w") as handle:
        for pin, index in rows:
            handle.write(f"{pin}\t{index}\n")
    print(f"timing_view: load index of {len(rows)} outputs written to {path}")


def read_ports(path):
    timing = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"timing_view: {path} line {number}: cannot read '{line.strip()}'")
            port, clock, kind, edge, load, value = fields
            timing[(port, clock, kind, edge, load_key(load))] = float(value)
    if not timing:
        sys.exit(f"timing_view: {path} holds no port timing")
    return timing


def write_view(model, ports, view, command):
    with open(model) as handle:
        text = handle.read()
    timing = read_ports(ports)

    # Take each setup, hold and clock-to-output value, and the slew at each output, from the port timing
    edits, missing, counts = [], [], {}
    for pin, related, timing_type, table, index, span in tables(text):
        kind = KINDS.get(timing_type)
        if not kind or table not in TABLES:
            continue
        if table.endswith("transition"):
            kind = "output_slew"
        loads = [load_key(value) for value in index] or [load_key(0)]
        values = []
        for load in loads:
            key = (pin, related, kind, TABLES[table], load)
            if key not in timing:
                missing.append("/".join(key))
                continue
            values.append(f"{timing[key]:.5f}")
        edits.append((span, '"' + ",".join(values) + '"'))
        counts[kind] = counts.get(kind, 0) + len(values)
    if missing:
        sys.exit(f"timing_view: {len(missing)} values of the model have no port timing, "
                 f"the first {', '.join(missing[:3])}")
    if not edits:
        sys.exit(f"timing_view: {model} holds no port tables")
    for (start, end), values in sorted(edits, reverse=True):
        text = text[:start] + values + text[end:]

    # Declare VDD and VSS as supply pins, which the model writes as inputs
    for name, pg_type in SUPPLIES.items():
        pattern = re.compile(rf'pin\("{name}"\)\s*\{{[^{{}}]*\}}')
        if len(pattern.findall(text)) != 1:
            sys.exit(f"timing_view: the model has no single pin {name}")
        text = pattern.sub(f'pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {pg_type};\n    }}', text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)\s*;", text)
    if not voltage:
        sys.exit("timing_view: the model has no nom_voltage")
    text = text[:voltage.end()] + f"\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);" + text[voltage.end():]
    text, related = re.subn(r'(\n(\s*)pin\("[^"]+"\)\s*\{\s*direction\s*:\s*\w+\s*;)',
                            r'\1\n\2  related_power_pin : VDD;\n\2  related_ground_pin : VSS;', text)

    with open(view, "w") as handle:
        handle.write(f"/* Generated by flow/mti/timing_view.py ({command}) */\n")
        handle.write(text)
    print(f"timing_view: {view} written, " + ", ".join(f"{count} {kind} values" for kind, count in sorted(counts.items()))
          + f" from the port timing, {related} signal pins on VDD and VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    loads = commands.add_parser("loads", help="write the load index of each output's clock-to-output table")
    loads.add_argument("model")
    loads.add_argument("loads")
    write = commands.add_parser("write", help="write the view with the port timing in place of the model's values")
    write.add_argument("model")
    write.add_argument("ports")
    write.add_argument("view")
    args = parser.parse_args()
    if args.command == "loads":
        write_loads(args.model, args.loads)
    else:
        write_view(args.model, args.ports, args.view, "flow/mti/views.tcl, write_timing_model with the derated port timing")


if __name__ == "__main__":
    main()
