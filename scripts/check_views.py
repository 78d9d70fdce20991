#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views against the RTL ports and die
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOP = "oec_top"
CLOCKS = ("clk", "ring_clk")
SUPPLIES = {"VDD": "POWER", "VDD_SW": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
SIZE_TOLERANCE = 0.0005
OUTPUT_LOAD = 5.0


class ViewError(Exception):
    """A view that cannot be read."""


# ----------------------------------------------------------------------------
# RTL ports
# ----------------------------------------------------------------------------
def rtl_ports(path):
    """{name: (direction, msb, lsb)} from the ANSI header of the top module."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(rf"\bmodule\s+{TOP}\b.*?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ViewError(f"{path}: no header of module {TOP}")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?"
                             r"(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$")
    ports = {}
    for item in header.group(1).split(","):
        if not item.strip():
            continue
        match = declaration.match(item)
        if not match:
            raise ViewError(f"{path}: unread port declaration '{item.strip()}'")
        direction, msb, lsb, name = match.groups()
        width = None if msb is None else (int(msb), int(lsb))
        ports[name] = (direction, width)
    if not ports:
        raise ViewError(f"{path}: module {TOP} has no ports")
    return ports


def port_bits(ports):
    """{bit name: direction} with buses split as in LEF."""
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
            continue
        msb, lsb = width
        for index in range(min(msb, lsb), max(msb, lsb) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Size, signal pins and supply pins of the block's macro."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"{path}: no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {TOP} has no SIZE")
    pins = {}
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", body, re.S | re.M):
        name, pin_body, end_name = match.groups()
        if end_name != name:
            raise ViewError(f"{path}: PIN {name} closes as {end_name}")
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin_body))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "layers": layers,
        }
    obstruction_layers = set()
    obstructions = re.search(r"^[ \t]*OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$", body, re.S | re.M)
    if obstructions:
        obstruction_layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1)))
    return (float(size.group(1)), float(size.group(2))), pins, obstruction_layers


def read_die(path):
    """Die size in um from the DEF header."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                if units is None:
                    raise ViewError(f"{path}: DIEAREA ahead of UNITS")
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith(("COMPONENTS", "PINS")):
                break
    raise ViewError(f"{path}: no rectangular DIEAREA in the header")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ViewError(f"unread Liberty text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punctuation, _continuation, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield string[1:-1]
        elif punctuation:
            yield punctuation
        elif word:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []


def parse_liberty(path):
    """Top library group of a Liberty file."""
    tokens = list(liberty_tokens(Path(path).read_text()))
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ViewError(f"{path}: expected '{token}', found '{found}'")
        position += 1

    def parse_statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        expect("(")
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                parse_statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.append((name, args))

    root = Group("root", [])
    try:
        while position < len(tokens):
            parse_statement(root)
    except IndexError:
        raise ViewError(f"{path}: Liberty ends inside a group") from None
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(library, path):
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [TOP]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {TOP}")
    return cells[0]


def liberty_pins(library, cell, path):
    """{bit name: pin group} and {bus name: (msb, lsb)} of the cell."""
    types = {}
    for group in library.groups:
        if group.kind == "type" and group.args:
            attributes = group.attributes
            try:
                types[group.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]),
                                        int(attributes["bit_width"]))
            except (KeyError, ValueError):
                raise ViewError(f"{path}: type {group.args[0]} lacks bit_from, bit_to or bit_width") from None
    pins = {}
    buses = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                pins[name] = group
        elif group.kind == "bus":
            bus_name = group.args[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {bus_name} has no known bus_type")
            msb, lsb, width = types[bus_type]
            if abs(msb - lsb) + 1 != width:
                raise ViewError(f"{path}: type {bus_type} is {width} wide over [{msb}:{lsb}]")
            buses[bus_name] = (msb, lsb)
            for member in group.groups:
                if member.kind != "pin":
                    continue
                if "direction" not in member.attributes and "direction" in group.attributes:
                    member.attributes["direction"] = group.attributes["direction"]
                for name in member.args:
                    pins[name] = member
    return pins, buses


def table_values(group, table):
    for member in group.groups:
        if member.kind == table:
            for name, args in member.complex:
                if name == "values":
                    return [[float(value) for value in row.split(",")] for row in args]
    return None


def template_index(library, group, table):
    for member in group.groups:
        if member.kind == table and member.args:
            for template in library.groups:
                if template.kind == "lu_table_template" and template.args == member.args:
                    return [[float(value) for value in args[0].split(",")]
                            for name, args in template.complex if name.startswith("index_")]
    return None


def late_arcs(pin, timing_type):
    """Timing groups of a type without the sdf_cond that marks early ones."""
    return [group for group in pin.groups if group.kind == "timing"
            and group.attributes.get("timing_type") == timing_type
            and "sdf_cond" not in group.attributes]


def clock_to_output(library, pin, load):
    """Late clock-to-output at a zero clock slew and the given load, worst edge."""
    worst = None
    for arc in late_arcs(pin, "rising_edge"):
        for table in ("cell_rise", "cell_fall"):
            values = table_values(arc, table)
            index = template_index(library, arc, table)
            if not values or not index or len(index) < 2:
                continue
            loads, row = index[1], values[0]
            value = row[-1]
            for low, high, low_value, high_value in zip(loads, loads[1:], row, row[1:]):
                if low <= load <= high:
                    value = low_value + (high_value - low_value) * (load - low) / (high - low)
                    break
            worst = value if worst is None else max(worst, value)
    return worst


def setup_time(pin):
    """Late setup at zero slews, worst edge."""
    worst = None
    for arc in late_arcs(pin, "setup_rising"):
        for table in ("rise_constraint", "fall_constraint"):
            values = table_values(arc, table)
            if values:
                worst = values[0][0] if worst is None else max(worst, values[0][0])
    return worst


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_lef(lef_path, def_path, ports, failures):
    size, pins, obstruction_layers = read_lef(lef_path)
    die = read_die(def_path)
    if any(abs(a - b) > SIZE_TOLERANCE for a, b in zip(size, die)):
        failures.append(f"lef: SIZE {size[0]:.3f} BY {size[1]:.3f} differs from the die "
                        f"{die[0]:.3f} x {die[1]:.3f} um")

    bits = port_bits(ports)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, direction in sorted(bits.items()):
        if name not in signals:
            failures.append(f"lef: port {name} has no pin")
        elif signals[name]["direction"] != direction:
            failures.append(f"lef: pin {name} is {signals[name]['direction']}, the RTL has {direction}")
        elif not signals[name]["layers"]:
            failures.append(f"lef: pin {name} has no shape")
    for name in sorted(set(signals) - set(bits)):
        failures.append(f"lef: pin {name} is no port of the RTL")

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"lef: supply {name} has no pin")
        elif pin["use"] != use or not pin["layers"] & SUPPLY_LAYERS:
            failures.append(f"lef: supply pin {name} is {pin['use']} on {sorted(pin['layers'])}")
    if not obstruction_layers:
        failures.append("lef: no obstructions")
    return size, len(signals)


