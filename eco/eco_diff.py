#!/usr/bin/env python3
# ============================================================================
# eco_diff.py  Logic difference between a layout netlist and a new synthesis
# ============================================================================
"""Applies a functional patch to the start netlist and lists the endpoints at
which the result and the new synthesis still differ.

Both netlists are read as JSON written from the structural Verilog. Every
register, latch, clock gate, macro output and input port is a cut point that
the two netlists share by name. Each net gets a signature from bit-parallel
simulation over random cut values, drawn with several densities, and in
slots that hold named cut points, so that wide AND terms are reached. An
endpoint (register or macro input, output port) whose signature differs has
changed. This is a quick screen: the patch is proved by the equivalence
checks on the layout netlist."""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# Slots of random cut values: the number of words ANDed for a bit, negative
# for the complement, so that densities run from 1/128 to 127/128
DENSITIES = (1, 1, 3, -3, 5, -5, 7, -7)
CLOCK_PINS = {"CLK", "clk", "SE", "SI"}


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body_start = match.end()
            depth = 1
            index = body_start
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_close < 0:
                    raise ValueError(f"{path}: cell {name} has no end")
                if 0 <= next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[body_start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()} & MASK)"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            token = take()
            if token == "0":
                value = "0"
            elif token == "1":
                value = "MASK"
            else:
                value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value} & MASK)"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


# Yosys's own gates, for a reference netlist read straight from RTL
BUILTIN_GATES = {
    "$_NOT_": "!A", "$_BUF_": "A", "$_AND_": "(A * B)", "$_OR_": "(A + B)", "$_XOR_": "(A ^ B)",
    "$_NAND_": "!(A * B)", "$_NOR_": "!(A + B)", "$_XNOR_": "!(A ^ B)", "$_ANDNOT_": "(A * !B)",
    "$_ORNOT_": "(A + !B)", "$_MUX_": "((S * B) + (!S * A))", "$_NMUX_": "!((S * B) + (!S * A))",
}


