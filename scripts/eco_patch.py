#!/usr/bin/env python3
"""Functional ECO patch

Compares the start layout's netlist with a new synthesized netlist by
structure and by proof, and writes the cells to remove, the cells to add and the register,
macro and port pins to reconnect. Generated patches carry a header that names
this script.
"""

import argparse
import collections
import fnmatch
import hashlib
import os
import random
import re
import subprocess
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"

# Pins of the clock network, which the ECO never touches
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}

INVERTER = CELL_PREFIX + "inv_2"

# The first generator of release 1.3 shared no net with fewer ones, or zeros, in its words
FIRST_LEAST_ONES = 64

TRANSPARENT = re.compile(r"^(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\ds|bufbuf)$")


def log(text):
    print(f"eco_patch: {text}", flush=True)


# Read pin directions
def read_lef_pins(paths):
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


# Read a flat gate-level netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):]
    ports = {}
    cells = {}
    statements = split_statements(body)
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement.startswith("endmodule"):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = clean_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head in ("wire", "assign", "supply0", "supply1", "reg"):
            if head == "assign":
                raise SystemExit(f"eco_patch: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_patch: unparsed statement in {path}: {statement[:120]}")
        master = match.group(1)
        name = clean_name(match.group(2))
        connections = {}
        for pin, value in read_connections(match.group(3)):
            nets = [clean_name(part) for part in split_concatenation(value)]
            if len(nets) == 1 and not value.strip().startswith("{"):
                if nets[0]:
                    connections[pin] = nets[0]
                continue
            for bit, net in enumerate(reversed(nets)):
                if net:
                    connections[f"{pin}[{bit}]"] = net
        cells[name] = (master, connections)
    return ports, cells


# Split ".PIN(value)" lists, where escaped names end at white space
def read_connections(text):
    index = 0
    length = len(text)
    while True:
        index = text.find(".", index)
        if index < 0:
            return
        match = re.match(r"\.(\w+)\s*\(", text[index:])
        if not match:
            raise SystemExit(f"eco_patch: unparsed connection: {text[index:index + 80]}")
        pin = match.group(1)
        index += match.end()
        start = index
        depth = 1
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        yield pin, text[start:index - 1]


def split_concatenation(value):
    value = value.strip()
    if value.startswith("{"):
        value = value[1:value.rindex("}")]
    parts = []
    current = ""
    index = 0
    while index < len(value):
        char = value[index]
        if char == "\\":
            end = index
            while end < len(value) and not value[end].isspace():
                end += 1
            current += value[index:end] + " "
            index = end
            continue
        if char == ",":
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    parts.append(current)
    for part in parts:
        if re.match(r"^\s*\d+'[bh]", part):
            raise SystemExit(f"eco_patch: constant connections are not handled: {part}")
    return parts


def split_statements(text):
    statements = []
    current = []
    index = 0
    length = len(text)
    start = 0
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index])
            start = index + 1
        index += 1
    statements.append(text[start:])
    return statements


def base_of(master):
    if master.startswith(CELL_PREFIX):
        return re.sub(r"_\d+$", "", master[len(CELL_PREFIX):])
    return master


# Read the combinational functions of the cells
def read_liberty_functions(path):
    functions = collections.defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                functions[cell][pin] = found.group(1)
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, text in pins.items():
            if re.search(r"IQ|[^\w\s!&|^()]", text):
                continue
            expression = text.replace("!", "~")
            compiled[cell][pin] = (compile(expression, f"{cell}/{pin}", "eval"),
                                   sorted(set(re.findall(r"[A-Za-z_]\w*", text))), text)
    return compiled


class Design:
    def __init__(self, label, ports, cells, lef_pins, functions):
        self.label = label
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.kind = {}
        for name, (master, connections) in cells.items():
            if master not in lef_pins:
                raise SystemExit(f"eco_patch: no LEF view of {master} ({label} cell {name})")
            directions = lef_pins[master]
            base = base_of(master)
            outputs = [pin for pin in connections if directions.get(pin) == "OUTPUT"]
            if not outputs:
                self.kind[name] = "physical"
            elif base == "conb":
                self.kind[name] = "tie"
            elif not master.startswith(CELL_PREFIX) or any(pin not in functions.get(master, {}) for pin in outputs):
                self.kind[name] = "anchor"
            elif TRANSPARENT.match(base):
                self.kind[name] = "buffer"
            else:
                self.kind[name] = "logic"
            for pin, net in connections.items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers in {label}")
                    self.driver[net] = (name, pin)

    def is_output(self, name, pin, net):
        return self.driver.get(net) == (name, pin)


