#!/usr/bin/env python3
import argparse
import re
import sys

# shift clock, 100 MHz
HALF_PERIOD_NS = 5


def fail(message):
    print(f"CHECK FAIL: {message}")
    sys.exit(1)


def module_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{netlist} has no module {top}")
    ports = []
    for line in match.group(2).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*$", line)
        if declaration:
            direction, width, name = declaration.groups()
            ports.append((direction, width or "", name))
    return ports


def bench(arguments):
    ports = module_ports(arguments.netlist, arguments.top)
    names = {name for _, _, name in ports}
    for needed in ("clk_core", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"{arguments.top} has no port {needed}")

    lines = ["`timescale 1ns/1ps", "module clp_scan_tb;", "", "  logic clk = 1'b0;"]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append("  " + " ".join(part for part in (kind, width, name) if part) + ";")
    lines += ["", f"  always #{HALF_PERIOD_NS} clk = !clk;", ""]

    # shift mode: every clock is clk_core through the test mux, every other input held at 0
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input" or name == "scan_in":
            continue
        if name in ("scan_en", "test_mode"):
            lines.append(f"    {name} = 1'b1;")
        elif name not in ("clk_core", "clk_dram"):
            lines.append(f"    {name} = '0;")
    lines += ["  end", ""]
    for name in ("clk_core", "clk_dram"):
        if name in names:
            lines.append(f"  assign {name} = clk;")
    lines.append("")

    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {arguments.top} dut (", connections, "  );", ""]

    lines += [
        "  int cycles;",
        "  int dump;",
        "",
        "  // each line: scan_in driven for the coming edge, scan_out left by the last edge",
        "  initial begin",
        "    scan_in = '0;",
        "    if (!$value$plusargs(\"cycles=%d\", cycles))",
        "      cycles = 2000;",
        "    dump = $fopen(\"shift.txt\", \"w\");",
        "    for (int cycle = 0; cycle < cycles; cycle++) begin",
        "      @(negedge clk);",
        "      scan_in = {$urandom, $urandom};",
        "      $fdisplay(dump, \"%b %b\", scan_in, scan_out);",
        "    end",
        "    $fclose(dump);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    open(arguments.out, "w").write("\n".join(lines))


# a partition at the top stands as its chains alone, each a shift register of the length and
# polarity that its own level's check has proved
def chain_model(arguments):
    ports = module_ports(arguments.netlist, arguments.top)
    chains, _ = read_chains(arguments.chains, 0)
    lines = [f"module {arguments.top} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append("  " + " ".join(part for part in (direction, width, name) if part) + ";")
    for port, (length, inversions) in sorted(chains.items()):
        lines += [
            f"  reg [{length - 1}:0] chain_{port};",
            f"  always @(posedge clk_core) chain_{port} <= {{chain_{port}[{max(length - 2, 0)}:0], scan_in[{port}]}};",
            f"  assign scan_out[{port}] = chain_{port}[{length - 1}] ^ 1'b{inversions % 2};",
        ]
    lines += ["endmodule", ""]
    open(arguments.out, "w").write("\n".join(lines))


def read_chains(path, offset):
    chains = {}
    members = {}
    current = None
    for line in open(path):
        header = re.match(r"chain (\d+) length (\d+) domains (\S+) inversions (\d+)", line)
        if header:
            current = int(header.group(1)) + offset
            chains[current] = (int(header.group(2)), int(header.group(4)))
            members[current] = []
        elif line.strip() and current is not None:
            members[current].append(line.split()[-1])
    for port, (length, _) in chains.items():
        if len(members[port]) != length:
            fail(f"{path}: chain {port - offset} lists {len(members[port])} flops for length {length}")
    return chains, members


def netlist_instances(paths):
    names = set()
    for path in paths:
        for match in re.finditer(r"^\s*[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z_]\S*)\s*\(", open(path).read(), re.M):
            names.add(match.group(1).lstrip("\\"))
    return names


def judge(arguments):
    expected = {}
    members = {}
    for entry in arguments.chains + arguments.modelled:
        path, _, offset = entry.partition("@")
        chains, names = read_chains(path, int(offset or 0))
        expected.update(chains)
        if entry in arguments.chains:
            members.update(names)

    instances = netlist_instances(arguments.netlists)
    stale = [name for names in members.values() for name in names if name not in instances]
    if stale:
        fail(f"{len(stale)} flops of the chain list are not in the netlist (first {stale[0]}); "
             "the list and the database come from different runs")

    rows = [line.split() for line in open(arguments.dump) if line.strip()]
    if not rows:
        fail(f"{arguments.dump} is empty")
    width = len(rows[0][0])
    if sorted(expected) != list(range(width)):
        fail(f"the chain list covers ports {sorted(expected)}, the design has {width} scan ports")
    longest = max(length for length, _ in expected.values())
    if len(rows) < longest + 64:
        fail(f"{len(rows)} shift cycles recorded, {longest + 64} needed")

    def bit(row, port, column):
        return rows[row][column][width - 1 - port]

    broken = 0
    for port in sorted(expected):
        length, inversions = expected[port]
        flip = inversions % 2
        mismatches = 0
        for row in range(length, len(rows)):
            sent = bit(row - length, port, 0)
            seen = bit(row, port, 1)
            if seen not in "01" or int(seen) != int(sent) ^ flip:
                mismatches += 1
        if mismatches == 0:
            print(f"chain {port}: {length} flops, {'inverted' if flip else 'true'}, pattern back after {length} cycles")
            continue
        broken += 1
        found = []
        for delay in range(1, len(rows) - 32):
            for polarity in (0, 1):
                if all(bit(row, port, 1) in "01" and int(bit(row, port, 1)) == int(bit(row - delay, port, 0)) ^ polarity
                       for row in range(delay, len(rows))):
                    found.append(f"{delay} cycles {'inverted' if polarity else 'true'}")
        seen = ", ".join(found) if found else "no delay or polarity"
        print(f"CHECK FAIL: chain {port}: expected the pattern after {length} cycles "
              f"{'inverted' if flip else 'true'}, {mismatches} bits differ; scan_out[{port}] matches {seen}")
    if broken:
        sys.exit(1)
    print(f"CHECK PASS: {len(expected)} chains shift their pattern through, longest {longest} flops")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench")
    make.add_argument("out")
    make.add_argument("netlist")
    make.add_argument("top")
    check = commands.add_parser("judge")
    check.add_argument("dump")
    check.add_argument("--chains", nargs="*", default=[], help="chain list, @port offset")
    check.add_argument("--modelled", nargs="*", default=[], help="chain list of a modelled partition, @port offset")
    check.add_argument("--netlists", nargs="+", required=True)
    model = commands.add_parser("model")
    model.add_argument("out")
    model.add_argument("netlist")
    model.add_argument("top")
    model.add_argument("chains")
    arguments = parser.parse_args()
    {"bench": bench, "judge": judge, "model": chain_model}[arguments.command](arguments)


if __name__ == "__main__":
    main()