def builtin_cell(cell_type, connections):
    if cell_type in BUILTIN_GATES:
        function = BUILTIN_GATES[cell_type]
        pins = {pin: ("input", None) for pin in connections if pin != "Y"}
        pins["Y"] = ("output", function)
        return {"sequential": False, "pins": pins,
                "compiled": {"Y": compile_function(function)}}
    if cell_type.startswith(("$_DFF", "$_SDFF", "$_DLATCH", "$_ALDFF", "$_DFFSR")):
        pins = {pin: ("input", None) for pin in connections if pin != "Q"}
        pins["Q"] = ("output", None)
        return {"sequential": True, "pins": pins, "compiled": {}}
    if cell_type in ("$check", "$assert", "$print", "$scopeinfo"):
        return {"sequential": False, "pins": {pin: ("input", None) for pin in connections}, "compiled": {}}
    return None


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def plain_name(name):
    name = name.lstrip("\\")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, design, library, top):
        if isinstance(design, str):
            design = json.load(open(design))["modules"][top]
        self.ports = design["ports"]
        self.cells = design["cells"]
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.names = {}
        self.aliases = defaultdict(list)
        for name, net in design["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.aliases[bit].append(label)
                if bit not in self.names or (self.names[bit].startswith("$") and not label.startswith("$")):
                    self.names[bit] = label
        self.register_names = None
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.driver[bit] = ("port", f"{port}[{index}]" if len(info["bits"]) > 1 else port)
        unknown = set()
        for cell_name, cell in self.cells.items():
            master = library.get(cell["type"])
            if master is None and cell["type"].startswith("$"):
                master = builtin_cell(cell["type"], cell["connections"])
                if master is not None:
                    library[cell["type"] + "#" + cell_name] = master
                    cell["type"] = cell["type"] + "#" + cell_name
            if master is None:
                if cell["connections"]:
                    unknown.add(cell["type"])
                continue
            for pin, bits in cell["connections"].items():
                direction = master["pins"].get(pin, (None, None))[0]
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", cell_name, pin, index)
                    else:
                        self.loads[bit].append((cell_name, pin, index))
        self.unknown = unknown
        self.values = {}

    def is_cut(self, cell_name):
        master = self.library[self.cells[cell_name]["type"]]
        if master["sequential"]:
            return True
        return any(direction == "output" and function is None
                   for direction, function in master["pins"].values())

    def cut_key(self, cell_name, pin, index):
        if cell_name.startswith("$") and self.register_names is not None:
            # A register of a reference netlist is named by its output net
            bit = self.cells[cell_name]["connections"][pin][index]
            for label in self.aliases[bit]:
                if label in self.register_names:
                    return f"{label}/Q[0]"
            return f"{self.names.get(bit, cell_name)}/Q[0]"
        return f"{plain_name(cell_name)}/{pin}[{index}]"

    def value(self, bit, cut_values):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = cut_values(f"port:{source[1]}")
                stack.pop()
                continue
            _, cell_name, pin, index = source
            cell = self.cells[cell_name]
            master = self.library[cell["type"]]
            if self.is_cut(cell_name):
                key = self.cut_key(cell_name, pin, index)
                if master["sequential"] and pin in ("QN",):
                    key = self.cut_key(cell_name, "Q", index)
                    self.values[current] = ~cut_values(key) & MASK
                else:
                    self.values[current] = cut_values(key)
                stack.pop()
                continue
            inputs = {}
            pending = []
            for input_pin, bits in cell["connections"].items():
                if master["pins"].get(input_pin, (None,))[0] != "input":
                    continue
                input_bit = bits[0]
                if isinstance(input_bit, str):
                    inputs[input_pin] = MASK if input_bit == "1" else 0
                elif input_bit in self.values:
                    inputs[input_pin] = self.values[input_bit]
                else:
                    pending.append(input_bit)
            if pending:
                stack.extend(pending)
                continue
            function = master["compiled"][pin]
            self.values[current] = function(inputs)
            stack.pop()
        return self.values[bit]

    def endpoints(self):
        points = {}
        for cell_name, cell in self.cells.items():
            if not cell["connections"] or not self.is_cut(cell_name):
                continue
            master = self.library[cell["type"]]
            for pin, bits in cell["connections"].items():
                if master["pins"].get(pin, (None,))[0] != "input" or pin in CLOCK_PINS:
                    continue
                for index, bit in enumerate(bits):
                    points[f"{plain_name(cell_name)}/{pin}[{index}]"] = (bit, cell_name, pin, index)
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    points[f"port:{port}[{index}]"] = (bit, None, port, index)
        return points


# ----------------------------------------------------------------------------
# Random cut values
# ----------------------------------------------------------------------------
def read_slots(path):
    if path is None:
        return []
    slots = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            slots.append(line)
    return slots


def cut_generator(seed, slots):
    """Returns the function that gives each cut point its random values. The
    first slots draw every point at its own density; each further slot holds
    the points that its rules name at 0 or 1, so that rare conditions such as
    a wide zero test are reached."""
    generator = random.Random(seed)
    rules = []
    for slot in slots:
        parsed = []
        for rule in slot.split(";"):
            pattern, value = rule.rsplit("=", 1)
            parsed.append((re.compile(pattern), int(value)))
        rules.append(parsed)
    chunk = WIDTH // (len(DENSITIES) + len(rules))
    chunk_mask = (1 << chunk) - 1
    drawn = {}

    def cut_values(key):
        if key not in drawn:
            value = 0
            for slot, words in enumerate(DENSITIES):
                bits = chunk_mask
                for _ in range(abs(words)):
                    bits &= generator.getrandbits(chunk)
                if words < 0:
                    bits = ~bits & chunk_mask
                value |= bits << (slot * chunk)
            for number, parsed in enumerate(rules):
                bits = generator.getrandbits(chunk)
                for pattern, forced in parsed:
                    if pattern.fullmatch(key):
                        bits = chunk_mask if forced else 0
                value |= bits << ((len(DENSITIES) + number) * chunk)
            drawn[key] = value
        return drawn[key]

    return cut_values, drawn


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def read_patch(path):
    """Patch lines: 'cell NAME MASTER PIN=REF ...', 'spare NAME PIN=REF ...'
    and 'move REF new:NAME', where REF is net:NAME, pin:INSTANCE/PIN or
    new:NAME. A spare is a cell of the start netlist whose listed pins are
    connected anew; its master is None."""
    cells = []
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "cell" and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            cells.append((words[1], words[2], pins))
        elif words[0] == "spare" and len(words) >= 3:
            pins = dict(word.split("=", 1) for word in words[2:])
            cells.append((words[1], None, pins))
        elif words[0] == "move" and len(words) == 3 and words[2].startswith("new:"):
            moves.append((words[1], words[2]))
        else:
            raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
    return cells, moves


def apply_patch(design, library, cells, moves):
    netnames = design["netnames"]
    by_name = {}
    for name, net in netnames.items():
        for index, bit in enumerate(net["bits"]):
            by_name.setdefault(name if len(net["bits"]) == 1 else f"{name}[{index}]", bit)
    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if not isinstance(bit, str))
    new_bits = {}

    def resolve(reference):
        nonlocal next_bit
        kind, _, name = reference.partition(":")
        if kind == "net":
            if name not in by_name:
                raise ValueError(f"no net {name}")
            return by_name[name]
        if kind == "pin":
            instance, _, pin = name.rpartition("/")
            if instance not in design["cells"]:
                raise ValueError(f"no instance {instance}")
            return design["cells"][instance]["connections"][pin][0]
        if kind == "new":
            if name not in new_bits:
                new_bits[name] = next_bit
                netnames[name] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
                next_bit += 1
            return new_bits[name]
        raise ValueError(f"bad reference {reference}")

    start_loads = defaultdict(list)
    for cell_name, cell in design["cells"].items():
        master = library.get(cell["type"])
        for pin, bits in cell["connections"].items():
            if master and master["pins"].get(pin, (None,))[0] == "input":
                for index, bit in enumerate(bits):
                    start_loads[bit].append((cell_name, pin, index))
    moved = 0
    for source, target in moves:
        source_bit = resolve(source)
        target_bit = resolve(target)
        if any(source_bit in info["bits"] for info in design["ports"].values()):
            raise ValueError(f"{source} is a port; its loads outside the block can't move")
        for cell_name, pin, index in start_loads[source_bit]:
            design["cells"][cell_name]["connections"][pin][index] = target_bit
            moved += 1
    for name, master_name, pins in cells:
        if master_name is None:
            if name not in design["cells"]:
                raise ValueError(f"spare {name}: no such cell in the start netlist")
            connections = design["cells"][name]["connections"]
            master = library.get(design["cells"][name]["type"], {"pins": {}})
            for pin, reference in pins.items():
                if pin not in connections and pin not in master["pins"]:
                    raise ValueError(f"spare {name}: no pin {pin}")
                connections[pin] = [resolve(reference)]
            continue
        if master_name not in library:
            raise ValueError(f"cell {name}: no Liberty cell {master_name}")
        if name in design["cells"]:
            raise ValueError(f"cell {name} exists")
        design["cells"][name] = {"type": master_name,
                                 "connections": {pin: [resolve(reference)] for pin, reference in pins.items()}}
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start netlist as JSON")
    parser.add_argument("--new", required=True, help="new synthesis as JSON")
    parser.add_argument("--patch", help="patch applied to the start netlist first")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="oec_top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", help="file of slots, one a line: 'REGEX=0;REGEX=1' holds those cut points")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that only the layout drives, such as scan outputs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for master in library.values():
        master["compiled"] = {pin: compile_function(function)
                              for pin, (direction, function) in master["pins"].items()
                              if direction == "output" and function}
    design = json.load(open(args.start))["modules"][args.top]
    summary = "no patch"
    if args.patch:
        try:
            cells, moves = read_patch(args.patch)
            moved = apply_patch(design, library, cells, moves)
        except ValueError as error:
            raise SystemExit(f"eco_diff.py: {error}")
        summary = f"patch of {len(cells)} cells, {moved} loads moved"
    start = Netlist(design, library, args.top)
    new = Netlist(args.new, library, args.top)
    for netlist, label in ((start, "start"), (new, "new")):
        if netlist.unknown:
            raise SystemExit(f"eco_diff.py: {label} netlist has cells without Liberty: {sorted(netlist.unknown)}")

    cut_values, drawn = cut_generator(args.seed, read_slots(args.slots))
    start_points = start.endpoints()
    new_points = new.endpoints()
    for pattern in args.inserted_port:
        for key in [key for key in new_points if re.fullmatch(f"port:{pattern}", key)]:
            del new_points[key]
    missing = sorted(set(new_points) - set(start_points))
    if missing:
        raise SystemExit(f"eco_diff.py: endpoints of the new synthesis not in the start netlist: {missing[:10]}")
    changed = [key for key in sorted(new_points)
               if new.value(new_points[key][0], cut_values) != start.value(start_points[key][0], cut_values)]

    with open(args.report, "w") as out:
        out.write(f"# endpoints of {args.new} that differ in {args.start} with {summary}\n")
        for key in changed:
            out.write(f"{key}\n")
    print(f"eco_diff.py: {summary}; {len(changed)} of {len(new_points)} endpoints differ; see {args.report}")
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