class Simulation:
    """Random words on ports, registers and macros, shared by both netlists"""

    def __init__(self, functions, width):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1

    def random_word(self, label):
        seed = hashlib.sha256(label.encode()).digest()
        return random.Random(seed).getrandbits(self.width)

    def run(self, design):
        value = {}
        depth = {}
        for net in list(design.driver) + [p for p, d in design.ports.items() if d == "input"]:
            if net in value:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in value:
                    stack.pop()
                    continue
                source = design.driver.get(current)
                if source is None:
                    if design.ports.get(current) != "input":
                        raise SystemExit(f"eco_patch: net {current} of {design.label} has no driver")
                    value[current] = self.random_word("port " + current)
                    stack.pop()
                    continue
                name, pin = source
                kind = design.kind[name]
                master, connections = design.cells[name]
                if kind == "anchor":
                    value[current] = self.random_word(f"anchor {name}/{pin}")
                    stack.pop()
                    continue
                if kind == "tie":
                    value[current] = self.mask if pin == "HI" else 0
                    stack.pop()
                    continue
                code, names, _ = self.functions[master][pin]
                waiting = [connections[n] for n in names if connections.get(n) not in value]
                if waiting:
                    if any(n not in connections for n in names):
                        raise SystemExit(f"eco_patch: {name} leaves an input of {pin} open")
                    stack.extend(waiting)
                    if len(stack) > 1_000_000:
                        raise SystemExit("eco_patch: combinational loop")
                    continue
                stack.pop()
                inputs = {n: value[connections[n]] for n in names}
                value[current] = eval(code, {}, inputs) & self.mask
                step = 0 if kind == "buffer" else 1
                depth[current] = step + max((depth.get(connections[n], 0) for n in names), default=0)
        return value, depth


# Proofs of proposed pairs. Each pair of a new net and a start net, equal or inverted under
# simulation, becomes one miter output over the two cones, whose leaves are the registers,
# macros and ports that both netlists share by name. A pair counts only where the SAT proof
# ends with no model; a model, a time-out or a crash leaves the pair unmatched.
class ProofBatch:
    def __init__(self, designs):
        self.designs = designs
        self.lines = []
        self.wires = {}
        self.leaves = {}
        self.count = 0

    def leaf(self, identity):
        wire = self.leaves.get(identity)
        if wire is None:
            wire = f"l{len(self.leaves)}"
            self.leaves[identity] = wire
        return wire

    def wire(self, label, net):
        key = (label, net)
        if key in self.wires:
            return self.wires[key]
        design, functions = self.designs[label]
        stack = [net]
        while stack:
            current = stack[-1]
            if (label, current) in self.wires:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                if design.ports.get(current) != "input":
                    raise SystemExit(f"eco_patch: net {current} of {design.label} has no driver")
                self.wires[(label, current)] = self.leaf("port " + current)
                stack.pop()
                continue
            name, pin = source
            kind = design.kind[name]
            master, connections = design.cells[name]
            if kind == "anchor":
                self.wires[(label, current)] = self.leaf(f"anchor {name}/{pin}")
                stack.pop()
                continue
            if kind == "tie":
                self.wires[(label, current)] = "1'b1" if pin == "HI" else "1'b0"
                stack.pop()
                continue
            _, names, text = functions[master][pin]
            waiting = [connections[n] for n in names if (label, connections[n]) not in self.wires]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            wire = f"{label}{self.count}"
            self.count += 1
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: self.wires[(label, connections[m.group(0)])], text)
            self.lines.append(f"  wire {wire} = {expression.replace('!', '~')};")
            self.wires[(label, current)] = wire
        return self.wires[key]

    def add_pair(self, index, new_net, start_net, inverted):
        new_wire = self.wire("n", new_net)
        start_wire = self.wire("s", start_net)
        invert = " ^ 1'b1" if inverted else ""
        self.lines.append(f"  wire miter_{index} = {new_wire} ^ {start_wire}{invert};")

    def write(self, path, module, indices):
        with open(path, "w") as handle:
            handle.write("// generated by scripts/eco_patch.py: miters of proposed net pairs\n")
            inputs = [f"input {wire}" for wire in self.leaves.values()]
            outputs = [f"output miter_{index}_out" for index in indices]
            handle.write(f"module {module}(" + ", ".join(inputs + outputs) + ");\n")
            handle.write("\n".join(self.lines) + "\n")
            for index in indices:
                handle.write(f"  assign miter_{index}_out = miter_{index};\n")
            handle.write("endmodule\n")


