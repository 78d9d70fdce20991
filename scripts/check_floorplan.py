#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout of a part against its floorplan targets
# ============================================================================

import argparse
import fnmatch
import gzip
import os
import re
import sys
import tkinter
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bump_map  # noqa: E402

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
PIN_POSITIONS = Path(__file__).resolve().parent.parent / "flow" / "pin_positions.txt"
UTILIZATION_TOLERANCE = 0.01
PLACE_TOLERANCE = 0.1
ASPECT_TOLERANCE = 0.01
ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
SHAPE_REACH = 1.0
SHAPE_BIN = 10.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path, part_settings=None):
    """Source the flow settings, with the part's own that they read last, and
    return the variables."""
    interpreter = tkinter.Tcl()
    if part_settings is not None:
        interpreter.setvar("env(PART_SETTINGS)", part_settings)
    interpreter.eval(f"source {{{path}}}")
    names = interpreter.eval("info vars").split()
    settings = {}
    for name in names:
        if interpreter.eval(f"array exists {name}") == "1":
            continue
        settings[name] = interpreter.eval(f"set {name}")
    settings["_tcl"] = interpreter
    return settings


def tcl_list(settings, name):
    return list(settings["_tcl"].splitlist(settings[name]))


def read_lef_vias(path):
    """Layers of every via that a technology LEF defines."""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                name = words[1]
                vias[name] = set()
            elif name and words[0] == "LAYER":
                vias[name].add(words[1].rstrip(";"))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


def read_lef_sizes(paths):
    """Size and class of every LEF macro, in um."""
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, size, kind = words[1], None, None
                elif name and words[0] == "CLASS":
                    kind = words[1]
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        raise ValueError(f"{path}: macro {name} has no SIZE")
                    sizes[name] = (size[0], size[1], kind)
                    name = None
    return sizes


def lef_rect(words, path, name):
    """Box of a LEF RECT or POLYGON statement, in um."""
    # A polygon is taken as its bounding box, which can add hits but never lose one
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    numbers = [float(value) for value in values]
    if len(numbers) < 4 or len(numbers) % 2 or (words[0] == "RECT" and len(numbers) != 4):
        raise ValueError(f"{path}: {words[0]} of {name} has {len(numbers)} values")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef_shapes(paths):
    """Size, origin and port and OBS rectangles of every LEF macro, in um."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = pin = layer = group = None
            pending = []
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if pending or (group in ("PORT", "OBS") and words[:1] in (["RECT"], ["POLYGON"])):
                    pending += words
                    if ";" not in pending:
                        continue
                    statement, pending = pending[:pending.index(";")], []
                    if layer is None:
                        raise ValueError(f"{path}: {statement[0]} of {name} has no LAYER")
                    owner = pin if group == "PORT" else "OBS"
                    cells[name]["shapes"].append((owner, layer, lef_rect(statement, path, name)))
                    continue
                if not words:
                    continue
                keyword = words[0]
                if group == "PROPERTYDEFINITIONS":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        group = None
                elif keyword == "PROPERTYDEFINITIONS":
                    group = "PROPERTYDEFINITIONS"
                elif keyword == "MACRO":
                    name, group = words[1], None
                    cells[name] = {"size": None, "origin": (0.0, 0.0), "shapes": []}
                elif name is None:
                    continue
                elif keyword == "SIZE" and group is None:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN" and group is None:
                    cells[name]["origin"] = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    pin, group = words[1], "PIN"
                elif keyword in ("PORT", "OBS"):
                    group, layer = keyword, None
                elif keyword == "LAYER" and group in ("PORT", "OBS"):
                    layer = words[1]
                elif keyword == "VIA" and group in ("PORT", "OBS"):
                    raise ValueError(f"{path}: {name} has a VIA in its geometry, which is not read")
                elif keyword == "END":
                    if group == "PORT":
                        group = "PIN"
                    elif group == "OBS":
                        group = None
                    elif group == "PIN" and words[1:2] == [pin]:
                        group = pin = None
                    elif words[1:2] == [name]:
                        if cells[name]["size"] is None:
                            raise ValueError(f"{path}: macro {name} has no SIZE")
                        name = None
    return cells


class Layout:
    """Placed components and blockages of a DEF, without its nets."""

    def __init__(self, path):
        self.path = path
        self.components = []
        self.blockages = []
        text = Path(path).read_text()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if units is None:
            raise bump_map.DefError(f"{path}: no UNITS")
        self.units = int(units.group(1))
        components = self.section(text, "COMPONENTS")
        if components is None:
            raise bump_map.DefError(f"{path}: no COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", components):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                              match.group(3))
            if place:
                self.components.append((match.group(1), match.group(2), int(place.group(1)),
                                        int(place.group(2)), place.group(3)))
        for statement in (self.section(text, "BLOCKAGES") or "").split(";"):
            self.read_blockage(statement.split())

    def section(self, text, name):
        start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
        if start is None:
            return None
        end = text.find(f"END {name}", start.end())
        if end < 0:
            raise bump_map.DefError(f"{self.path}: no END {name}")
        return re.sub(r"#[^\n]*", "", text[start.end():end])

    def read_blockage(self, tokens):
        if not tokens:
            return
        if tokens[0] != "-" or len(tokens) < 2 or tokens[1] not in ("LAYER", "PLACEMENT"):
            raise bump_map.DefError(f"{self.path}: blockage {' '.join(tokens[:4])} is not read")
        layer = tokens[2] if tokens[1] == "LAYER" else None
        # Fill and slot blockages keep out fill only, and soft or partial
        # placement blockages admit cells, so neither is a keep-out
        if {"FILLS", "SLOTS", "SOFT", "PARTIAL"} & set(tokens):
            return
        owner = tokens[tokens.index("COMPONENT") + 1] if "COMPONENT" in tokens else None
        for position, token in enumerate(tokens):
            if token not in ("RECT", "POLYGON"):
                continue
            points = []
            index = position + 1
            while index + 3 < len(tokens) and tokens[index] == "(":
                points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                index += 4
            if len(points) < 2:
                raise bump_map.DefError(f"{self.path}: {token} of a blockage has {len(points)} points")
            # A polygon is taken as its bounding box, as in the LEF
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            self.blockages.append((layer, (min(xs), min(ys), max(xs), max(ys)), owner))


def read_pin_positions(path):
    """Signal pin shapes of oec_top, by port: layer and box in um."""
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            pins[words[0]] = (words[1], tuple(float(word) for word in words[2:]))
    if not pins:
        raise ValueError(f"{path}: no pin")
    return pins


def read_chains(path):
    """Scan chains written by the layout: chain, clock, domain and length."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 7 or not words[0].isdigit() or not words[3].isdigit():
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            if words[0] in chains:
                raise ValueError(f"{path}: chain {words[0]} listed twice")
            chains[words[0]] = (words[1], words[2], int(words[3]))
    return chains