def check_liberty(lib_path, ports, failures):
    library = parse_liberty(lib_path)
    cell = liberty_cell(library, lib_path)
    pins, buses = liberty_pins(library, cell, lib_path)
    tag = Path(lib_path).name
    bits = port_bits(ports)

    for name, (_, width) in sorted(ports.items()):
        if width is not None:
            if name not in buses:
                failures.append(f"{tag}: port {name}[{width[0]}:{width[1]}] is no bus")
            elif buses[name] != width:
                failures.append(f"{tag}: bus {name} is [{buses[name][0]}:{buses[name][1]}], "
                                f"the RTL has [{width[0]}:{width[1]}]")
        elif name in buses:
            failures.append(f"{tag}: port {name} is one bit, the Liberty has a bus")
    for name, direction in sorted(bits.items()):
        pin = pins.get(name)
        if pin is None:
            failures.append(f"{tag}: port {name} has no pin")
        elif pin.attributes.get("direction") != direction:
            failures.append(f"{tag}: pin {name} is {pin.attributes.get('direction')}, the RTL has {direction}")
    for name in sorted(set(pins) - set(bits)):
        failures.append(f"{tag}: pin {name} is no port of the RTL")
    for clock in CLOCKS:
        pin = pins.get(clock)
        if pin is None or pin.attributes.get("clock") != "true":
            failures.append(f"{tag}: {clock} is no clock pin")

    figures = {}
    if "cpl_tvalid" in pins:
        figures["cpl_tvalid clock-to-output"] = clock_to_output(library, pins["cpl_tvalid"], OUTPUT_LOAD)
    setups = [setup_time(pin) for name, pin in pins.items() if name.startswith("act_tdata[")]
    setups = [value for value in setups if value is not None]
    if setups:
        figures["act_tdata worst setup"] = max(setups)
    for clock in CLOCKS:
        if clock in pins:
            for arc in pins[clock].groups:
                if arc.kind == "timing" and arc.attributes.get("timing_type") == "minimum_period":
                    values = table_values(arc, "rise_constraint")
                    if values:
                        figures[f"{clock} minimum period"] = values[0][0]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the RTL ports")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default=TOP, help="top module, LEF macro and Liberty cell")
    parser.add_argument("--no-region", action="store_true", help="a part without the switched supply VDD_SW")
    args = parser.parse_args()
    globals()["TOP"] = args.top
    if args.no_region:
        SUPPLIES.pop("VDD_SW")

    failures = []
    try:
        ports = rtl_ports(args.rtl)
        size, pin_count = check_lef(args.lef, args.def_path, ports, failures)
        print(f"lef: {pin_count} signal pins, {size[0]:.3f} x {size[1]:.3f} um")
        for lib_path in args.lib:
            figures = check_liberty(lib_path, ports, failures)
            line = ", ".join(f"{name} {value:.1f} ps" for name, value in figures.items() if value is not None)
            print(f"{Path(lib_path).name}: {line}")
    except (OSError, ViewError) as error:
        print(f"FAIL cannot read the views: {error}")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print(f"check_views: {len(port_bits(ports))} port bits agree in the LEF and {len(args.lib)} Liberty files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
