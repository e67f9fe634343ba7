# functional ECO: patches the netlist of a routed database (the start) until every register,
# clock gate, macro input and output port computes what the resynthesized netlist (the target)
# computes there. registers, ports and macro outputs keep their names in both and are the free
# variables. random simulation finds the nets whose function changed and the cheapest new
# function for each; ABC then proves the whole patched netlist against the target, and a
# counterexample joins the patterns for another search

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
from collections import defaultdict

import numpy as np

# fair words and words biased both ways, so that wide AND and OR terms are exercised too
BIASES = [(0, 1)] * 6 + [(1, 2), (2, 2), (1, 3), (2, 3), (1, 4), (2, 4), (1, 5), (2, 5)]
BLOCK = 256
BASE = BLOCK * len(BIASES)
FOCUS_COPIES = 8
FORCED_AT = BASE + BLOCK * FOCUS_COPIES
HALF = FORCED_AT + BLOCK
WIDTH = 2 * HALF
MASK = (1 << WIDTH) - 1
SEARCH = (1 << HALF) - 1

# two halves of independent seeds: a patch is found on the first and must hold on the second.
# each half repeats the base patterns on which the netlists differed, with a few variables
# flipped in each copy, since a change that shows on one pattern in a thousand leaves too few
# to tell a patch from a near miss
SEEDS = ["", "check"]
FOCUS = {seed: [] for seed in SEEDS}
LEAVES = {}

# counterexamples of the proof, as leaf values; the rest of their variables stay random
FORCED = []

RARE = 64

SCAN_PINS = {"SE", "SI"}
CLOCK_PINS = {"CLK", "clk"}


def set_focus(focus):
    for seed in SEEDS:
        FOCUS[seed] = focus.get(seed, [])
    LEAVES.clear()


def half_value(seed, key):
    generator = random.Random(seed + key)
    value = 0
    for index, (kind, depth) in enumerate(BIASES):
        word = generator.getrandbits(BLOCK)
        for _ in range(depth):
            other = generator.getrandbits(BLOCK)
            word = word & other if kind == 1 else word | other
        value |= word << (index * BLOCK)
    forced = generator.getrandbits(BLOCK)
    for position, pattern in enumerate(FORCED[:BLOCK]):
        if key in pattern:
            forced = (forced & ~(1 << position)) | (pattern[key] << position)
    value |= forced << FORCED_AT
    gathered = 0
    for position, pattern in enumerate(FOCUS.get(seed, [])):
        gathered |= ((value >> pattern) & 1) << position
    for copy in range(FOCUS_COPIES):
        if FOCUS.get(seed):
            flips = generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
            value |= (gathered ^ flips) << (BASE + copy * BLOCK)
        else:
            value |= generator.getrandbits(BLOCK) << (BASE + copy * BLOCK)
    return value


def leaf_value(key):
    if key not in LEAVES:
        LEAVES[key] = half_value(SEEDS[0], key) | (half_value(SEEDS[1], key) << HALF)
    return LEAVES[key]


