#!/usr/bin/env python3
# usage: check_top_views.py LIB [LIB ...]
# checks the forwarded clock outputs of the top's Liberty views. the SS, TT and FF views of one
# build, given together, are checked for the order of the corners too
import re
import sys

PORTS = ("clk_dram_ch0", "clk_dram_ch1", "clk_dram_ch2", "clk_dram_ch3", "clk_dram_rm")
MASTER = "clk_core"
DELAYS = ("cell_rise", "cell_fall")
LIMIT_PS = 1e6
CORNER_ORDER = ("FF", "TT", "SS")


def forwarded_pins(path):
    pins = {}
    pin = arc = table = None
    depth = pin_depth = arc_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
            if match and pin is None:
                if match.group(1) in PORTS:
                    pin = pins.setdefault(match.group(1), [])
                    pin_depth = depth
            elif pin is not None and text.startswith("timing()"):
                arc = {"related": None, "type": None, "tables": {}}
                arc_depth = depth
            elif arc is not None and text.startswith("related_pin"):
                arc["related"] = text.split('"')[1]
            elif arc is not None and text.startswith("timing_type"):
                arc["type"] = text.split(":")[1].strip(" ;")
            elif arc is not None and re.match(r"\w+\(\w*\)\s*\{", text):
                table = text.split("(")[0]
            elif arc is not None and table and text.startswith("values("):
                numbers = text[text.index('"') + 1:text.rindex('"')].replace('"', "").replace("\\", "")
                arc["tables"][table] = [float(value) for value in numbers.split(",") if value.strip()]
            depth += text.count("{") - text.count("}")
            if table is not None and depth <= arc_depth + 1:
                table = None
            if arc is not None and depth <= arc_depth:
                pin.append(arc)
                arc = None
            if pin is not None and arc is None and depth <= pin_depth:
                pin = None
    return pins


def corner_of(path):
    match = re.search(r"_(SS|TT|FF)\.lib$", path)
    return match.group(1) if match else None


failures = []
views = {}
for path in sys.argv[1:]:
    try:
        pins = forwarded_pins(path)
    except (OSError, ValueError) as error:
        failures.append(f"{path}: not read ({error})")
        continue
    views[path] = pins
    for port in PORTS:
        arcs = pins.get(port)
        if arcs is None:
            failures.append(f"{path}: no pin {port}")
            continue
        if not any(arc["related"] == MASTER for arc in arcs):
            failures.append(f"{path}: {port} has no arc from {MASTER}")
        for arc in arcs:
            name = f"{port} {arc['type']} from {arc['related']}"
            if arc["related"] == port:
                failures.append(f"{path}: {name} is related to itself")
            if not any(table in arc["tables"] for table in DELAYS):
                failures.append(f"{path}: {name} has no delay table")
            for table in DELAYS:
                values = arc["tables"].get(table, [])
                if any(value < 0 or value > LIMIT_PS for value in values):
                    failures.append(f"{path}: {name} {table} out of range ({min(values):g} to {max(values):g} ps)")
                elif any(later < earlier for earlier, later in zip(values, values[1:])):
                    failures.append(f"{path}: {name} {table} falls with load")
        print(f"{path}: {port}: " + ", ".join(f"{arc['type']} from {arc['related']}" for arc in arcs))

if not sys.argv[1:]:
    failures.append("no view given")

# corner order within each build
builds = {}
for path, pins in views.items():
    if corner_of(path):
        builds.setdefault(path[:-len("_SS.lib")], {})[corner_of(path)] = pins
for build, by_corner in sorted(builds.items()):
    if len(by_corner) != len(CORNER_ORDER):
        continue
    for port in PORTS:
        tables = {}
        for corner in CORNER_ORDER:
            for arc in by_corner[corner].get(port, []):
                if arc["related"] == MASTER:
                    for table in DELAYS:
                        if table in arc["tables"]:
                            tables.setdefault((arc["type"], table), {})[corner] = arc["tables"][table]
        for (kind, table), corners in sorted(tables.items()):
            name = f"{build}: {port} {kind} {table}"
            if len(corners) != len(CORNER_ORDER):
                failures.append(f"{name} is missing at {', '.join(sorted(set(CORNER_ORDER) - set(corners)))}")
                continue
            fast, typical, slow = (corners[corner] for corner in CORNER_ORDER)
            if not all(f < t < s for f, t, s in zip(fast, typical, slow)):
                failures.append(f"{name} is not ordered FF < TT < SS ({fast[0]:.1f}, {typical[0]:.1f}, {slow[0]:.1f} ps at the lightest load)")

for failure in failures:
    print(f"CHECK FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"CHECK PASS: forwarded clock outputs sane in {len(views)} views")