def read_known_misses(path):
    """Listed cell shapes inside the keep-out, by instance, master, layer and pin."""
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    reason = data["reason"]
    misses = {}
    for entry in data["shapes"]:
        instance, master, layer, pin, width, depth = entry
        misses[(instance, master, layer, pin)] = (int(width), int(depth))
    return reason, misses


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def to_um(design, box):
    return tuple(value / design.units for value in box)


def overlaps(first, second):
    return (first[0] < second[2] and first[2] > second[0]
            and first[1] < second[3] and first[3] > second[1])


def contains(outer, inner, slack=1e-6):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def component_box(design, sizes, name):
    master, place = design.components[name]
    if place is None:
        return None
    width, height, _ = sizes[master]
    _, x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = x / design.units, y / design.units
    return (x, y, x + width, y + height)


def plain(name):
    return name.replace("\\", "")


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def place_rect(rect, width, height, x, y, orient):
    """A master's rectangle at a DEF placement, in database units."""
    x1, y1, x2, y2 = rect
    corners = {
        "N": (x1, y1, x2, y2),
        "S": (width - x2, height - y2, width - x1, height - y1),
        "FN": (width - x2, y1, width - x1, y2),
        "FS": (x1, height - y2, x2, height - y1),
        "W": (height - y2, x1, height - y1, x2),
        "E": (y1, width - x2, y2, width - x1),
        "FE": (height - y2, width - x2, height - y1, width - x1),
        "FW": (y1, x1, y2, x2),
    }[orient]
    return (x + corners[0], y + corners[1], x + corners[2], y + corners[3])


def master_geometry(cell, units):
    """Size, extent and shapes of a LEF macro, in database units from its corner."""
    def scaled(rect):
        return tuple(round((value + cell["origin"][axis % 2]) * units) for axis, value in enumerate(rect))
    width, height = (round(value * units) for value in cell["size"])
    shapes = [(owner, layer, scaled(rect)) for owner, layer, rect in cell["shapes"]]
    boxes = [(0, 0, width, height)] + [rect for _, _, rect in shapes]
    extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes))
    return width, height, extent, shapes


