#!/usr/bin/env python3
# usage: view_diff.py OLD_DIR NEW_DIR BLOCK [THRESHOLD_PS]
# compares a block's LEF and its Liberty views at SS, TT and FF between two build folders
import re
import sys

CORNERS = ("SS", "TT", "FF")
DELAYS = ("cell_rise", "cell_fall")
CONSTRAINTS = ("rise_constraint", "fall_constraint")


def parse_liberty(path):
    pins = {}
    area = None
    pin = None
    arc = None
    table = None
    depth = 0
    pin_depth = arc_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
            if match:
                pin = {"direction": None, "capacitance": None, "arcs": {}}
                pins[match.group(1)] = pin
                pin_depth = depth
            elif text.startswith("timing()") and pin is not None:
                arc = {"related": "", "type": "", "tables": {}}
                arc_depth = depth
            elif arc is not None and re.match(r"(\w+)\((\w+)?\)\s*\{", text):
                table = re.match(r"(\w+)", text).group(1)
            elif text.startswith("area :") and area is None:
                area = float(text.split(":")[1].strip(" ;"))
            elif arc is not None and text.startswith("related_pin"):
                arc["related"] = text.split('"')[1]
            elif arc is not None and text.startswith("timing_type"):
                arc["type"] = text.split(":")[1].strip(" ;")
            elif arc is not None and text.startswith("values(") and table:
                numbers = text[text.index('"') + 1:text.rindex('"')]
                arc["tables"][table] = [float(value) for value in numbers.replace('"', "").split(",")]
            elif pin is not None and arc is None and text.startswith("direction"):
                pin["direction"] = text.split(":")[1].strip(" ;")
            elif pin is not None and arc is None and text.startswith("capacitance"):
                pin["capacitance"] = float(text.split(":")[1].strip(" ;"))
            depth += text.count("{") - text.count("}")
            if arc is not None and depth <= arc_depth:
                pin["arcs"][(arc["related"], arc["type"])] = arc["tables"]
                arc = None
                table = None
            elif table is not None and "}" in text and "{" not in text:
                table = None
            if pin is not None and arc is None and depth <= pin_depth:
                pin = None
    return area, pins


# the worst value of an arc: the later of rise and fall, at the lightest load for a delay
def worst(tables):
    values = [tables[name][0] for name in DELAYS + CONSTRAINTS if name in tables]
    return max(values) if values else None


def lef_pins(path):
    pins = {}
    name = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
                shapes = []
            elif name and words[:1] in (["LAYER"], ["RECT"]):
                shapes.append(" ".join(words))
            elif name and words[:2] == ["END", name]:
                pins[name] = shapes
                name = None
    return pins


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: view_diff.py OLD_DIR NEW_DIR BLOCK [THRESHOLD_PS]")
    old_dir, new_dir, block = sys.argv[1:4]
    threshold = float(sys.argv[4]) if len(sys.argv) == 5 else 1.0

    old_lef = lef_pins("%s/%s.lef" % (old_dir, block))
    new_lef = lef_pins("%s/%s.lef" % (new_dir, block))
    moved = sorted(name for name in old_lef if name in new_lef and old_lef[name] != new_lef[name])
    print("lef: %d pins old, %d new, %d only old, %d only new, %d with other shapes"
          % (len(old_lef), len(new_lef), len(set(old_lef) - set(new_lef)),
             len(set(new_lef) - set(old_lef)), len(moved)))
    for name in moved[:20]:
        print("lef: shapes of %s differ" % name)

    for corner in CORNERS:
        old_area, old = parse_liberty("%s/%s_%s.lib" % (old_dir, block, corner))
        new_area, new = parse_liberty("%s/%s_%s.lib" % (new_dir, block, corner))
        print()
        print("%s: area %.3f -> %.3f um2, %d pins old, %d new" % (corner, old_area, new_area, len(old), len(new)))
        for name in sorted(set(old) ^ set(new)):
            print("%s: pin %s only in the %s view" % (corner, name, "old" if name in old else "new"))

        changes = []
        loads = []
        for name in sorted(set(old) & set(new)):
            before, after = old[name], new[name]
            if before["capacitance"] is not None and after["capacitance"] is not None:
                loads.append((after["capacitance"] - before["capacitance"], name))
            if before["direction"] != after["direction"]:
                print("%s: %s direction %s -> %s" % (corner, name, before["direction"], after["direction"]))
            for key in sorted(set(before["arcs"]) | set(after["arcs"])):
                related, kind = key
                if key not in before["arcs"]:
                    print("%s: %s gains %s from %s (%.1f ps)" % (corner, name, kind, related, worst(after["arcs"][key])))
                elif key not in after["arcs"]:
                    print("%s: %s loses %s from %s" % (corner, name, kind, related))
                else:
                    old_value, new_value = worst(before["arcs"][key]), worst(after["arcs"][key])
                    if old_value is not None and new_value is not None:
                        changes.append((new_value - old_value, name, kind, related, old_value, new_value))

        larger = [load for load in loads if abs(load[0]) >= 0.1]
        print("%s: pin capacitance, %d pins changed by 0.1 fF or more, from %+.2f to %+.2f fF"
              % (corner, len(larger), min(loads)[0], max(loads)[0]))
        for load in sorted(larger, reverse=True)[:3]:
            print("%s:   %-28s %+.2f fF" % (corner, load[1], load[0]))

        for kind in sorted({change[2] for change in changes}):
            deltas = [change for change in changes if change[2] == kind]
            larger = [change for change in deltas if abs(change[0]) >= threshold]
            print("%s: %s, %d arcs, %d changed by %.1f ps or more, from %+.1f to %+.1f ps"
                  % (corner, kind, len(deltas), len(larger), threshold,
                     min(change[0] for change in deltas), max(change[0] for change in deltas)))
            for change in sorted(larger, key=lambda change: -change[0])[:5]:
                print("%s:   %-28s %-10s %8.1f -> %8.1f ps (%+.1f)"
                      % (corner, change[1], change[3], change[4], change[5], change[0]))


if __name__ == "__main__":
    main()
