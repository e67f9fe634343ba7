#!/usr/bin/env python3
import glob
import os
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_models(folder):
    modules = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


# the kit ships RVT models only; the LVT and SLVT cells have the same functions, so each model is
# copied under the flavour's name. the timing section goes, and with it the $setuphold that would
# drive the delayed nets, so these are tied to the pins
def functional(body, base, flavour):
    body = re.sub(r"//\s*Timing\b.*?(?=\bendmodule\b)", "", body, flags=re.S)
    body = body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1)
    inputs = re.findall(r"^\s*input\s+([^;]*);", body, re.M)
    pins = [pin.strip() for group in inputs for pin in group.split(",")]
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins if re.search(rf"\bdelayed_{pin}\b", body))
    return re.sub(r"\s*\bendmodule\b", "\n" + ties + "endmodule", body)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUT NETLIST...")
    out = sys.argv[1]
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    modules, primitives = read_models(folder)
    if not modules:
        sys.exit(f"no RVT cell models in {folder}")

    used = set()
    for netlist in sys.argv[2:]:
        for line in open(netlist):
            match = re.match(r"\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s+\S", line)
            if match:
                used.add(match.group(1))

    # the project's own clock-gate and SRAM models come from sim/
    sim_models = {os.path.splitext(os.path.basename(path))[0] for path in glob.glob("sim/*.v")}

    text = ["`timescale 1ns/1ps\n"]
    text += [primitives[name] + "\n\n" for name in sorted(primitives)]
    missing = []
    for cell in sorted(used):
        base, flavour = CELL.match(cell).groups()
        if cell in sim_models:
            continue
        if base in modules:
            text.append(functional(modules[base], base, flavour) + "\n\n")
        elif PHYSICAL.match(base):
            text.append(f"module {cell};\nendmodule\n\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit("no model for " + " ".join(missing))
    open(out, "w").write("".join(text))
    print(f"cell models: {len(used)} masters written to {out}")


if __name__ == "__main__":
    main()