def bins(box, size):
    return [(column, row)
            for column in range(int(box[0] // size), int(box[2] // size) + 1)
            for row in range(int(box[1] // size), int(box[3] // size) + 1)]


def intersection(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def derivative(settings):
    """A part other than oec_top, whose outline came from its own netlist and
    whose pins are oec_top's moved as groups along their edges."""
    return settings["design"] != "oec_top"


class Checker:
    def __init__(self, settings, sizes, design):
        self.settings = settings
        self.sizes = sizes
        self.design = design
        self.failures = []
        self.notes = []
        self.known = []
        margin = float(settings["core_margin"])
        die = to_um(design, design.die)
        self.die = die
        self.core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        # A part without a switched region has no fence
        self.fence = bump_map.fence_box(design, settings["region_name"]) if settings["region_name"] else None
        self.halo = float(settings["macro_halo"])

    def fail(self, text):
        self.failures.append(text)

    def number(self, name):
        return float(self.settings[name])

    def macros(self):
        return {name: entry for name, entry in self.design.components.items()
                if self.sizes.get(entry[0], (0, 0, None))[2] == "BLOCK"}

    # Utilization of the scan netlist, before taps and repair
    def utilization(self, scan_design):
        cells = 0.0
        macros = 0.0
        tap = self.settings["tap_master"]
        for master, _ in scan_design.components.values():
            if master not in self.sizes:
                self.fail(f"utilization: no LEF size for {master}")
                continue
            width, height, kind = self.sizes[master]
            if master == tap:
                continue
            if kind == "BLOCK":
                macros += width * height
            else:
                cells += width * height
        die = to_um(scan_design, scan_design.die)
        margin = self.number("core_margin")
        core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
        value = (cells + macros) / core_area
        target = self.number("core_utilization")
        self.notes.append(f"utilization {100 * value:.1f} % at the floorplan "
                          f"(cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2)")
        if abs(value - target) > UTILIZATION_TOLERANCE:
            self.fail(f"utilization: {100 * value:.1f} % at the floorplan, planned "
                      f"{100 * target:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f} %")

        # The derivative's outline also keeps its aspect ratio, height to width
        if not derivative(self.settings):
            return
        width = die[2] - die[0] - 2 * margin
        height = die[3] - die[1] - 2 * margin
        planned = self.number("aspect_ratio")
        self.notes.append(f"outline: core {width:.3f} x {height:.3f} um, {height / width:.3f}:1")
        if abs(height / width - planned) > ASPECT_TOLERANCE:
            self.fail(f"outline: core {width:.3f} x {height:.3f} um is {height / width:.3f}:1, "
                      f"planned {planned:g}:1")

    # Fence on the east edge, from the south edge to the keep-out
    def fence_box(self):
        core, fence = self.core, self.fence
        if fence is None:
            self.notes.append(f"fence: no object in {self.settings['design']}, which has no switched region")
            return
        width = fence[2] - fence[0]
        keepout = self.number("keepout_size")
        if abs(fence[2] - core[2]) > 1e-3 or abs(fence[1] - core[1]) > 1e-3:
            self.fail(f"fence: {fence} does not start at the south-east corner of the core")
        if not self.number("fence_width") <= width < self.number("fence_width") + 0.1:
            self.fail(f"fence: {width:.3f} um wide, planned {self.number('fence_width'):.0f} um")
        top_gap = core[3] - fence[3]
        if not keepout <= top_gap < keepout + self.number("rail_pitch"):
            self.fail(f"fence: top {fence[3]:.3f} um is {top_gap:.3f} um below the core top, "
                      f"planned the {keepout:.0f} um keep-out")
        members, region = self.design.groups.get(self.settings["region_name"], ([], None))
        pattern = re.compile(self.settings["region_pattern"])
        grouped = {plain(name) for name in members}
        missing = [name for name in self.design.components
                   if pattern.search(plain(name)) and plain(name) not in grouped]
        if region != self.settings["region_name"] or missing:
            self.fail(f"fence: {len(missing)} instances under u_bank_region are not in "
                      f"{self.settings['region_name']}, such as {missing[:3]}")
        outside = []
        for name in members:
            box = component_box(self.design, self.sizes, name) if name in self.design.components else None
            if box is None or not contains(fence, box):
                outside.append(name)
        if outside:
            self.fail(f"fence: {len(outside)} members of {self.settings['region_name']} lie "
                      f"outside it, such as {outside[:3]}")

    # Nothing below M8 in the north-east keep-out
    def keepout(self):
        size = self.number("keepout_size")
        box = (self.core[2] - size, self.core[3] - size, self.die[2], self.die[3])
        design = self.design
        for name, (master, place) in design.components.items():
            component = component_box(design, self.sizes, name)
            if component and overlaps(component, box):
                self.fail(f"keep-out: cell {name} ({master}) at {component[:2]}")
        for name, (shapes, place) in design.pins.items():
            for layer, low, high in shapes:
                if place is None:
                    continue
                pin = ((place[0] + low[0]) / design.units, (place[1] + low[1]) / design.units,
                       (place[0] + high[0]) / design.units, (place[1] + high[1]) / design.units)
                if overlaps(pin, box):
                    self.fail(f"keep-out: pin {name} on {layer}")
        for row in design.rows:
            name, _, x, y, count, step = row
            height = self.number("rail_pitch") / 2
            row_box = (x / design.units, y / design.units,
                       (x + count * step) / design.units, y / design.units + height)
            if overlaps(row_box, box):
                self.fail(f"keep-out: row {name}")
        for wire in design.special_wires + design.signal_wires:
            index = layer_index(wire[1])
            if index is not None and index >= 8:
                continue
            shape = to_um(design, bump_map.wire_box(wire) if wire[2] else
                          (min(wire[4][0], wire[5][0]), min(wire[4][1], wire[5][1]),
                           max(wire[4][0], wire[5][0]), max(wire[4][1], wire[5][1])))
            if overlaps(shape, box):
                self.fail(f"keep-out: {wire[0]} wire on {wire[1]} at {shape[:2]}")
        for net, layer, rect in design.special_rects + design.signal_rects:
            index = layer_index(layer)
            if (index is None or index < 8) and overlaps(to_um(design, rect), box):
                self.fail(f"keep-out: {net} rectangle on {layer}")
        for net, via, point, _ in design.special_vias + design.signal_vias:
            layers = design.vias.get(via) or design.tech_vias.get(via)
            if layers is None:
                self.fail(f"keep-out: via {via} of {net} has no definition")
                continue
            low = [layer_index(layer) for layer in layers if layer_index(layer)]
            x, y = point[0] / design.units, point[1] / design.units
            if low and min(low) < 8 and box[0] < x < box[2] and box[1] < y < box[3]:
                self.fail(f"keep-out: {net} via {via} at ({x:.3f}, {y:.3f})")
        covered = set()
        placement = False
        for kind, layer, low, high in design.blockages:
            blockage = (low[0] / design.units, low[1] / design.units,
                        high[0] / design.units, high[1] / design.units)
            if contains(blockage, box):
                if kind == "PLACEMENT":
                    placement = True
                elif kind == "LAYER":
                    covered.add(layer)
        if not placement:
            self.fail("keep-out: no placement blockage covers it")
        for layer in tcl_list(self.settings, "keepout_layers"):
            if layer not in covered:
                self.fail(f"keep-out: no routing obstruction on {layer} covers it")

    # Cell shapes of the final layout inside the obstructions
    def keepout_shapes(self, layout, cells, reason, listed):
        units = layout.units
        blockages = layout.blockages
        if not any(layer for layer, _, _ in blockages):
            self.fail(f"keep-out shapes: {layout.path} holds no routing obstruction")
            return
        reach = round(SHAPE_REACH * units)
        size = SHAPE_BIN * units
        index = {}
        for number, (_, box, _) in enumerate(blockages):
            for key in bins(grow(box, reach), size):
                index.setdefault(key, []).append(number)

        # Cells within reach of an obstruction, their shapes on its layer
        geometry = {}
        missing = set()
        found = {}
        near = 0
        for name, master, x, y, orient in layout.components:
            if master not in geometry:
                if master not in cells:
                    missing.add(master)
                    continue
                geometry[master] = master_geometry(cells[master], units)
            width, height, extent, shapes = geometry[master]
            box = place_rect(extent, width, height, x, y, orient)
            numbers = {number for key in bins(box, size) for number in index.get(key, ())}
            numbers = [number for number in numbers if blockages[number][2] != name
                       and overlaps(grow(box, reach), blockages[number][1])]
            if not numbers:
                continue
            near += 1
            for number in numbers:
                layer, blockage, _ = blockages[number]
                if layer is None:
                    hits = [("PLACEMENT", "outline", (0, 0, width, height))]
                else:
                    hits = [(layer, owner, rect) for owner, shape_layer, rect in shapes
                            if shape_layer == layer]
                for hit_layer, owner, rect in hits:
                    cut = intersection(place_rect(rect, width, height, x, y, orient), blockage)
                    if cut is None:
                        continue
                    key = (name, master, hit_layer, owner)
                    before = found.get(key, cut)
                    found[key] = (min(before[0], cut[0]), min(before[1], cut[1]),
                                  max(before[2], cut[2]), max(before[3], cut[3]))
        if missing:
            self.fail(f"keep-out shapes: no LEF geometry for {len(missing)} masters, "
                      f"such as {sorted(missing)[:3]}")
        self.notes.append(f"keep-out shapes: {len(layout.components)} placed components in "
                          f"{layout.path}, {near} within {SHAPE_REACH:g} um of an obstruction")

        # Found shapes against the list
        def nanometres(cut):
            return (round((cut[2] - cut[0]) * 1000 / units), round((cut[3] - cut[1]) * 1000 / units))

        for key, cut in sorted(found.items()):
            name, master, layer, owner = key
            overlap = nanometres(cut)
            where = "placement blockage" if layer == "PLACEMENT" else f"{layer} obstruction"
            text = (f"keep-out: {layer} {owner} of {name} ({master}) is {overlap[0]} x {overlap[1]} nm "
                    f"inside the {where}, x {cut[0] / units:.3f} to {cut[2] / units:.3f} um, "
                    f"y {cut[1] / units:.3f} to {cut[3] / units:.3f} um")
            if listed.get(key) == overlap:
                self.known.append(f"{text} ({reason})")
            else:
                self.fail(text)
        for key, overlap in sorted(listed.items()):
            name, master, layer, owner = key
            now = nanometres(found[key]) if key in found else None
            if now != overlap:
                now = f"{now[0]} x {now[1]} nm" if now else "none"
                self.fail(f"keep-out: known miss {layer} {owner} of {name} ({master}), "
                          f"{overlap[0]} x {overlap[1]} nm, is no longer found as listed (found {now})")

    # Macro columns, orientations and halos
    def macros_plan(self):
        settings, core, halo = self.settings, self.core, self.halo
        macros = self.macros()
        bank_width, bank_height, _ = self.sizes["fakeram_256x128"]
        symbol_width, symbol_height, _ = self.sizes["fakeram_256x64"]
        channel = self.number("lane_channel")
        column_x = {
            "west_outer": core[0] + halo,
            "west_inner": core[0] + halo + bank_width + channel,
            "east_inner": core[2] - halo - 2 * bank_width - channel,
            "east_outer": core[2] - halo - bank_width,
        }
        if settings.get("symbol_band") == "1":
            # One bank a column above a band that holds the symbol pair, centred
            pair = 2 * halo + 2 * symbol_width + self.number("symbol_channel")
            column_x["symbol_lo"] = (core[0] + core[2] - pair) / 2 + halo
            column_x["symbol_hi"] = column_x["symbol_lo"] + symbol_width + self.number("symbol_channel")
            row_y = {"symbol": core[1] + halo, "bank": core[1] + 3 * halo + symbol_height}
        else:
            column_x["symbol_lo"] = core[0] + 2 * halo + 2 * bank_width + channel + halo
            column_x["symbol_hi"] = self.fence[0] - halo - symbol_width
            row_y = {"south": core[1] + halo, "north": core[1] + 3 * halo + bank_height}
        plan = tcl_list(settings, "macro_plan")
        matched = set()
        for index in range(0, len(plan), 5):
            pattern, master, column, row, orient = plan[index:index + 5]
            found = [name for name, entry in macros.items()
                     if entry[0] == master and re.search(pattern, plain(name))]
            if len(found) != 1:
                self.fail(f"macros: {pattern} ({master}) matches {len(found)} placed macros")
                continue
            name = found[0]
            matched.add(name)
            _, place = macros[name]
            box = component_box(self.design, self.sizes, name)
            if place is None or place[0] not in ("FIXED", "PLACED"):
                self.fail(f"macros: {name} is not placed")
                continue
            if place[3] != ORIENTATIONS[orient]:
                self.fail(f"macros: {name} is {place[3]}, planned {ORIENTATIONS[orient]} ({orient})")
            if abs(box[0] - column_x[column]) > PLACE_TOLERANCE:
                self.fail(f"macros: {name} at x {box[0]:.3f} um, planned {column} "
                          f"at {column_x[column]:.3f} um")
            if abs(box[1] - row_y[row]) > PLACE_TOLERANCE:
                self.fail(f"macros: {name} at y {box[1]:.3f} um, planned {row} at {row_y[row]:.3f} um")
            halo_box = grow(box, halo)
            if not contains(core, halo_box):
                self.fail(f"macros: halo of {name} leaves the core")
            if self.fence is None:
                continue
            if re.search(settings["region_pattern"], plain(name)):
                if not contains(self.fence, halo_box):
                    self.fail(f"macros: halo of {name} leaves the fence")
            elif overlaps(self.fence, box):
                self.fail(f"macros: always-on {name} overlaps the fence")
        for name in set(macros) - matched:
            self.fail(f"macros: {name} has no place in the plan")

    # Port groups on their edges and segments
    def pins(self):
        if derivative(self.settings):
            self.pins_moved()
            return
        settings, core, design = self.settings, self.core, self.design
        bank_width, bank_height, _ = self.sizes["fakeram_256x128"]
        group_width = 2 * self.halo + 2 * bank_width + self.number("lane_channel")
        keepout_llx = core[2] - self.number("keepout_size")
        segments = {
            "host": (core[0] + group_width, keepout_llx),
            "line": (core[0] + group_width, self.fence[0]),
            "ring": (core[1] + 2 * (bank_height + 2 * self.halo), core[3]),
        }
        plan = tcl_list(settings, "pin_plan")
        groups = [(plan[index], plan[index + 1], settings["_tcl"].splitlist(plan[index + 2]))
                  for index in range(0, len(plan), 3)]
        for name, (shapes, place) in design.pins.items():
            port = plain(name)
            planned = [(edge, segment) for edge, segment, patterns in groups
                       if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
            if len(planned) != 1:
                self.fail(f"pins: {port} matches {len(planned)} groups of the pin plan")
                continue
            edge, segment = planned[0]
            if place is None or not shapes:
                self.fail(f"pins: {port} is not placed")
                continue
            low, high = segments[segment]
            for layer, first, second in shapes:
                index = layer_index(layer)
                if index is None or index > 7:
                    self.fail(f"pins: {port} on {layer}, above the signal layers")
                box = ((place[0] + first[0]) / design.units, (place[1] + first[1]) / design.units,
                       (place[0] + second[0]) / design.units, (place[1] + second[1]) / design.units)
                on_edge = {"top": abs(box[3] - self.die[3]) < 1e-3,
                           "bottom": abs(box[1] - self.die[1]) < 1e-3,
                           "left": abs(box[0] - self.die[0]) < 1e-3,
                           "right": abs(box[2] - self.die[2]) < 1e-3}[edge]
                along = (box[0], box[2]) if edge in ("top", "bottom") else (box[1], box[3])
                if not on_edge:
                    self.fail(f"pins: {port} at ({box[0]:.3f}, {box[1]:.3f}) is not on the {edge} edge")
                elif along[0] < low - 1e-3 or along[1] > high + 1e-3:
                    self.fail(f"pins: {port} at {along[0]:.3f} um lies outside the {segment} "
                              f"segment {low:.3f} to {high:.3f} um of the {edge} edge")

    # Port groups of a derived outline, each edge oec_top's pins moved as one
    def pins_moved(self):
        design = self.design
        plan = tcl_list(self.settings, "pin_plan")
        groups = [(plan[index], self.settings["_tcl"].splitlist(plan[index + 2]))
                  for index in range(0, len(plan), 3)]
        reference_top = max(box[3] for _, box in self.pin_positions.values())
        edges = {}
        for name, (shapes, place) in design.pins.items():
            port = plain(name)
            planned = [edge for edge, patterns in groups
                       if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
            if len(planned) != 1:
                self.fail(f"pins: {port} matches {len(planned)} groups of the pin plan")
                continue
            edge = planned[0]
            if place is None or len(shapes) != 1:
                self.fail(f"pins: {port} is not placed as one shape")
                continue
            if port not in self.pin_positions:
                self.fail(f"pins: {port} has no position in oec_top")
                continue
            reference_layer, reference = self.pin_positions[port]
            if reference[1] == 0.0:
                reference_edge = "bottom"
            elif reference[3] == reference_top:
                reference_edge = "top"
            elif reference[0] == 0.0:
                reference_edge = "left"
            else:
                reference_edge = "right"
            if reference_edge != edge:
                self.fail(f"pins: {port} is on the {reference_edge} edge in oec_top, planned {edge}")
                continue
            layer, first, second = shapes[0]
            box = ((place[0] + first[0]) / design.units, (place[1] + first[1]) / design.units,
                   (place[0] + second[0]) / design.units, (place[1] + second[1]) / design.units)
            on_edge = {"top": abs(box[3] - self.die[3]) < 1e-3,
                       "bottom": abs(box[1] - self.die[1]) < 1e-3,
                       "left": abs(box[0] - self.die[0]) < 1e-3}[edge]
            if not on_edge:
                self.fail(f"pins: {port} at ({box[0]:.3f}, {box[1]:.3f}) is not on the {edge} edge")
                continue
            if layer != reference_layer:
                self.fail(f"pins: {port} on {layer}, in oec_top on {reference_layer}")
            if not contains(self.die, box):
                self.fail(f"pins: {port} at ({box[0]:.3f}, {box[1]:.3f}) leaves the die")
            axis = 1 if edge == "left" else 0
            edges.setdefault(edge, []).append((reference[axis], box[axis], port))

        # Order and spacing along each edge
        for edge, pins in sorted(edges.items()):
            pins.sort()
            shifts = {}
            for old, new, _ in pins:
                shifts[round(new - old, 3)] = shifts.get(round(new - old, 3), 0) + 1
            shift = max(shifts, key=shifts.get)
            for (old, new, port), (next_old, next_new, next_port) in zip(pins, pins[1:]):
                if next_old > old and next_new <= new:
                    self.fail(f"pins: {port} and {next_port} on the {edge} edge are out of oec_top's order")
            moved = [port for old, new, port in pins if abs(new - old - shift) > 1e-3]
            if moved:
                self.fail(f"pins: {len(moved)} pins of the {edge} edge are not moved with the other "
                          f"{len(pins) - len(moved)} ({shift:+.3f} um), such as {moved[:3]}")
            self.notes.append(f"pins: {len(pins)} on the {edge} edge in the order of oec_top, "
                              f"moved {shift:+.3f} um")

    # Signal layers
    def signal_layers(self):
        low, high = tcl_list(self.settings, "signal_layers")
        if not (layer_index(low) >= 1 and layer_index(high) <= 7 and layer_index(low) <= layer_index(high)):
            self.fail(f"routing: signal layers {low} to {high} leave M1 to M7")
        design = self.design
        for net, layer in ([(wire[0], wire[1]) for wire in design.signal_wires]
                           + [(rect[0], rect[1]) for rect in design.signal_rects]):
            index = layer_index(layer)
            if index is None or index > 7:
                self.fail(f"routing: net {net} has a wire on {layer}")
        for net, via, point, _ in design.signal_vias:
            layers = design.vias.get(via) or design.tech_vias.get(via)
            if layers is None:
                self.fail(f"routing: via {via} of net {net} has no definition")
            elif any((layer_index(layer) or 0) > 7 for layer in layers):
                self.fail(f"routing: net {net} has a via {via} above M7")

    # Power shapes by layer
    def power_layers(self):
        design = self.design
        wire_layers = set(tcl_list(self.settings, "power_wire_layers"))
        via_layers = set(tcl_list(self.settings, "power_via_layers"))
        macro_halos = [grow(component_box(design, self.sizes, name), self.halo)
                       for name in self.macros()]
        allowed = {"M1": {"FOLLOWPIN"}, "M2": {"FOLLOWPIN"}, "M5": {"STRIPE", "RING"},
                   "M6": {"RING", "DRCFILL"}, "M8": {"STRIPE"}, "M9": {"STRIPE"}}
        counts = {}
        m9_straps = {}
        m5_straps = []
        for wire in design.special_wires:
            net, layer, width, shape = wire[:4]
            box = to_um(design, bump_map.wire_box(wire))
            counts[layer] = counts.get(layer, 0) + 1
            if layer in via_layers and shape == "DRCFILL" and max(box[2] - box[0], box[3] - box[1]) <= 2.0:
                continue
            if layer not in wire_layers:
                self.fail(f"power: {net} wire on {layer} at ({box[0]:.3f}, {box[1]:.3f})")
                continue
            if shape not in allowed[layer]:
                self.fail(f"power: {net} {shape or 'plain'} wire on {layer} at ({box[0]:.3f}, {box[1]:.3f})")
                continue
            if layer == "M6" and shape == "RING" and not any(contains(halo, box) for halo in macro_halos):
                self.fail(f"power: M6 ring side of {net} at ({box[0]:.3f}, {box[1]:.3f}) is beside no macro")
            if layer == "M6" and shape == "DRCFILL" and max(box[2] - box[0], box[3] - box[1]) > 2.0:
                self.fail(f"power: M6 fill of {net} at ({box[0]:.3f}, {box[1]:.3f}) "
                          "is longer than a via stack")
            if layer == "M9":
                m9_straps.setdefault(net, []).append(box)
            if layer == "M5" and shape == "STRIPE":
                m5_straps.append((net, box))
        # The strap pattern of a net is the commonest position modulo the pitch.
        # Straps off it are the grid's own repairs in narrow channels.
        pitch = self.number("strap_pitch")
        residues = {}
        for net, box in m5_straps:
            residue = round(((box[0] + box[2]) / 2) % pitch, 2)
            residues.setdefault(net, {}).setdefault(residue, 0)
            residues[net][residue] += 1
        off_pattern = 0
        for net, box in m5_straps:
            centre = (box[0] + box[2]) / 2
            pattern = max(residues[net], key=residues[net].get)
            distance = abs(centre % pitch - pattern)
            if min(distance, pitch - distance) > 0.02:
                off_pattern += 1
                continue
            if not any(strap[0] <= centre <= strap[2] for strap in m9_straps.get(net, [])):
                self.fail(f"power: M5 strap of {net} at x {centre:.3f} um lies under no M9 strap")
        self.notes.append(f"{off_pattern} M5 straps lie off the pattern in narrow channels")
        for net, layer, rect in design.special_rects:
            if layer not in wire_layers or layer in ("M6", "M7"):
                box = to_um(design, rect)
                self.fail(f"power: {net} rectangle on {layer} at ({box[0]:.3f}, {box[1]:.3f})")
        for layer in ("M1", "M2", "M5", "M8", "M9"):
            if not counts.get(layer):
                self.fail(f"power: no power wire on {layer}")
        self.notes.append("power wires by layer: " +
                          ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts)))

    # Scan chains of the layout against the chain plan
    def chains(self, chains):
        settings = self.settings
        plan = tcl_list(settings, "scan_chain_plan")
        kinds = {plan[index]: (plan[index + 1], plan[index + 2]) for index in range(0, len(plan), 3)}
        planned = {}
        for kind, numbers in (("core", tcl_list(settings, "scan_core_chains")),
                              ("ring", [settings["scan_ring_chain"]]),
                              ("region", [settings["scan_region_chain"]])):
            for number in filter(None, numbers):
                if kind not in kinds:
                    self.fail(f"chains: chain {number} is of kind {kind}, which the chain plan lacks")
                elif number in planned:
                    self.fail(f"chains: chain {number} is planned twice")
                else:
                    planned[number] = kinds[kind]
        for number, (clock, domain) in sorted(planned.items()):
            if number not in chains:
                self.fail(f"chains: planned chain {number} ({clock}, {domain}) is not in the layout")
            elif chains[number][:2] != (clock, domain) or chains[number][2] == 0:
                self.fail(f"chains: chain {number} is {chains[number][0]} in {chains[number][1]} "
                          f"with {chains[number][2]} flops, planned {clock} in {domain}")
        for number in sorted(set(chains) - set(planned)):
            self.fail(f"chains: chain {number} of the layout is not planned")
        domains = sorted({domain for _, domain, _ in chains.values()})
        self.notes.append(f"chains: {len(chains)} in the layout, domains {', '.join(domains)}")

    # Bump map
    def bumps(self):
        if self.fence is None:
            self.bumps_unswitched()
            return
        assigned, straddling = bump_map.assign_supplies(bump_map.bumps(self.die), self.fence)
        for _, _, x, y in straddling:
            self.fail(f"bumps: VDD pad at ({x:.1f}, {y:.1f}) straddles the fence edge")
        counts = {}
        for bump in assigned:
            counts[bump[4]] = counts.get(bump[4], 0) + 1
        for net in ("VDD", "VDD_SW", "VSS"):
            if not counts.get(net):
                self.fail(f"bumps: no {net} bump")
        self.notes.append("bumps: " + ", ".join(f"{net} {counts.get(net, 0)}"
                                                for net in ("VDD", "VDD_SW", "VSS")))

    # Every pad on VDD or VSS, fed by the M9 straps of its net
    def bumps_unswitched(self):
        assigned = bump_map.bumps(self.die)
        sources, bare = bump_map.feed_points(self.design, assigned, ("VDD", "VSS"))
        for _, _, x, y, net in bare:
            self.fail(f"bumps: {net} pad at ({x:.1f}, {y:.1f}) has no M9 strap of its net")
        counts = {net: sum(1 for bump in assigned if bump[4] == net) for net in ("VDD", "VSS")}
        for net, count in counts.items():
            if not count:
                self.fail(f"bumps: no {net} bump")
        self.notes.append(f"bumps: VDD {counts['VDD']}, VSS {counts['VSS']}, "
                          f"{sum(len(points) for points in sources.values())} feed points")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed oec_top against its floorplan")
    parser.add_argument("--def", dest="def_path", default="build/oec_top/place_detail/oec_top.def")
    parser.add_argument("--scan-def", default="build/oec_top/scan/oec_top.def",
                        help="DEF of the scan netlist at the floorplan, for utilization")
    parser.add_argument("--final-def", help="final DEF with fill and taps, for cell shapes in the keep-out")
    parser.add_argument("--known-misses", help="TOML list of cell shapes known inside the keep-out")
    parser.add_argument("--settings", default=str(SETTINGS))
    parser.add_argument("--part-settings", default=os.environ.get("PART_SETTINGS", ""),
                        help="settings of a part with a flow of its own, read after --settings")
    parser.add_argument("--pin-positions", default=str(PIN_POSITIONS),
                        help="oec_top's pins, whose order a part with a derived outline keeps")
    parser.add_argument("--chains", help="chain table of the layout (scan_chains.txt)")
    args = parser.parse_args()
    if args.known_misses and not args.final_def:
        parser.error("--known-misses needs --final-def")

    try:
        settings = read_settings(args.settings, args.part_settings)
        lefs = ([settings["tech_lef"]] + tcl_list(settings, "cell_lefs")
                + tcl_list(settings, "macro_lefs"))
        sizes = read_lef_sizes(lefs)
        tech_vias = read_lef_vias(settings["tech_lef"])
        design = bump_map.read_def(args.def_path, tech_vias)
        scan_design = bump_map.read_def(args.scan_def, tech_vias)
        checker = Checker(settings, sizes, design)
        if derivative(settings):
            checker.pin_positions = read_pin_positions(args.pin_positions)
        chains = read_chains(args.chains) if args.chains else None
        if args.final_def:
            cells = read_lef_shapes(tcl_list(settings, "cell_lefs") + tcl_list(settings, "macro_lefs"))
            layout = Layout(args.final_def)
            reason, listed = read_known_misses(args.known_misses) if args.known_misses else ("", {})
    except (OSError, tkinter.TclError, bump_map.DefError, KeyError, ValueError, IndexError,
            TypeError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 1

    checks = [lambda: checker.utilization(scan_design), checker.fence_box, checker.keepout,
              checker.macros_plan, checker.pins, checker.signal_layers,
              checker.power_layers, checker.bumps]
    if chains is not None:
        checks.append(lambda: checker.chains(chains))
    if args.final_def:
        checks.append(lambda: checker.keepout_shapes(layout, cells, reason, listed))
    else:
        checker.notes.append("keep-out shapes: no final DEF given, cell shapes not checked")
    for check in checks:
        try:
            check()
        except (KeyError, ValueError, IndexError, TypeError, bump_map.DefError) as error:
            checker.fail(f"{getattr(check, '__name__', 'check')}: could not run: {error!r}")

    if args.part_settings:
        print(f"check_floorplan: settings of {settings['design']} from {args.settings} and {args.part_settings}")
    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for miss in checker.known:
        print(f"KNOWN MISS {miss}")
    for failure in checker.failures:
        print(f"FAIL {failure}")
    checked = args.def_path + (f" and {args.final_def}" if args.final_def else "")
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failures in {checked}")
        return 1
    verb = "meet" if args.final_def else "meets"
    known = f", with {len(checker.known)} known misses" if checker.known else ""
    print(f"check_floorplan: {checked} {verb} the floorplan{known}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