def prove_pairs(pairs, designs, folder, jobs, timeout):
    """Return a list with True for each pair that the SAT proof settles as equal"""
    os.makedirs(folder, exist_ok=True)
    chunks = [list(range(k, len(pairs), jobs)) for k in range(jobs)]
    commands = []
    for number, indices in enumerate(chunks):
        if not indices:
            continue
        batch = ProofBatch(designs)
        for index in indices:
            new_net, start_net, inverted = pairs[index]
            batch.add_pair(index, new_net, start_net, inverted)
        module = f"pairs_{number}"
        batch.write(os.path.join(folder, f"{module}.v"), module, indices)
        with open(os.path.join(folder, f"{module}.ys"), "w") as handle:
            handle.write(f"read_verilog {module}.v\n")
            for index in indices:
                handle.write(f"log PAIR {index}\n")
                handle.write(f"sat -prove miter_{index}_out 0 -timeout {timeout} {module}/w:miter_{index}_out %ci*\n")
            handle.write("log PAIRS DONE\n")
        commands.append(module)
    log(f"proving {len(pairs)} pairs in {len(commands)} jobs, {timeout} s each at most")
    processes = [subprocess.Popen(["yosys", "-q", "-l", f"{module}.log", f"{module}.ys"], cwd=folder,
                                  stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL) for module in commands]
    for process in processes:
        process.wait()

    proven = [False] * len(pairs)
    for module in commands:
        path = os.path.join(folder, f"{module}.log")
        if not os.path.exists(path):
            continue
        current = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"PAIR (\d+)$", line.strip())
                if found:
                    current = int(found.group(1))
                    continue
                if current is not None and "SAT proof finished - no model found: SUCCESS!" in line:
                    proven[current] = True
                    current = None
    return proven


# Name each net by its structure, shared between both netlists: equal names mean equal logic
def structure_terms(design, functions, table):
    def intern(term):
        key = table.get(term)
        if key is None:
            key = len(table) + 1
            table[term] = key
        return key

    inverse = {}
    terms = {}
    for net in list(design.driver) + [p for p, d in design.ports.items() if d == "input"]:
        if net in terms:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in terms:
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                terms[current] = intern(("port", current))
                stack.pop()
                continue
            name, pin = source
            kind = design.kind[name]
            master, connections = design.cells[name]
            if kind == "anchor":
                terms[current] = intern(("anchor", name, pin))
                stack.pop()
                continue
            if kind == "tie":
                terms[current] = intern(("const", pin))
                stack.pop()
                continue
            code, names, text = functions[master][pin]
            waiting = [connections[n] for n in names if connections[n] not in terms]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if kind == "buffer":
                terms[current] = terms[connections[names[0]]]
                continue

            inputs = tuple((n, terms[connections[n]]) for n in names)
            if text == "(!A)" or text == "!A":
                inner = inputs[0][1]
                if inner in inverse:
                    terms[current] = inverse[inner]
                    continue
                key = intern(("not", inner))
                inverse[key] = inner
                terms[current] = key
                continue
            terms[current] = intern(("cell", text, inputs))
    return terms