def focus_patterns(differences):
    # for each half, the counterexamples of the proof and then the base patterns on which
    # any endpoint differs, up to a block
    union = 0
    for difference in differences:
        union |= difference
    focus = {}
    for index, seed in enumerate(SEEDS):
        bits = (union >> (index * HALF)) & ((1 << BASE) - 1)
        forced = [FORCED_AT + position for position in range(min(len(FORCED), BLOCK))]
        found = [bit for bit in range(BASE) if (bits >> bit) & 1]
        room = BLOCK - len(forced)
        if len(found) > room:
            step = len(found) / float(max(room, 1))
            found = [found[int(position * step)] for position in range(room)]
        found = forced + found
        focus[seed] = (found * (BLOCK // max(1, len(found)) + 1))[:BLOCK] if found else []
    return focus


def read_liberty(paths):
    # output functions and whether the cell holds state, by cell
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell ", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin.group(2))
                if function and direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1)
            cells[name] = {"outputs": outputs, "sequential": sequential}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        constant = MASK if expression.strip() == "1" else 0
        return lambda pins: constant
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<liberty>", "eval")
    return lambda pins: eval(code, {}, {name: pins.get(name, 0) for name in names}) & MASK


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.masters = {}
        self.ports = {}
        self.clock_nets = set()
        self.dont_touch = set()
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "I":
                    pins = dict(field.split("=", 1) for field in fields[3:])
                    self.cells[fields[1]] = (fields[2], pins)
                elif fields[0] == "M":
                    self.masters[fields[1]] = dict(field.split("=", 1) for field in fields[2:])
                elif fields[0] == "P":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "C":
                    self.clock_nets.add(fields[1])
                elif fields[0] == "T":
                    self.dont_touch.add(fields[1])
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            directions = self.masters[master]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_nets = {}
        for name, (direction, net) in self.ports.items():
            self.port_nets[net] = name
            if direction == "INPUT":
                self.drivers[net] = ("", name)
            else:
                self.loads[net].append(("", name))

    def kind(self, master, library):
        if master not in library:
            return "box"
        return "sequential" if library[master]["sequential"] else "logic"


def leaf_key(netlist, library, driver):
    # the free variable of a net that no gate computes, with the polarity of the pin
    inst, pin = driver
    if inst == "":
        return ("port " + pin, False)
    master = netlist.cells[inst][0]
    if netlist.kind(master, library) == "sequential" and pin in ("Q", "QN"):
        return ("state " + inst, pin == "QN")
    return ("pin %s/%s" % (inst, pin), False)


def simulate(netlist, library):
    functions = {}
    for master in netlist.masters:
        if master in library and not library[master]["sequential"]:
            functions[master] = {pin: compile_function(text) for pin, text in library[master]["outputs"].items()}
    values = {}

    def leaf(net, driver):
        key, inverted = leaf_key(netlist, library, driver)
        value = leaf_value(key)
        values[net] = (~value & MASK) if inverted else value

    def evaluate(root):
        stack = [(root, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                values[net] = 0
                continue
            inst = driver[0]
            master = netlist.cells[inst][0] if inst else None
            if master not in functions:
                leaf(net, driver)
                continue
            pins = netlist.cells[inst][1]
            if not expanded:
                open_nets.add(net)
                stack.append((net, True))
                for name, source in pins.items():
                    if netlist.masters[master].get(name) == "OUTPUT" or source in values:
                        continue
                    if source in open_nets:
                        raise SystemExit("eco: combinational loop through %s" % inst)
                    stack.append((source, False))
                continue
            arguments = {name: values[source] for name, source in pins.items() if source in values}
            for output, function in functions[master].items():
                if output in pins:
                    values[pins[output]] = function(arguments)
            values.setdefault(net, 0)
            open_nets.discard(net)

    for net in list(netlist.drivers) + list(netlist.loads):
        evaluate(net)
    return values


def endpoints(netlist, library):
    # register and clock gate data inputs, macro inputs and output ports, with their nets
    found = {}
    for inst, (master, pins) in netlist.cells.items():
        kind = netlist.kind(master, library)
        if kind == "logic":
            continue
        for pin, net in pins.items():
            if netlist.masters[master].get(pin) != "INPUT" or pin in CLOCK_PINS:
                continue
            if kind == "sequential" and pin in SCAN_PINS:
                continue
            found["%s/%s" % (inst, pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            found[name] = net
    return found


def clock_root(netlist, library, net):
    # the port or clock gate output above a clock pin, through the tree's buffers
    seen = 0
    while seen < 64:
        driver = netlist.drivers.get(net)
        if driver is None:
            return "none " + net
        inst, pin = driver
        if inst == "":
            return "port " + pin
        master, pins = netlist.cells[inst]
        if not re.match(r"(BUF|CKBUF|HB)", master):
            return "pin %s/%s" % (inst, pin)
        inputs = [value for name, value in pins.items() if netlist.masters[master].get(name) == "INPUT"]
        net = inputs[0]
        seen += 1
    return "deep " + net


def family(master):
    match = re.match(r"(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master



def bits(value):
    return np.unpackbits(np.frombuffer((value & SEARCH).to_bytes(HALF // 8, "little"), dtype=np.uint8),
                         bitorder="little").astype(np.int32)


def planes(counts):
    # a count for each bit of the search half, as weighted bit planes of 64-bit words
    found = []
    weight = 0
    top = int(counts.max()) if len(counts) else 0
    while (1 << weight) <= top:
        plane = ((counts >> weight) & 1).astype(np.uint8)
        found.append((1 << weight, np.packbits(plane, bitorder="little").view(np.uint64)))
        weight += 1
    return found


def words(value):
    # the search half of a signature as 64-bit words
    return np.frombuffer((value & SEARCH).to_bytes(HALF // 8, "little"), dtype=np.uint64)


def clear_rows(table, conditions, chunk=4):
    # rows that are 1 on every pattern of each (mask, True) and 0 on every pattern of each
    # (mask, False), judged a few words at a time so that most rows drop out early
    columns = np.nonzero(np.any([mask for mask, _ in conditions], axis=0))[0]
    rows = np.arange(len(table))
    for start in range(0, len(columns), chunk):
        part = columns[start:start + chunk]
        sub = table[np.ix_(rows, part)]
        bad = np.zeros(len(rows), dtype=bool)
        for mask, ones in conditions:
            bad |= ((~sub if ones else sub) & mask[part]).any(1)
        rows = rows[~bad]
        if not len(rows):
            break
    return rows


def gain_counts(part, gains, columns):
    counts = np.zeros(len(part), dtype=np.int64)
    for weight, plane in gains[0]:
        counts += weight * np.bitwise_count(part & plane[columns]).sum(1, dtype=np.int64)
    for weight, plane in gains[1]:
        counts += weight * np.bitwise_count(~part & plane[columns]).sum(1, dtype=np.int64)
    return counts


def tcl_word(text):
    return "{" + text + "}"


def popcount(value):
    return bin(value).count("1")


class Patch:
    # the start netlist, edited in place until its endpoints compute what the target's do

    def __init__(self, start, target, library, options):
        self.start = start
        self.target = target
        self.library = library
        self.options = options
        for master, pins in target.masters.items():
            start.masters.setdefault(master, pins)
        self.original = {name: dict(pins) for name, (master, pins) in start.cells.items()}
        self.original_nets = set(start.drivers) | set(start.loads)
        self.added = []
        self.built = set()
        self.counter = 0
        self.inserted = options.inserted.split()
        self.target_values = simulate(target, library)
        self.target_ends = self.ends(target)
        self.functions, self.function_table = self.target_functions()
        self.resimulate()

    def target_functions(self):
        # one net of the target for each function it computes, clock nets and constants aside
        chosen = {}
        for net, value in self.target_values.items():
            if net in self.target.clock_nets or value & SEARCH in (0, SEARCH):
                continue
            chosen.setdefault(value, net)
        nets = sorted(chosen.values())
        self.function_nets = chosen
        table = np.array([words(self.target_values[net]) for net in nets], dtype=np.uint64)
        return nets, table.reshape(len(nets), HALF // 64)

    def scan_inserted(self, name):
        return any(fnmatch.fnmatchcase(name.split("/")[0], pattern) for pattern in self.inserted)

    def ends(self, netlist):
        return {name: net for name, net in endpoints(netlist, self.library).items() if not self.scan_inserted(name)}

    def registers(self, netlist):
        found = {}
        for inst, (master, pins) in netlist.cells.items():
            if netlist.kind(master, self.library) == "sequential" and "D" in pins and not self.scan_inserted(inst):
                found[inst] = clock_root(netlist, self.library, pins.get("CLK", ""))
        return found

    # editing
    def is_output(self, master, pin):
        return self.start.masters[master].get(pin) == "OUTPUT"

    def add_cell(self, name, master, pins, unit=""):
        self.counter += 1
        if name is None:
            name = "%seco_%s_%d" % (unit, self.options.prefix, self.counter)
        self.start.cells[name] = (master, {})
        self.added.append(name)
        self.built.add(name)
        for pin, net in pins:
            self.connect(name, pin, net)
        return name

    def new_net(self, hint=""):
        if hint and not hint.startswith("_") and hint not in self.start.drivers and hint not in self.start.loads:
            return hint
        self.counter += 1
        return "%s_net%d" % (self.options.prefix, self.counter)

    def connect(self, inst, pin, net):
        master, pins = self.start.cells[inst]
        old = pins.get(pin)
        output = self.is_output(master, pin)
        if old is not None:
            if output:
                self.start.drivers.pop(old, None)
            else:
                self.start.loads[old].remove((inst, pin))
        if net is None:
            pins.pop(pin, None)
            return
        pins[pin] = net
        if output:
            self.start.drivers[net] = (inst, pin)
        else:
            self.start.loads[net].append((inst, pin))

    # functions of the start as it now stands
    def resimulate(self):
        start = self.start
        self.values = simulate(start, self.library)
        self.matches = defaultdict(list)
        for net, value in self.values.items():
            driver = start.drivers.get(net)
            if driver is None or driver[0] == "" or net in start.port_nets or net in start.clock_nets:
                continue
            if driver[0] in start.dont_touch:
                continue
            # a net that is nearly constant on the patterns matches only a tie: one that is
            # 1 on a few patterns in thousands was seen to stand in for a constant or for
            # another rare condition, and failed the proof
            # a gate of the patch is a copy of the target's and stays a match: a word's zero-base
            # select that is rare on the patterns was otherwise built again for each bit it gates
            ones = popcount(value)
            if (ones < RARE or ones > WIDTH - RARE) and not re.match(r"TIE", start.cells[driver[0]][0]) \
                    and driver[0] not in self.built:
                continue
            self.matches[value].append(net)

        # a register's own output comes last where a buffer of it carries the same value: a gate
        # of the patch on the pin of a flop that already drives a large buffer slows the flop
        def preference(net):
            master = start.cells[start.drivers[net][0]][0]
            return (start.kind(master, self.library) == "sequential", bool(re.match(r"(BUF|HB)", master)),
                    len(start.loads[net]), net)

        for value in self.matches:
            self.matches[value].sort(key=preference)
        self.present = np.array([self.target_values[net] in self.matches for net in self.functions], dtype=bool)
        self.resolved = {}
        self.costs = {}
        self.inverters = {}
        self.stale = set()
        self.levelize()

    def logic(self, inst):
        return inst != "" and self.start.kind(self.start.cells[inst][0], self.library) == "logic"

    def levelize(self):
        start = self.start
        self.level = {}
        for inst in start.cells:
            if not self.logic(inst) or inst in self.level:
                continue
            stack = [(inst, False)]
            while stack:
                current, expanded = stack.pop()
                if current in self.level:
                    continue
                master, pins = start.cells[current]
                sources = []
                for pin, net in pins.items():
                    if self.is_output(master, pin):
                        continue
                    driver = start.drivers.get(net)
                    if driver and self.logic(driver[0]):
                        sources.append(driver[0])
                if not expanded:
                    stack.append((current, True))
                    stack.extend((source, False) for source in sources if source not in self.level)
                    continue
                self.level[current] = 1 + max([self.level.get(source, 0) for source in sources] + [0])

    def fanout(self, net):
        # logic cells after a net, in order of evaluation, and the nets they drive
        cells = set()
        queue = [net]
        nets = set()
        while queue:
            current = queue.pop()
            for inst, pin in self.start.loads.get(current, []):
                if inst in cells or not self.logic(inst):
                    continue
                cells.add(inst)
                master, pins = self.start.cells[inst]
                for name, value in pins.items():
                    if self.is_output(master, name) and value not in nets:
                        nets.add(value)
                        queue.append(value)
        return sorted(cells, key=lambda inst: self.level[inst]), nets

    def forced(self, site, value, cells):
        # a site is a net, or one input pin (instance, pin) that alone takes the value
        values = {} if isinstance(site, tuple) else {site: value}
        functions = {}
        for inst in cells:
            master, pins = self.start.cells[inst]
            if master not in functions:
                functions[master] = {pin: compile_function(text)
                                     for pin, text in self.library[master]["outputs"].items()}
            arguments = {name: values.get(source, self.values.get(source, 0)) for name, source in pins.items()}
            if isinstance(site, tuple) and site[0] == inst:
                arguments[site[1]] = value
            for output, function in functions[master].items():
                if output in pins:
                    values[pins[output]] = function(arguments)
        return values

    # building nets of the target in the start
    def driver_inputs(self, net):
        inst, pin = self.target.drivers[net]
        master, pins = self.target.cells[inst]
        return [value for name, value in pins.items() if self.target.masters[master].get(name) == "INPUT"]

    def buildable(self, net):
        driver = self.target.drivers.get(net)
        if driver is None or driver[0] == "":
            return False
        return self.target.kind(self.target.cells[driver[0]][0], self.library) == "logic"

    def cost(self, net):
        # gates that building a net takes, shared gates counted once
        if net in self.costs:
            return self.costs[net]
        built = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in built:
                continue
            value = self.target_values.get(current, 0)
            if value in self.matches:
                continue
            built.add(current)
            if len(built) > 2000:
                break
            driver = self.target.drivers.get(current)
            if (~value & MASK) in self.matches or (driver is not None and driver[0] == ""):
                continue
            if not self.buildable(current):
                built.add(None)
                break
            stack.extend(self.driver_inputs(current))
        self.costs[net] = 10 ** 6 if None in built or len(built) > 2000 else len(built)
        return self.costs[net]

    def match(self, value, excluded):
        for net in self.matches.get(value, []):
            if net not in excluded and net not in self.stale:
                return net
        return None

    def resolve(self, net, excluded=frozenset()):
        key = (net, bool(excluded))
        done = self.resolved.get(key)
        if done is not None and done not in excluded and done not in self.stale:
            return done
        value = self.target_values.get(net, 0)
        found = self.match(value, excluded)
        if found is not None:
            self.resolved[key] = found
            return found
        driver = self.target.drivers.get(net)
        unit = ""
        if driver is not None and driver[0]:
            head = driver[0].split(".")[0]
            unit = head + "." if head.startswith("u_") and "." in driver[0] else ""
        if driver is not None and driver[0] == "" and driver[1] in self.start.ports:
            # an input that the start left unread gets its port buffer
            buffer, buffer_in, buffer_out = self.options.buffer.split()
            port_net = self.start.ports[driver[1]][1]
            if self.start.loads.get(port_net):
                raise SystemExit("eco: input %s is read in the start, but not as the target reads it" % driver[1])
            name = self.new_net(port_net + "_buffered")
            self.add_cell(None, buffer, [(buffer_in, port_net), (buffer_out, name)])
            self.resolved[key] = name
            return name
        if not self.buildable(net):
            raise SystemExit("eco: %s can't be built from the start's nets" % net)
        # a buffer of the target is no gate of the patch: its net is its input's
        inputs = self.driver_inputs(net)
        if len(inputs) == 1 and self.target_values.get(inputs[0], 0) == value:
            self.resolved[key] = self.resolve(inputs[0], excluded)
            return self.resolved[key]
        inverse = self.match(~value & MASK, excluded)
        rebuild = self.cost(net)
        name = self.new_net(net)
        self.resolved[key] = name
        if inverse is not None and rebuild > 1:
            self.add_cell(None, self.options.inverter, [("A", inverse), ("Y", name)], unit)
            return name
        inst = driver[0]
        master, pins = self.target.cells[inst]
        outputs = []
        for pin, source in pins.items():
            if self.target.masters[master].get(pin) == "OUTPUT":
                if source != net:
                    self.resolved[(source, bool(excluded))] = self.new_net(source)
                outputs.append((pin, self.resolved[(source, bool(excluded))]))
        cell = self.add_cell(None, master, outputs, unit)
        for pin, source in sorted(pins.items()):
            if self.target.masters[master].get(pin) != "OUTPUT":
                self.connect(cell, pin, self.resolve(source, excluded))
        return name

    # endpoints
    def differences(self):
        ends = self.ends(self.start)
        return [self.values.get(ends[name], 0) ^ self.target_values.get(net, 0)
                for name, net in self.target_ends.items() if name in ends]

    def mismatched(self):
        ends = self.ends(self.start)
        return ends, sorted(name for name, net in self.target_ends.items()
                            if name in ends and self.values.get(ends[name], 0) != self.target_values.get(net, 0))

    def endpoint_sets(self, ends):
        index = {name: bit for bit, name in enumerate(sorted(ends))}
        sets = defaultdict(int)
        for name, net in ends.items():
            if "/" in name:
                sets[net] |= 1 << index[name]
            else:
                sets[net] |= 1 << index[name]
        for inst in sorted(self.level, key=lambda inst: -self.level[inst]):
            master, pins = self.start.cells[inst]
            bits = 0
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    bits |= sets.get(net, 0)
            if bits:
                for pin, net in pins.items():
                    if not self.is_output(master, pin):
                        sets[net] |= bits
        return index, sets

    def sites(self, trials, pins):
        # nets, or input pins, in the fan-in of the endpoints that differ, most of them first
        ends, wrong = self.mismatched()
        if not wrong:
            return ends, wrong, [], None
        index, sets = self.endpoint_sets(ends)
        wrong_bits = 0
        for name in wrong:
            wrong_bits |= 1 << index[name]
        candidates = []
        if not pins:
            for net, bits in sets.items():
                driver = self.start.drivers.get(net)
                if not (bits & wrong_bits) or driver is None or not self.logic(driver[0]):
                    continue
                if driver[0] in self.start.dont_touch or net in self.start.clock_nets:
                    continue
                candidates.append((-popcount(bits & wrong_bits), popcount(bits), net, bits))
        else:
            for inst in self.level:
                master, connections = self.start.cells[inst]
                bits = 0
                for pin, net in connections.items():
                    if self.is_output(master, pin):
                        bits |= sets.get(net, 0)
                if not (bits & wrong_bits) or inst in self.start.dont_touch:
                    continue
                for pin, net in connections.items():
                    if not self.is_output(master, pin):
                        candidates.append((-popcount(bits & wrong_bits), popcount(bits), (inst, pin), bits))
        candidates.sort(key=lambda item: item[:2])
        names = sorted(ends)
        result = []
        for _, _, site, bits in candidates[:trials]:
            if isinstance(site, tuple):
                inst = site[0]
                master, connections = self.start.cells[inst]
                net = connections[site[1]]
                cells, nets = [inst], set()
                for pin, output in connections.items():
                    if self.is_output(master, pin):
                        more, more_nets = self.fanout(output)
                        cells.extend(more)
                        nets |= more_nets | {output}
                cells = sorted(set(cells), key=lambda cell: self.level[cell])
            else:
                net = site
                cells, nets = self.fanout(net)
            judged = [name for bit, name in enumerate(names) if (bits >> bit) & 1 and name in self.target_ends]
            result.append((site, net, cells, nets, judged))
        return ends, wrong, result, (self.functions, self.function_table)

    def rectify(self, trials, pins=False, whole=False, loose=False):
        # one net or pin takes a new function: the one that mends the most patterns of the
        # endpoints for the least logic. a step need not mend a whole endpoint, as where
        # several selects of one multiplexer change together
        ends, wrong, sites, novel = self.sites(trials, pins)
        if not wrong:
            return 0
        found = []
        for site, net, cells, nets, judged in sites:
            low = self.forced(site, 0, cells)
            high = self.forced(site, MASK, cells)
            need_high = 0
            need_low = 0
            gain_high = np.zeros(HALF, dtype=np.int32)
            gain_low = np.zeros(HALF, dtype=np.int32)
            for name in judged:
                end_net = ends[name]
                goal = self.target_values.get(self.target_ends[name], 0)
                now = ~(self.values.get(end_net, 0) ^ goal) & SEARCH
                if now == SEARCH:
                    ok_low = ~(low.get(end_net, self.values.get(end_net, 0)) ^ goal) & SEARCH
                    ok_high = ~(high.get(end_net, self.values.get(end_net, 0)) ^ goal) & SEARCH
                    need_high |= ~ok_low & SEARCH
                    need_low |= ~ok_high & SEARCH
                    continue
                ok_low = ~(low.get(end_net, self.values.get(end_net, 0)) ^ goal) & SEARCH
                ok_high = ~(high.get(end_net, self.values.get(end_net, 0)) ^ goal) & SEARCH
                if whole:
                    if (ok_low | ok_high) != SEARCH:
                        need_high |= now & ~ok_low
                        need_low |= now & ~ok_high
                        continue
                    need_high |= ~ok_low & SEARCH
                    need_low |= ~ok_high & SEARCH
                    gain_high += bits(~now & ok_high & SEARCH)
                    gain_low += bits(~now & ok_low & SEARCH)
                    continue
                # an endpoint that is still wrong may lose a pattern where it gains more
                gain_high += bits(~now & ok_high & SEARCH) - bits(now & ~ok_high & SEARCH)
                gain_low += bits(~now & ok_low & SEARCH) - bits(now & ~ok_low & SEARCH)
            if need_high & need_low or not ((gain_high > 0).any() or (gain_low > 0).any()):
                continue
            for choice in self.choices(net, need_high, need_low, nets, novel, (gain_high, gain_low), whole and loose):
                found.append((-choice[3] / (1.0 + choice[0]), choice[0], str(site), site, choice[:3],
                              cells, nets, judged))
        found.sort(key=lambda item: item[:3])
        # the best step, and with it every other whose logic and endpoints it leaves alone
        steps = 0
        used_cells = set()
        used_ends = set()
        used_inputs = set()
        for score, cost, _, site, choice, cells, nets, judged in found:
            if used_cells & set(cells) or used_ends & set(judged) or used_inputs & nets:
                continue
            # others go with the best only where they mend nearly as much for their logic
            if steps and (score > 0.2 * found[0][0] or cost > 4):
                break
            # the whole width: the second half was not seen by the search
            net = self.start.cells[site[0]][1][site[1]] if isinstance(site, tuple) else site
            value = self.choice_value(net, choice)
            after = self.forced(site, value, cells)
            better = 0
            mended_ends = 0
            broken = False
            for name in judged:
                goal = self.target_values.get(self.target_ends[name], 0)
                now = ~(self.values.get(ends[name], 0) ^ goal) & MASK
                then = ~(after.get(ends[name], self.values.get(ends[name], 0)) ^ goal) & MASK
                if now & ~then and (whole or now == MASK):
                    broken = True
                    break
                better += popcount(then & ~now) - popcount(now & ~then)
                mended_ends += then == MASK and now != MASK
            if broken or better <= 0:
                continue
            # a whole step mends at least two endpoints for each gate it takes; a loose one
            # mends one for up to six gates, still less than building the endpoint's cone
            if whole and not loose and mended_ends < 2 * max(1, choice[0]):
                continue
            if whole and loose and (not mended_ends or choice[0] > 6 * mended_ends):
                continue
            # a net of the start that an earlier step of this batch changed is no site
            if site in self.stale:
                continue
            before = len(self.added)
            used_inputs.add(self.apply(site, choice, nets))
            for cell in self.added[before:]:
                used_inputs.update(self.start.cells[cell][1].values())
            used_cells |= set(cells)
            used_ends |= set(judged)
            steps += 1
            print("eco: %s takes a new function (%s, %d gates), %d endpoints mended, %d patterns" %
                  ("/".join(site) if isinstance(site, tuple) else site, choice[1], choice[0], mended_ends, better))
        if steps:
            self.resimulate()
            print("eco: %d endpoints differ" % len(self.mismatched()[1]))
            return steps
        return -1

    def narrowest(self, selects, spread, count):
        # the narrowest selects, and the narrowest of those that the start already has: a word's
        # select built for one bit serves its other bits, though a select of that bit alone
        # may be narrower
        order = selects[np.argsort(spread, kind="stable")]
        present = order[self.present[order]]
        return list(dict.fromkeys(list(order[:count]) + list(present[:count])))

    def multiplexed(self, value, high, low, gains, gain_columns, limit, selects_tried):
        # t ? s : old, one AO22 at the site with t and its complement as selects: a word's
        # zero-base field takes the word's own byte where the old field gave its delta. The
        # target may compute t or only its complement, and an inverter gives the other
        sources, table = self.functions, self.function_table
        wrong = (high & ~value) | (low & value)
        if not wrong.any():
            return []
        direct = clear_rows(table, [(wrong, True)])
        inverted = clear_rows(table, [(wrong, False)])
        candidates = [(row, False) for row in self.narrowest(
            direct, np.bitwise_count(table[direct]).sum(1, dtype=np.int64), selects_tried)]
        candidates += [(row, True) for row in self.narrowest(
            inverted, np.bitwise_count(~table[inverted]).sum(1, dtype=np.int64), selects_tried)]
        found = []
        for select, flipped in candidates:
            t = ~table[select] if flipped else table[select]
            rows = clear_rows(table, [(high & t, True), (low & t, False)])
            rows = rows[rows != select]
            # the site keeps its value where t is low, which gains nothing
            columns = gain_columns[np.nonzero(t[gain_columns])[0]]
            if not len(rows) or not len(columns):
                continue
            part = (value[columns] & ~t[columns]) | (table[np.ix_(rows, columns)] & t[columns])
            counts = gain_counts(part, gains, columns)
            order = np.argsort(-counts, kind="stable")[:limit]
            other = self.function_nets.get(~self.target_values[sources[select]] & MASK)
            pair = (other, sources[select]) if flipped else (sources[select], other)
            select_cost = self.cost(sources[select])
            if other:
                select_cost += self.cost(other)
            elif ~self.target_values[sources[select]] & MASK not in self.matches:
                select_cost += 1
            for row, count in zip(rows[order], counts[order]):
                cost = self.cost(sources[row]) + select_cost + 1
                if count > 0 and cost < 10 ** 6:
                    found.append((cost, "mux", (sources[row],) + pair, int(count)))
        return found

    def choice_value(self, net, choice):
        cost, form, source = choice
        value = self.values.get(net, 0)
        if form == "mux":
            term = self.target_values.get(source[0], 0)
            if source[1]:
                select = self.target_values[source[1]]
            else:
                select = ~self.target_values[source[2]] & MASK
            return (value & ~select) | (term & select)
        if form in ("and gated", "or gated"):
            term, select = (self.target_values.get(part, 0) for part in source)
            return value & (term | select) if form == "and gated" else value | (term & select)
        source_value = self.target_values.get(source, 0)
        if form == "target":
            return source_value
        if form == "or target":
            return value | source_value
        return value & source_value

    def choices(self, net, need_high, need_low, blocked, novel, gains, gated=False, limit=8):
        # functions of the target that meet the needs on the search half, alone or with the
        # net's own, by the patterns they mend for each gate that they take. a net of the
        # start is no candidate unless the target computes its function: one that only met the
        # needs on the patterns failed the proof again and again on rare conditions (zero base:
        # a word whose upper 57 bits are all equal). a function that the start already has
        # costs nothing, so selects that one step built serve the next
        sources, table = novel
        if not len(sources):
            return []
        value = words(self.values.get(net, 0))
        high = words(need_high)
        low = words(need_low)
        gain_high = planes(np.maximum(gains[0], 0)) + [(-weight, plane) for weight, plane in planes(np.maximum(-gains[0], 0))]
        gain_low = planes(np.maximum(gains[1], 0)) + [(-weight, plane) for weight, plane in planes(np.maximum(-gains[1], 0))]
        gain_columns = np.nonzero(np.any([plane for _, plane in gain_high + gain_low], axis=0))[0]
        if not len(gain_columns):
            return []

        # rows x with x itself, x | net or x & net meeting the needs
        forms = {"target": clear_rows(table, [(high, True), (low, False)])}
        if not (low & value).any():
            forms["or target"] = clear_rows(table, [(high & ~value, True), (low, False)])
        if not (high & ~value).any():
            forms["and target"] = clear_rows(table, [(high, True), (low & value, False)])

        found = []
        for form, rows in forms.items():
            if not len(rows):
                continue
            part = table[np.ix_(rows, gain_columns)]
            if form == "or target":
                part = part | value[gain_columns]
            elif form == "and target":
                part = part & value[gain_columns]
            counts = gain_counts(part, (gain_high, gain_low), gain_columns)
            # a stable sort: NumPy's default sort orders equal counts by the kernel that the CPU
            # dispatches (AVX2, AVX-512 or none), so the same inputs gave different patches on
            # different machines
            order = np.argsort(-counts, kind="stable")[:4 * limit]
            for row, count in zip(rows[order], counts[order]):
                cost = self.cost(sources[row]) + (0 if form == "target" else 1)
                if count > 0 and cost < 10 ** 6:
                    found.append((cost, form, sources[row], int(count)))
        if gated:
            found += self.gated(value, high, low, (gain_high, gain_low), gain_columns, limit)
        found.sort(key=lambda choice: (-choice[3] / (1.0 + choice[0]), choice[0]))
        return found[:limit]

    def gated(self, value, high, low, gains, gain_columns, limit, selects_tried=4):
        # The net's own function with one term of the target gated by a select of the target:
        # old & (s | t) or old | (s & t), one gate at the site. A change that reaches many bits
        # through a few selects (a word's zero-base field in the emitted line) costs a gate a
        # bit and its selects once, where the target's own gates for the bit merge the select
        # with the bit's other terms and were rebuilt whole for each bit. The select tried
        # first is the narrowest that covers the patterns to mend
        sources, table = self.functions, self.function_table
        found = self.multiplexed(value, high, low, gains, gain_columns, limit, selects_tried)
        for form in ("and gated", "or gated"):
            if form == "and gated":
                # patterns the site must lose take s and t both low
                change = low & value
                if (high & ~value).any() or not change.any():
                    continue
                selects = clear_rows(table, [(change, False)])
                spread = np.bitwise_count(~table[selects]).sum(1, dtype=np.int64)
            else:
                # patterns the site must gain take s and t both high
                change = high & ~value
                if (low & value).any() or not change.any():
                    continue
                selects = clear_rows(table, [(change, True)])
                spread = np.bitwise_count(table[selects]).sum(1, dtype=np.int64)
            for select in self.narrowest(selects, spread, selects_tried):
                t = table[select]
                if form == "and gated":
                    rows = clear_rows(table, [(change, False), (high & ~t, True)])
                else:
                    rows = clear_rows(table, [(change, True), (low & t, False)])
                rows = rows[rows != select]
                reach = ~t & value if form == "and gated" else t & ~value
                columns = gain_columns[np.nonzero(reach[gain_columns])[0]]
                if not len(rows) or not len(columns):
                    continue
                part = table[np.ix_(rows, columns)]
                if form == "and gated":
                    part = value[columns] & (part | t[columns])
                else:
                    part = value[columns] | (part & t[columns])
                counts = gain_counts(part, gains, columns)
                order = np.argsort(-counts, kind="stable")[:limit]
                select_cost = self.cost(sources[select])
                for row, count in zip(rows[order], counts[order]):
                    cost = self.cost(sources[row]) + select_cost + 1
                    if count > 0 and cost < 10 ** 6:
                        found.append((cost, form, (sources[row], sources[select]), int(count)))
        return found

    def apply(self, site, choice, blocked):
        cost, form, source = choice
        if isinstance(site, tuple):
            net = self.start.cells[site[0]][1][site[1]]
            loads = [site]
            driver = site[0]
        else:
            net = site
            loads = list(self.start.loads[net])
            driver = self.start.drivers[net][0]
        head = driver.split(".")[0]
        unit = head + "." if head.startswith("u_") and "." in driver else ""
        if form == "mux":
            term = self.resolve(source[0], frozenset(blocked))
            select, complement = (self.resolve(part, frozenset(blocked)) if part else None for part in source[1:])
            given = source[1] or source[2]
            net_of = select or complement
            if not (select and complement):
                missing = self.match(~self.target_values[given] & MASK, frozenset(blocked))
                missing = missing or self.inverters.get(net_of)
                if not missing:
                    missing = self.new_net()
                    self.add_cell(None, self.options.inverter, [("A", net_of), ("Y", missing)], unit)
                    self.inverters[net_of] = missing
                select, complement = (select, missing) if select else (missing, complement)
            result = self.new_net()
            self.add_cell(None, self.options.multiplexer, [("A1", net), ("A2", complement), ("B1", term),
                                                           ("B2", select), ("Y", result)], unit)
            for inst, pin in loads:
                self.connect(inst, pin, result)
            self.stale |= set(blocked)
            return select
        if form in ("and gated", "or gated"):
            term, select = (self.resolve(part, frozenset(blocked)) for part in source)
            gate = self.options.or_and_gate if form == "and gated" else self.options.and_or_gate
            result = self.new_net()
            self.add_cell(None, gate, [("A1", term), ("A2", select), ("B", net), ("Y", result)], unit)
            for inst, pin in loads:
                self.connect(inst, pin, result)
            self.stale |= set(blocked)
            return select
        source = self.resolve(source, frozenset(blocked))
        result = source
        if form != "target":
            gate = self.options.or_gate if form == "or target" else self.options.and_gate
            result = self.new_net()
            self.add_cell(None, gate, [("A", net), ("B", source), ("Y", result)], unit)
        for inst, pin in loads:
            self.connect(inst, pin, result)
        self.stale |= set(blocked)
        return source

    # endpoints translated from the target's own structure
    def partners(self, netlist, master, pins, pin):
        # how an input joins its complex gate: ("or", nets) where it is ORed with the OR of those
        # nets inside an OA gate, or with the AND of an AO21's pair; ("and", nets) where it is
        # ANDed with the AND of those nets inside an AO gate, or with the OR of an OA21's pair
        kind = family(master)
        inputs = [name for name in pins if netlist.masters[master].get(name) != "OUTPUT"]
        if re.match(r"N?(OR|AND)\d$", kind):
            joined = "or" if "OR" in kind else "and"
            return joined, joined, [pins[name] for name in inputs if name != pin]
        if not (kind.startswith("OA") or kind.startswith("AO")):
            return None
        groups = defaultdict(list)
        for name in pins:
            if netlist.masters[master].get(name) != "OUTPUT":
                groups[re.match(r"[A-Z]+", name).group(0)].append(name)
        letter = re.match(r"[A-Z]+", pin).group(0)
        others = [name for name in groups[letter] if name != pin]
        if others:
            joined = "or" if kind.startswith("OA") else "and"
            return joined, joined, [pins[name] for name in others]
        rest = [group for key, group in groups.items() if key != letter]
        if len(rest) != 1 or len(rest[0]) < 2 or kind not in ("AO21", "OA21"):
            return None
        if kind == "AO21":
            return "or", "and", [pins[name] for name in rest[0]]
        return "and", "or", [pins[name] for name in rest[0]]

    def compound(self, kind, nets, blocked):
        # a net of the start for the AND (kind "and") or the OR of target nets, one gate at most
        value = MASK if kind == "and" else 0
        for net in nets:
            value = value & self.target_values.get(net, 0) if kind == "and" else value | self.target_values.get(net, 0)
        if len(nets) == 1:
            return self.resolve(nets[0], blocked), value
        found = self.match(value, blocked) or self.compounds.get(value)
        if found and found not in blocked:
            return found, value
        if len(nets) != 2:
            return None, value
        name = self.new_net()
        gate = self.options.and_gate if kind == "and" else self.options.or_gate
        self.add_cell(None, gate, [("A", self.resolve(nets[0], blocked)), ("B", self.resolve(nets[1], blocked)),
                                   ("Y", name)])
        self.compounds[value] = name
        return name, value

    def leaf_of(self, netlist, net):
        # a register or input behind buffers and inverters, with its polarity
        inverted = False
        for _ in range(8):
            driver = netlist.drivers.get(net)
            if driver is None:
                return None
            if not driver[0] or netlist.kind(netlist.cells[driver[0]][0], self.library) != "logic":
                key, flipped = leaf_key(netlist, self.library, driver)
                return key, flipped != inverted
            master, pins = netlist.cells[driver[0]]
            kind = family(master)
            if not re.match(r"(BUF|HB\d|INV)", kind):
                return None
            inverted ^= kind.startswith("INV")
            net = [value for pin, value in pins.items() if netlist.masters[master].get(pin) != "OUTPUT"][0]
        return None

    def cone(self, netlist, net, limit=3000):
        cells = set()
        stack = [net]
        while stack and len(cells) < limit:
            driver = netlist.drivers.get(stack.pop())
            if driver is None or not driver[0] or driver[0] in cells:
                continue
            master, pins = netlist.cells[driver[0]]
            if netlist.kind(master, self.library) != "logic":
                continue
            cells.add(driver[0])
            stack.extend(value for pin, value in pins.items() if netlist.masters[master].get(pin) != "OUTPUT")
        return cells

    def terms(self, netlist, cells):
        # (leaf, polarity) -> [(kind, partner nets' operator, partner nets, cell, pin)]
        found = defaultdict(list)
        for inst in cells:
            master, pins = netlist.cells[inst]
            for pin, net in pins.items():
                if netlist.masters[master].get(pin) == "OUTPUT":
                    continue
                leaf = self.leaf_of(netlist, net)
                joined = self.partners(netlist, master, pins, pin) if leaf else None
                if joined:
                    found[leaf].append(joined + (inst, pin))
        return found

    def reach(self, netlist):
        # the endpoints after each net of a netlist, as bit sets over its endpoints' names
        ends = self.ends(netlist)
        index = {name: bit for bit, name in enumerate(sorted(ends))}
        sets = defaultdict(int)
        for name, net in ends.items():
            sets[net] |= 1 << index[name]
        order = []
        done = set()
        for inst in netlist.cells:
            if inst in done or netlist.kind(netlist.cells[inst][0], self.library) != "logic":
                continue
            stack = [(inst, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in done:
                    continue
                done.add(current)
                stack.append((current, True))
                master, pins = netlist.cells[current]
                for pin, net in pins.items():
                    if netlist.masters[master].get(pin) != "OUTPUT":
                        continue
                    for load, load_pin in netlist.loads.get(net, []):
                        if load and load not in done and netlist.kind(netlist.cells[load][0], self.library) == "logic":
                            stack.append((load, False))
        # order holds every cell after the cells it drives
        for inst in order:
            master, pins = netlist.cells[inst]
            after = 0
            for pin, net in pins.items():
                if netlist.masters[master].get(pin) == "OUTPUT":
                    after |= sets.get(net, 0)
            for pin, net in pins.items():
                if netlist.masters[master].get(pin) != "OUTPUT":
                    sets[net] |= after
        return index, sets

    def own_cells(self, netlist, cells, sets, own):
        return [inst for inst in cells
                if all(sets.get(net, 0) == own for pin, net in netlist.cells[inst][1].items()
                       if netlist.masters[netlist.cells[inst][0]].get(pin) == "OUTPUT")]

    def evaluate(self, cells, pins_forced, nets_forced):
        # the cells in order with some input pins forced and some output nets transformed
        values = {}
        for inst in cells:
            master, pins = self.start.cells[inst]
            functions = self.compiled.setdefault(master, {
                pin: compile_function(text) for pin, text in self.library[master]["outputs"].items()})
            arguments = {name: values.get(source, self.values.get(source, 0)) for name, source in pins.items()}
            for (cell, pin), value in pins_forced.items():
                if cell == inst:
                    arguments[pin] = value
            for output, function in functions.items():
                if output in pins:
                    value = function(arguments)
                    for transform in nets_forced.get(pins[output], []):
                        value = transform(value)
                    values[pins[output]] = value
        return values

    def joined(self, mine, forced, joins, outputs, end_net, goal):
        # each term joins the chain at the net where the endpoint then differs on fewest patterns
        chosen = []
        transforms = defaultdict(list)
        for kind, operator, term, nets in joins:
            term_value = self.target_values.get(term, 0)
            partner_value = self.combine(operator, [self.target_values.get(net, 0) for net in nets])
            if kind == "or":
                step = lambda value, s=term_value, t=partner_value: value & (s | t)
            else:
                step = lambda value, s=term_value, t=partner_value: value | (s & t)
            best = None
            for site in sorted(outputs):
                trial = defaultdict(list, {net: list(steps) for net, steps in transforms.items()})
                trial[site].append(step)
                wrong = popcount(self.evaluate(mine, forced, trial).get(end_net, 0) ^ goal)
                if best is None or wrong < best[0]:
                    best = (wrong, site)
            if best is None:
                break
            transforms[best[1]].append(step)
            chosen.append((best[1], kind, operator, term, nets))
        return chosen, transforms

    @staticmethod
    def combine(operator, values):
        result = MASK if operator == "and" else 0
        for value in values:
            result = result & value if operator == "and" else result | value
        return result

    def price(self, operator, nets):
        # gates that a partner or term takes, those built for earlier endpoints at no cost
        value = self.combine(operator, [self.target_values.get(net, 0) for net in nets])
        if value in self.matches or value in self.compounds:
            return 0
        if len(nets) > 1:
            return 1 + sum(self.price(operator, [net]) for net in nets)
        if (nets[0], True) in self.resolved or (nets[0], False) in self.resolved:
            return 0
        return self.cost(nets[0])

    def regroup(self, moved):
        # pins that leave one buffer's net for the same new partner keep a buffer: the buffer
        # takes the new partner where its other loads can go one level up its tree, and a
        # copy of it driven by the new partner takes them otherwise. A select that hundreds of
        # field and header bits take keeps the start's buffer tree (on the new partner alone
        # the fix stage met 843 slew and capacitance misses and stopped with RSZ-3006)
        leaving = defaultdict(list)
        for inst, pin, old, new in moved:
            leaving[old].append((inst, pin, new))
        queue = list(leaving)
        regrouped = 0
        copies = 0
        while queue:
            old = queue.pop()
            edits = leaving.pop(old, None)
            if not edits or old in self.start.port_nets:
                continue
            new = {net for inst, pin, net in edits}
            driver = self.start.drivers.get(old)
            if len(new) != 1 or driver is None or not driver[0] or driver[0] in self.start.dont_touch:
                continue
            new = new.pop()
            buffer = driver[0]
            master, pins = self.start.cells[buffer]
            if not re.match(r"(BUF|HB)", family(master)):
                continue
            source = [pin for pin in pins if not self.is_output(master, pin)][0]
            output = [pin for pin in pins if self.is_output(master, pin)][0]
            upstream = pins[source]
            staying = list(self.start.loads.get(old, []))
            if len(staying) <= 4 and buffer not in self.cone(self.start, new):
                for inst, pin in staying:
                    self.connect(inst, pin, upstream)
                for inst, pin, net in edits:
                    self.connect(inst, pin, old)
                self.connect(buffer, source, new)
                regrouped += 1
                if not staying:
                    leaving.setdefault(upstream, []).append((buffer, source, new))
                    queue.append(upstream)
            elif len(edits) >= 8:
                copy = self.new_net()
                unit = buffer.split(".")[0] + "." if buffer.startswith("u_") and "." in buffer else ""
                self.add_cell(None, master, [(source, new), (output, copy)], unit)
                for inst, pin, net in edits:
                    self.connect(inst, pin, copy)
                copies += 1
        if regrouped or copies:
            print("eco: %d buffers take their loads' new partner, %d buffers copied for it" % (regrouped, copies))

    def translate(self, limit=3):
        # an endpoint whose target reads the same registers through the same complex gates is
        # mended term by term: each register keeps its gate and takes the target's select as
        # its partner, and a register that only the target reads joins the chain with its
        # select in one OA21 or AO21. A field bit of the emitted line then costs a gate, and
        # the word's selects are built once. An endpoint is translated only where the result
        # equals the target on every pattern
        self.compiled = {}
        self.compounds = {}
        ends, wrong = self.mismatched()
        index, sets = self.endpoint_sets(ends)
        target_index, target_sets = self.reach(self.target)
        translated = 0
        before = len(self.added)
        plans = []
        moved = []
        for name in wrong:
            end_net = ends[name]
            goal = self.target_values.get(self.target_ends[name], 0)
            mine = [inst for inst in self.own_cells(self.start, self.cone(self.start, end_net), sets, 1 << index[name])
                    if inst not in self.start.dont_touch]
            if not mine:
                continue
            mine.sort(key=lambda inst: self.level[inst])
            outputs = {net for inst in mine for pin, net in self.start.cells[inst][1].items()
                       if self.is_output(self.start.cells[inst][0], pin)}
            if end_net not in outputs:
                continue
            # the target's terms of this endpoint alone: the selects that it shares are built, not joined
            wanted = self.terms(self.target, self.own_cells(
                self.target, self.cone(self.target, self.target_ends[name]), target_sets, 1 << target_index[name]))
            shared = self.terms(self.target, self.cone(self.target, self.target_ends[name]))
            present = set()
            for inst in self.cone(self.start, end_net):
                for pin, net in self.start.cells[inst][1].items():
                    leaf = self.leaf_of(self.start, net)
                    if leaf:
                        present.add(leaf)
            own = set()
            for inst in mine:
                for pin, net in self.start.cells[inst][1].items():
                    leaf = self.leaf_of(self.start, net)
                    if leaf:
                        own.add(leaf)

            # partners that change: only a partner of one pin in the start can be rewired
            rewires = {}
            for leaf, uses in self.terms(self.start, mine).items():
                for kind, operator, partners, inst, pin in uses:
                    if len(partners) != 1:
                        continue
                    options = {}
                    for use, use_operator, nets, *rest in wanted.get(leaf) or shared.get(leaf, []):
                        if use == kind:
                            options[self.combine(use_operator, [self.target_values.get(net, 0) for net in nets])] = \
                                (use_operator, nets)
                    if len(options) != 1:
                        continue
                    value, (operator, nets) = next(iter(options.items()))
                    if value != self.values.get(partners[0], 0):
                        master, pins = self.start.cells[inst]
                        partner_pin = [other for other, net in pins.items() if net == partners[0] and other != pin][0]
                        rewires[(inst, partner_pin)] = (operator, nets, value)

            # registers that only the target reads, each with its partner; one that the start
            # reads only in logic it shares with other endpoints joins where the rest do not suffice
            joins = []
            extra = []
            for leaf, uses in wanted.items():
                if leaf in own:
                    continue
                for kind, operator, nets, inst, pin in uses:
                    (extra if leaf in present else joins).append((kind, operator, self.target.cells[inst][1][pin], nets))

            def attempt(rewires):
                forced = {site: value for site, (operator, nets, value) in rewires.items()}
                terms = joins
                if extra and self.evaluate(mine, forced, self.joined(mine, forced, joins, outputs, end_net, goal)[1]).get(
                        end_net, 0) != goal:
                    terms = joins + extra
                chosen, transforms = self.joined(mine, forced, terms, outputs, end_net, goal)
                return chosen, popcount(self.evaluate(mine, forced, transforms).get(end_net, 0) ^ goal)

            # a partner that the target gives a register in logic of its own is not always the one
            # the start's gate needs (a select that the target built again for this endpoint):
            # partners go one by one while the endpoint then differs on fewer patterns
            chosen, wrong_patterns = attempt(rewires)
            while wrong_patterns and rewires:
                trials = [(attempt({key: edit for key, edit in rewires.items() if key != dropped}), dropped)
                          for dropped in sorted(rewires)]
                (trial_chosen, trial_wrong), dropped = min(trials, key=lambda trial: trial[0][1])
                if trial_wrong >= wrong_patterns:
                    break
                del rewires[dropped]
                chosen, wrong_patterns = trial_chosen, trial_wrong
            if wrong_patterns:
                continue

            plans.append((name, outputs, rewires, chosen))

        # a partner's gates are shared by every endpoint that takes it: an endpoint is translated
        # where its share of them and its own joins stay within the limit
        uses = defaultdict(int)
        for name, outputs, rewires, chosen in plans:
            for operator, nets, value in rewires.values():
                uses[(operator, tuple(nets))] += 1
            for site, kind, operator, term, nets in chosen:
                uses[(operator, tuple(nets))] += 1
        for name, outputs, rewires, chosen in plans:
            price = sum(self.price(operator, nets) / uses[(operator, tuple(nets))]
                        for operator, nets, value in rewires.values())
            price += sum(1 + self.price("or", [term]) + self.price(operator, nets) / uses[(operator, tuple(nets))]
                         for site, kind, operator, term, nets in chosen)
            if price > limit:
                continue

            # partners first, then the joined terms at their sites
            blocked = frozenset(outputs)
            selects = []
            for (inst, pin), (operator, nets, value) in sorted(rewires.items()):
                selects.append((inst, pin, self.compound(operator, nets, blocked)[0]))
            for site, kind, operator, term, nets in chosen:
                selects.append((site, kind, self.resolve(term, blocked), self.compound(operator, nets, blocked)[0]))
            if any(None in edit for edit in selects):
                continue
            for edit in selects:
                if len(edit) == 3:
                    inst, pin, net = edit
                    moved.append((inst, pin, self.start.cells[inst][1][pin], net))
                    self.connect(inst, pin, net)
                    continue
                site, kind, term, select = edit
                loads = list(self.start.loads[site])
                result = self.new_net()
                gate = self.options.or_and_gate if kind == "or" else self.options.and_or_gate
                driver = self.start.drivers[site][0]
                unit = driver.split(".")[0] + "." if driver.startswith("u_") and "." in driver else ""
                self.add_cell(None, gate, [("A1", term), ("A2", select), ("B", site), ("Y", result)], unit)
                for inst, pin in loads:
                    self.connect(inst, pin, result)
            translated += 1
        if translated:
            self.regroup(moved)
            print("eco: %d endpoints translated from the target's terms, %d gates" %
                  (translated, len(self.added) - before))
            self.resimulate()
            print("eco: %d endpoints differ" % len(self.mismatched()[1]))
        return translated

    def sweep(self):
        # logic left without loads goes, new and old alike; spares and their ties stay
        start = self.start
        queue = list(start.cells)
        removed = []
        while queue:
            inst = queue.pop()
            if inst not in start.cells or inst in start.dont_touch or not self.logic(inst):
                continue
            master, pins = start.cells[inst]
            outputs = [net for pin, net in pins.items() if self.is_output(master, pin)]
            if not outputs or any(start.loads.get(net) or net in start.port_nets for net in outputs):
                continue
            for pin, net in list(pins.items()):
                driver = start.drivers.get(net)
                self.connect(inst, pin, None)
                if driver and driver[0]:
                    queue.append(driver[0])
            del start.cells[inst]
            removed.append(inst)
        return removed


def write_miter(path, patch, target, library):
    # both netlists' logic over the same leaves, and one output for each endpoint pair
    names = {}
    leaves = {}
    lines = []

    def node(side, net):
        key = (side, net)
        if key not in names:
            names[key] = "%s%d" % (side, len(names))
        return names[key]

    def emit(side, netlist):
        for inst, (master, pins) in netlist.cells.items():
            if netlist.kind(master, library) != "logic":
                continue
            inputs = sorted(pin for pin in pins if netlist.masters[master].get(pin) != "OUTPUT")
            for output, text in library[master]["outputs"].items():
                if output not in pins:
                    continue
                function = compile_function(text)
                rows = []
                for row in range(1 << len(inputs)):
                    values = {pin: MASK if (row >> index) & 1 else 0 for index, pin in enumerate(inputs)}
                    if function(values) & 1:
                        rows.append("".join("1" if (row >> index) & 1 else "0" for index in range(len(inputs))))
                lines.append(".names %s %s" % (" ".join(node(side, pins[pin]) for pin in inputs),
                                                node(side, pins[output])))
                lines.extend("%s 1" % row if inputs else "1" for row in rows)
        for net, driver in netlist.drivers.items():
            inst = driver[0]
            if inst and netlist.kind(netlist.cells[inst][0], library) == "logic":
                continue
            key, inverted = leaf_key(netlist, library, driver)
            leaf = leaves.setdefault(key, "l%d" % len(leaves))
            lines.append(".names %s %s" % (leaf, node(side, net)))
            lines.append("0 1" if inverted else "1 1")

    emit("s", patch.start)
    emit("t", target)
    ends = patch.ends(patch.start)
    outputs = []
    for name, net in sorted(patch.target_ends.items()):
        if name not in ends:
            continue
        output = "e%d" % len(outputs)
        outputs.append((output, name))
        lines.append(".names %s %s %s" % (node("s", ends[name]), node("t", net), output))
        lines.append("10 1")
        lines.append("01 1")
    driven = set()
    for line in lines:
        if line.startswith(".names"):
            driven.add(line.split()[-1])
    for (side, net), name in list(names.items()):
        if name not in driven:
            lines.append(".names %s" % name)
    with open(path, "w") as handle:
        handle.write(".model miter\n.inputs %s\n.outputs %s\n" %
                     (" ".join(sorted(leaves.values())), " ".join(output for output, _ in outputs)))
        handle.write("\n".join(lines))
        handle.write("\n.end\n")
    return {leaf: key for key, leaf in leaves.items()}, dict(outputs)


def prove(patch, target, library, work):
    # ABC's SAT sweep and solve over the miter: the counterexamples, and the outputs left undecided
    leaves, outputs = write_miter(work + ".blif", patch, target, library)
    log = subprocess.run(["yosys-abc", "-c", "read_blif %s.blif; strash; &get; &fraig; &sat -a -v -C 100000; "
                          "write_cex -a -n %s.cex" % (work, work)],
                         capture_output=True, text=True).stdout
    with open(work + ".log", "w") as handle:
        handle.write(log)
    examples = []
    failing = []
    if os.path.exists(work + ".cex"):
        pattern = None
        with open(work + ".cex") as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("# FALSIFYING OUTPUTS:"):
                    pattern = {}
                    examples.append(pattern)
                    failing.extend(outputs.get(name, name) for name in line.split(":", 1)[1].split())
                elif pattern is not None and "@" in line and "=" in line:
                    leaf, bit = line.split("=")
                    leaf = leaf.split("@")[0]
                    if leaf in leaves:
                        pattern[leaves[leaf]] = int(bit)
        os.remove(work + ".cex")
    undecided = re.search(r"Undef calls\s+(\d+)", log)
    return examples, failing, int(undecided.group(1)) if undecided else -1


def find_patch(options, library, target):
    set_focus({})
    start = Netlist(options.start)
    patch = Patch(start, target, library, options)
    set_focus(focus_patterns(patch.differences()))
    start = Netlist(options.start)
    patch = Patch(start, target, library, options)
    scan_map = dict(zip(options.scan_map.split()[0::2], options.scan_map.split()[1::2]))

    start_registers = patch.registers(start)
    target_registers = patch.registers(target)
    new_registers = sorted(set(target_registers) - set(start_registers))
    lost_registers = sorted(set(start_registers) - set(target_registers))
    for inst in sorted(set(target_registers) & set(start_registers)):
        if start_registers[inst] != target_registers[inst]:
            raise SystemExit("eco: register %s moves from clock %s to %s" %
                             (inst, start_registers[inst], target_registers[inst]))
    others = [name for name in patch.target_ends if "/" in name and name.split("/")[0] not in start.cells
              and name.split("/")[0] not in target_registers]
    if others:
        raise SystemExit("eco: new endpoints that are no register: %s" % " ".join(others[:10]))
    ends, changed = patch.mismatched()
    print("eco: %d endpoints changed, %d new registers, %d registers gone" %
          (len(changed), len(new_registers), len(lost_registers)))

    # new registers first, so that their outputs are there to match
    flops = []
    for inst in new_registers:
        master, pins = target.cells[inst]
        output_pin = "QN" if "QN" in pins else "Q"
        start.cells[inst] = (scan_map.get(master, master), {})
        start.masters.setdefault(scan_map.get(master, master), target.masters[master])
        patch.connect(inst, output_pin, patch.new_net(pins[output_pin]))
        flops.append((inst, output_pin, target_registers[inst]))
    if flops:
        patch.resimulate()
    removed = mend(patch, options)
    for inst, output_pin, root in flops:
        patch.connect(inst, "D", patch.resolve(target.cells[inst][1]["D"]))
    removed += patch.sweep()
    return patch, changed, flops, removed


def mend(patch, options):
    # steps that mend whole endpoints cheaply come first, then endpoints translated from the
    # target's terms, then steps that mend patterns; three steps in a row that mend fewer than
    # three endpoints end the search, and the endpoints left are built one by one, which is
    # quicker. Selects that many endpoints share change before any endpoint is translated, so
    # that a translated endpoint takes the new selects as they are
    fewest = len(patch.mismatched()[1])
    idle = 0
    while idle < 3 and (patch.rectify(options.trials, whole=True) > 0 or
                        patch.rectify(options.trials, pins=True, whole=True) > 0 or
                        patch.translate() > 0 or
                        patch.rectify(options.trials) > 0 or patch.rectify(options.trials, pins=True) > 0):
        wrong = len(patch.mismatched()[1])
        idle = 0 if wrong <= fewest - 3 else idle + 1
        fewest = min(fewest, wrong)
    while (patch.rectify(options.trials, whole=True, loose=True) > 0 or
           patch.rectify(options.trials, pins=True, whole=True, loose=True) > 0):
        pass
    start = patch.start
    ends, wrong = patch.mismatched()
    for name in wrong:
        # what no single net mends is built endpoint by endpoint
        if "/" in name:
            inst, pin = name.split("/")
        else:
            inst = start.drivers[start.ports[name][1]][0]
            pin = [p for p in start.cells[inst][1] if not patch.is_output(start.cells[inst][0], p)][0]
        patch.connect(inst, pin, patch.resolve(patch.target_ends[name]))
    return patch.sweep()


def write_patch(path, patch, changed, flops, removed):
    start = patch.start
    added = [name for name in patch.added if name in start.cells]
    nets = set()
    for name in added:
        nets.update(start.cells[name][1].values())
    for inst, output_pin, root in flops:
        nets.add(start.cells[inst][1][output_pin])
    nets = sorted(net for net in nets if net not in patch.original_nets)
    rewires = []
    for inst, pins in patch.original.items():
        if inst not in start.cells:
            continue
        for pin, net in sorted(start.cells[inst][1].items()):
            if pins.get(pin) != net:
                rewires.append((inst, pin, net))
    dead = sorted(name for name in removed if name in patch.original)
    with open(path, "w") as handle:
        handle.write("set eco_changed {%s}\n" % " ".join(tcl_word(name) for name in changed))
        handle.write("set eco_nets {%s}\n" % " ".join(tcl_word(name) for name in nets))
        handle.write("set eco_cells {\n")
        for name in added:
            master, pins = start.cells[name]
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), master,
                                              " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))))
        handle.write("}\nset eco_flops {\n")
        for inst, output_pin, root in flops:
            master, pins = start.cells[inst]
            handle.write("  {%s %s {%s} %s %s}\n" % (tcl_word(inst), master, root, tcl_word(pins["D"]),
                                                    tcl_word(pins[output_pin])))
        handle.write("}\nset eco_rewires {\n")
        for inst, pin, net in rewires:
            handle.write("  {%s %s %s}\n" % (tcl_word(inst), pin, tcl_word(net)))
        handle.write("}\nset eco_dead {\n")
        for inst in dead:
            handle.write("  %s\n" % tcl_word(inst))
        handle.write("}\n")
    families = defaultdict(int)
    for name in added:
        families[family(start.cells[name][0])] += 1
    print("eco: %d gates added (%s), %d new registers, %d pins rewired, %d gates and registers removed" %
          (len(added), ", ".join("%s %d" % item for item in sorted(families.items())), len(flops),
           len(rewires), len(dead)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--scan-map", default="")
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--or-gate", required=True)
    parser.add_argument("--and-gate", required=True)
    parser.add_argument("--or-and-gate", required=True, help="(A1 | A2) & B")
    parser.add_argument("--and-or-gate", required=True, help="(A1 & A2) | B")
    parser.add_argument("--multiplexer", required=True, help="(A1 & A2) | (B1 & B2)")
    parser.add_argument("--buffer", required=True, help="cell, input and output of the port buffers")
    parser.add_argument("--inserted", default="", help="ports and cells that scan insertion added")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    target = Netlist(options.target)

    # random simulation finds the patch; a proof of every endpoint accepts it, or its
    # counterexamples join the patterns and the search starts again from the start
    work = os.path.splitext(options.out)[0] + "_proof"
    for round in range(1, options.rounds + 1):
        patch, changed, flops, removed = find_patch(options, library, target)
        examples, failing, undecided = prove(patch, target, library, work)
        print("eco: proof %d, %d endpoints differ, %d undecided" % (round, len(failing), undecided))
        for name in failing[:10]:
            print("eco: differs %s" % name)
        if not failing and undecided == 0:
            break
        if not examples:
            raise SystemExit("eco: the proof neither holds nor gives a counterexample (%s.log)" % work)
        # each round's counterexamples join the forced block after those of the rounds before,
        # which keep their places: with the newest first, the 480 counterexamples of one wrong
        # select in ECO 2's fifth proof pushed out the earlier rounds' few, and the sixth round
        # failed again on an endpoint (out_last) that the third and fourth proofs had shown.
        # a round whose counterexamples find no room would repeat the round before, so it stops
        room = BLOCK - len(FORCED)
        if room <= 0:
            raise SystemExit("eco: the forced block is full (%d counterexamples) after proof %d" % (len(FORCED), round))
        FORCED.extend(examples[:room])
    else:
        raise SystemExit("eco: no proven patch after %d rounds" % options.rounds)
    write_patch(options.out, patch, changed, flops, removed)
    print("eco: every endpoint of the patched netlist is proved equal to its target")


if __name__ == "__main__":
    main()