def main():
    parser = argparse.ArgumentParser(description="Write a functional ECO patch")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--width", type=int, default=4096, help="random patterns per net")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that the layout drives and synthesis ties, as a regular expression")
    parser.add_argument("--changed-register", action="append", default=[],
                        help="registers that the changed RTL loads, as a pattern with *")
    parser.add_argument("--show", type=int, default=0, help="print so many changed sinks")
    parser.add_argument("--out", required=True, help="patch as Tcl lists, a line an edit")
    parser.add_argument("--summary", required=True, help="patch in text")
    parser.add_argument("--path-cells", help="start cells on the changed paths, a line each")
    parser.add_argument("--candidates", type=int, default=2, help="start nets proposed for each new net")
    parser.add_argument("--proof-dir", required=True, help="folder for the miters and the prover's logs")
    parser.add_argument("--proof-jobs", type=int, default=8)
    parser.add_argument("--proof-timeout", type=int, default=60, help="seconds for each pair")
    parser.add_argument("--proof-record", required=True, help="every proposed pair with its answer")
    options = parser.parse_args()

    lef_pins = read_lef_pins(options.lef)
    functions = read_liberty_functions(options.liberty)
    log(f"reading {options.start}")
    start = Design("start", *read_netlist(options.start), lef_pins, functions)
    log(f"reading {options.new}")
    new = Design("new", *read_netlist(options.new), lef_pins, functions)
    log(f"{len(start.cells)} start cells, {len(new.cells)} new cells")

    # Simulate both netlists from the same random words
    simulation = Simulation(functions, options.width)
    start_value, start_depth = simulation.run(start)
    new_value, new_depth = simulation.run(new)
    log(f"simulated {len(start_value)} start nets and {len(new_value)} new nets, {options.width} patterns each")

    # A start net of the same structure as a new net, from the same registers, ports and
    # macros through cells of the same functions, buffers aside, is equal by construction
    table = {}
    start_terms = structure_terms(start, functions, table)
    new_terms = structure_terms(new, functions, table)
    by_term = {}
    def rank(net):
        source = start.driver.get(net)
        buffered = source is not None and start.kind[source[0]] == "buffer"
        return (buffered, net)
    for net in sorted(start_terms, key=rank):
        by_term.setdefault(start_terms[net], net)

    def structural_partner(net):
        match = by_term.get(new_terms.get(net))
        if match is None:
            return None
        if start_value[match] != new_value[net]:
            raise SystemExit(f"eco_patch: nets {match} and {net} share a structure but not their words")
        return match

    # Compare the sinks: data pins of anchors, and output ports. A register that the changed
    # RTL loads and whose structure differs keeps its start net only if the proof below says so.
    changed = []
    named_unsettled = []
    kept_named = 0
    for name, (master, connections) in sorted(new.cells.items()):
        if new.kind[name] != "anchor":
            continue
        for pin, net in sorted(connections.items()):
            if pin in CLOCK_PINS or new.is_output(name, pin, net):
                continue
            if name not in start.cells or pin not in start.cells[name][1]:
                raise SystemExit(f"eco_patch: sink {name}/{pin} is missing from the start")
            start_net_name = start.cells[name][1][pin]
            same = new_terms.get(net) == start_terms.get(start_net_name)
            named = any(fnmatch.fnmatchcase(name, pattern) for pattern in options.changed_register)
            if new_value[net] != start_value[start_net_name]:
                changed.append((name, pin, net))
            elif named and not same:
                named_unsettled.append((name, pin, net, start_net_name))
            elif named:
                kept_named += 1
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or any(re.fullmatch(p, port) for p in options.inserted_port):
            continue
        if new_value[port] != start_value.get(port):
            raise SystemExit(f"eco_patch: output port {port} changes, which this stage does not handle")
    log(f"{len(changed)} sink pins compute something new, {kept_named} named ones keep their structure, "
        f"{len(named_unsettled)} named ones have equal words and another structure")

    # Propose pairs: every new net behind those sinks without a structural partner gets the start
    # nets whose simulated words equal its own or its complement
    region = []
    seen = set()
    stack = [net for _, _, net in changed] + [net for _, _, net, _ in named_unsettled]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if structural_partner(net) is not None:
            continue
        region.append(net)
        source = new.driver.get(net)
        if source is None or new.kind[source[0]] == "anchor":
            continue
        name = source[0]
        master, connections = new.cells[name]
        for pin, other in connections.items():
            if not new.is_output(name, pin, other):
                stack.append(other)

    by_word = collections.defaultdict(list)
    for net in sorted(start_value, key=rank):
        if start.driver.get(net) is not None and start.kind[start.driver[net][0]] in ("logic", "buffer"):
            by_word[start_value[net]].append(net)
    # Offer again the pair that the first generator of release 1.3 joined on equal words alone: the
    # start net nearest the registers, not nearly constant, and no deeper than the new net
    def shareable(word):
        ones = bin(word).count("1")
        return FIRST_LEAST_ONES <= ones <= options.width - FIRST_LEAST_ONES
    by_word_first = {}
    for net in sorted(start_value, key=lambda net: (start_depth.get(net, 0), rank(net))):
        if shareable(start_value[net]):
            by_word_first.setdefault(start_value[net], net)
    def first_choice(net):
        match = by_word_first.get(new_value[net])
        if match is None or (new_depth.get(net, 0) > 0 and start_depth.get(match, 0) > new_depth.get(net, 0)):
            return None
        return match

    pairs = []
    for name, pin, net, start_net_name in named_unsettled:
        pairs.append((net, start_net_name, False))
    offered_first = 0
    for net in sorted(region):
        word = new_value[net]
        if word in (0, simulation.mask):
            continue
        equal = by_word.get(word, [])[:options.candidates]
        first = first_choice(net)
        if first is not None and first not in equal:
            equal.append(first)
            offered_first += 1
        for match in equal:
            pairs.append((net, match, False))
        if not equal:
            for match in by_word.get(word ^ simulation.mask, [])[:1]:
                pairs.append((net, match, True))
    log(f"{len(region)} new nets behind the changed sinks lack a structural partner; {len(pairs)} pairs proposed, "
        f"{offered_first} of them only by the first generator's rule")

    designs = {"n": (new, functions), "s": (start, functions)}
    proven = prove_pairs(pairs, designs, options.proof_dir, options.proof_jobs, options.proof_timeout) if pairs else []
    proven_partner = {}
    with open(options.proof_record, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py: proposed pairs and the proof's answer\n")
        handle.write("# answer new_net start_net relation new_depth start_depth\n")
        for (net, match, inverted), answer in zip(pairs, proven):
            relation = "inverted" if inverted else "equal"
            handle.write(f"{'proven' if answer else 'refused'} {net} {match} {relation} "
                         f"{new_depth.get(net, 0)} {start_depth.get(match, 0)}\n")
            if answer and net not in proven_partner:
                proven_partner[net] = (match, inverted)
    refused = sum(1 for answer in proven if not answer)
    log(f"pairs proven {len(proven) - refused}, refused {refused}; {len(proven_partner)} new nets matched by proof")

    for name, pin, net, start_net_name in named_unsettled:
        if proven_partner.get(net) == (start_net_name, False):
            kept_named += 1
        else:
            changed.append((name, pin, net))
    changed.sort()
    log(f"{len(changed)} sink pins take new logic, {kept_named} named ones keep their start net")
    for name, pin, net in changed[:options.show]:
        log(f"changed sink {name}/{pin} <- {net}")

    def partner(net):
        match = structural_partner(net)
        if match is not None:
            return (match, False)
        return proven_partner.get(net)

    # Collect the new cells behind the changed sinks, reusing start nets that are equal by
    # structure or by proof
    added = []
    added_names = set()
    inverted_partners = {}
    seen = set()
    stack = [net for _, _, net in changed]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        found = partner(net)
        if found is not None:
            if found[1]:
                inverted_partners[net] = found[0]
            continue
        source = new.driver.get(net)
        if source is None or new.kind[source[0]] == "anchor":
            raise SystemExit(f"eco_patch: new net {net} has no partner in the start")
        name = source[0]
        if name in added_names:
            continue
        added_names.add(name)
        added.append(name)
        master, connections = new.cells[name]
        for pin, other in connections.items():
            if not new.is_output(name, pin, other):
                stack.append(other)

    # Name the patch's cells and nets
    def digest(text):
        return hashlib.sha256(text.encode()).hexdigest()[:10]

    # An output of a new cell always drives a net of its own. Where a start net already
    # carries the same word (the second output of a full adder, say), that output is left unread.
    def own_net(net):
        return f"{options.prefix}net_{digest(net)}"

    def patched_net(net):
        found = partner(net)
        if found is None or found[1]:
            return own_net(net)
        return found[0]

    additions = []
    for name in sorted(added):
        master, connections = new.cells[name]
        additions.append({
            "name": f"{options.prefix}cell_{digest(name)}",
            "from": name,
            "master": master,
            "pins": {pin: own_net(net) if new.is_output(name, pin, net) else patched_net(net)
                     for pin, net in sorted(connections.items())},
        })
    # A net proven to be the complement of a start net is that net through an inverter
    for net, match in sorted(inverted_partners.items()):
        additions.append({
            "name": f"{options.prefix}cell_{digest('inverter ' + net)}",
            "from": f"complement of {match}",
            "master": INVERTER,
            "pins": {"A": match, "Y": own_net(net)},
        })
    reconnections = [{"instance": name, "pin": pin, "net": patched_net(net)} for name, pin, net in changed]

    # Remove the start cells that only the changed sinks read
    cut = {(name, pin) for name, pin, _ in changed}
    before = live_cells(start, set())
    after = live_cells(start, cut)
    kept_inputs = [net for entry in additions for net in entry["pins"].values()
                   if not net.startswith(options.prefix + "net_")]
    after |= live_cells_from(start, kept_inputs)
    removed = sorted(before - after)

    # List the start cells on the changed paths: the fan-in of every start net that a new cell reads
    path_cells = sorted(live_cells_from(start, kept_inputs) - set(removed))
    if options.path_cells:
        with open(options.path_cells, "w") as handle:
            handle.write("# generated by scripts/eco_patch.py: start cells behind the new cells\n")
            for name in path_cells:
                handle.write("{" + name + "}\n")

    counts_removed = collections.Counter(base_of(start.cells[n][0]) for n in removed)
    counts_added = collections.Counter(base_of(entry["master"]) for entry in additions)
    patch = {
        "generated_by": "scripts/eco_patch.py",
        "start": options.start,
        "new": options.new,
        "remove": [{"name": n, "master": start.cells[n][0]} for n in removed],
        "add": additions,
        "reconnect": reconnections,
    }
    def braced(word):
        if re.search(r"[{}\s]", word):
            raise SystemExit(f"eco_patch: name {word} cannot be braced")
        return "{" + word + "}"

    with open(options.out, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py\n")
        for entry in patch["remove"]:
            handle.write(f"remove {braced(entry['name'])} {entry['master']}\n")
        for entry in additions:
            pins = " ".join(f"{pin} {braced(net)}" for pin, net in entry["pins"].items())
            handle.write(f"add {entry['name']} {entry['master']} {pins}\n")
        for entry in reconnections:
            handle.write(f"reconnect {braced(entry['instance'])} {entry['pin']} {braced(entry['net'])}\n")
    with open(options.summary, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py\n")
        handle.write(f"start {options.start}\nnew {options.new}\n")
        handle.write(f"cells removed {len(removed)}\ncells added {len(additions)}\npins reconnected {len(reconnections)}\n")
        handle.write("removed by kind: " + " ".join(f"{k}={v}" for k, v in sorted(counts_removed.items())) + "\n")
        handle.write("added by kind: " + " ".join(f"{k}={v}" for k, v in sorted(counts_added.items())) + "\n")
        for entry in reconnections:
            handle.write(f"reconnect {entry['instance']}/{entry['pin']} -> {entry['net']}\n")
        for name in removed:
            handle.write(f"remove {name} {start.cells[name][0]}\n")
        for entry in additions:
            handle.write(f"add {entry['name']} {entry['master']} from {entry['from']}\n")
    shared = {net for entry in additions for net in entry["pins"].values() if not net.startswith(options.prefix + "net_")}
    log(f"cells removed {len(removed)}, cells added {len(additions)}, pins reconnected {len(reconnections)}, "
        f"start nets shared {len(shared)}, start cells on the changed paths {len(path_cells)}")


def live_cells(design, cut):
    roots = []
    for name, (master, connections) in design.cells.items():
        if design.kind[name] == "anchor":
            for pin, net in connections.items():
                if not design.is_output(name, pin, net) and (name, pin) not in cut:
                    roots.append(net)
    roots.extend(port for port, direction in design.ports.items() if direction == "output")
    return live_cells_from(design, roots)


def live_cells_from(design, nets):
    alive = set()
    stack = list(nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        source = design.driver.get(net)
        if source is None:
            continue
        name = source[0]
        if design.kind[name] == "anchor" or name in alive:
            continue
        alive.add(name)
        for pin, other in design.cells[name][1].items():
            if (name, pin) != design.driver.get(other):
                stack.append(other)
    return alive


if __name__ == "__main__":
    main()
