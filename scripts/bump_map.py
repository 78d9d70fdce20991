#!/usr/bin/env python3
# ============================================================================
# bump_map.py  Bump map and M9 feed points of oec_top
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

BUMP_PITCH = 40.0
BUMP_ORIGIN = (20.0, 20.0)
PAD_SIZE = 16.0
FEED_LAYER = "M9"
DEFAULT_DEF = "build/oec_top/pdn/oec_top.def"
DEFAULT_OUTPUT = "signoff/oec_top.bumps.toml"


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
class DefError(Exception):
    pass


class Design:
    """The parts of a DEF that the floorplan checks read, in database units."""

    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = {}
        self.groups = {}
        self.special_wires = []
        self.special_rects = []
        self.special_vias = []
        self.signal_wires = []
        self.signal_rects = []
        self.signal_vias = []
        self.vias = {}
        self.tech_vias = {}


def _statements(tokens, start, section):
    """Yield the token lists of '- ... ;' statements up to END section."""
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == section:
            return
        if token != "-":
            raise DefError(f"unexpected token {token!r} in {section}")
        end = index + 1
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise DefError(f"unterminated statement in {section}")
        yield tokens[index + 1:end]
        index = end + 1
    raise DefError(f"no END {section}")


def _section_end(tokens, start, section):
    index = start
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == section:
            return index + 2
        index += 1
    raise DefError(f"no END {section}")


def _points(tokens, index, last=(None, None)):
    """Read '( x y )' groups from index, with '*' for a repeated value."""
    points = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        point = []
        for axis in range(2):
            value = values[axis]
            if value == "*":
                if last[axis] is None:
                    raise DefError("'*' without a previous point")
                point.append(last[axis])
            else:
                point.append(int(value))
        last = point
        points.append(tuple(point))
        index = close + 1
    return points, index


def _routing(design, tokens, net, special):
    """Split a net's routing into wires, rectangles and vias."""
    wires = design.special_wires if special else design.signal_wires
    rects = design.special_rects if special else design.signal_rects
    vias = design.special_vias if special else design.signal_vias
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 2 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            points, index = _points(tokens, index + 3)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            rects.append((net, layer, (min(xs), min(ys), max(xs), max(ys))))
            continue
        if token not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        width = 0
        shape = ""
        if special:
            width = int(tokens[index])
            index += 1
        while (index + 1 < len(tokens) and tokens[index] == "+"
               and tokens[index + 1] in ("SHAPE", "MASK", "STYLE")):
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        if index < len(tokens) and tokens[index] == "TAPER":
            index += 1
        elif index < len(tokens) and tokens[index] == "TAPERRULE":
            index += 2
        last = None
        while index < len(tokens) and tokens[index] == "(":
            points, index = _points(tokens, index, last or (None, None))
            chain = ([last] if last else []) + points
            for first, second in zip(chain, chain[1:]):
                wires.append((net, layer, width, shape, first, second))
            last = chain[-1] if chain else None
            if index < len(tokens) and tokens[index] in ("RECT", "VIRTUAL"):
                # A patch or a virtual point after a point of a path
                index = tokens.index(")", index) + 1
            elif index < len(tokens) and tokens[index] not in ("NEW", "+", "(") and points:
                via = tokens[index]
                vias.append((net, via, points[-1], shape))
                index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    index += 6
                # A path goes on from a via on the via's other metal
                metals = [name for name in design.vias.get(via) or design.tech_vias.get(via, ())
                          if re.fullmatch(r"M\d+", name) and name != layer]
                layer = metals[0] if metals else "?"


def read_def(path, tech_vias=None):
    """Read a DEF; tech_vias gives the layers of the technology's own vias."""
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.split()
    design = Design()
    design.tech_vias = tech_vias or {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            design.units = int(tokens[index + 3])
            index += 5
        elif token == "DIEAREA":
            points, index = _points(tokens, index + 1)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif token == "ROW":
            x, y = int(tokens[index + 3]), int(tokens[index + 4])
            count = int(tokens[index + 7])
            step = int(tokens[index + 11])
            site = tokens[index + 2]
            design.rows.append((tokens[index + 1], site, x, y, count, step))
            index = tokens.index(";", index) + 1
        elif token in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "REGIONS",
                       "GROUPS", "SPECIALNETS", "NETS") and tokens[index + 2] == ";":
            section = token
            start = index + 3
            for statement in _statements(tokens, start, section):
                _read_statement(design, section, statement)
            index = _section_end(tokens, start, section)
        else:
            index += 1
    if design.units is None or design.die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    return design


def _read_statement(design, section, statement):
    name = statement[0]
    if section == "VIAS":
        layers = set()
        for position, token in enumerate(statement):
            if token == "LAYERS":
                layers.update(statement[position + 1:position + 4])
            elif token in ("RECT", "POLYGON"):
                layers.add(statement[position + 1])
        design.vias[name] = layers
    elif section == "COMPONENTS":
        master = statement[1]
        place = None
        for position, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y = int(statement[position + 2]), int(statement[position + 3])
                place = (token, x, y, statement[position + 5])
        design.components[name] = (master, place)
    elif section == "PINS":
        boxes = []
        layer = None
        place = None
        for position, token in enumerate(statement):
            if token == "LAYER":
                layer = statement[position + 1]
                points, _ = _points(statement, position + 2)
                boxes.append((layer, points[0], points[1]))
            elif token in ("PLACED", "FIXED"):
                place = (int(statement[position + 2]), int(statement[position + 3]),
                         statement[position + 5])
        design.pins[name] = (boxes, place)
    elif section == "BLOCKAGES":
        kind = statement[0]
        layer = statement[1] if kind == "LAYER" else None
        position = statement.index("RECT")
        points, _ = _points(statement, position + 1)
        design.blockages.append((kind, layer, points[0], points[1]))
    elif section == "REGIONS":
        points, position = _points(statement, 1)
        kind = statement[statement.index("TYPE") + 1] if "TYPE" in statement else None
        design.regions[name] = (points, kind)
    elif section == "GROUPS":
        members = []
        for token in statement[1:]:
            if token == "+":
                break
            members.append(token)
        region = statement[statement.index("REGION") + 1] if "REGION" in statement else None
        design.groups[name] = (members, region)
    elif section == "SPECIALNETS":
        _routing(design, statement, name, special=True)
    elif section == "NETS":
        _routing(design, statement, name, special=False)


def wire_box(wire):
    """Rectangle of a special wire segment, flush at its ends."""
    _, _, width, _, (x1, y1), (x2, y2) = wire
    half = width // 2
    if y1 == y2:
        return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    raise DefError(f"diagonal wire {wire}")


# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
def fence_box(design, region_name):
    if region_name not in design.regions:
        raise DefError(f"no region {region_name} in the DEF")
    points, _ = design.regions[region_name]
    if len(points) != 2:
        raise DefError(f"region {region_name} is not one rectangle")
    scale = design.units
    (x1, y1), (x2, y2) = points
    return (x1 / scale, y1 / scale, x2 / scale, y2 / scale)


def bumps(die_um):
    """Bumps whose pads lie wholly on the die, as (column, row, x, y, net)."""
    x0, y0 = BUMP_ORIGIN
    half = PAD_SIZE / 2.0
    result = []
    columns = int(math.floor((die_um[2] - x0 - half) / BUMP_PITCH)) + 1
    rows = int(math.floor((die_um[3] - y0 - half) / BUMP_PITCH)) + 1
    for column in range(columns):
        for row in range(rows):
            x = x0 + column * BUMP_PITCH
            y = y0 + row * BUMP_PITCH
            if x - half < die_um[0] or y - half < die_um[1]:
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            result.append((column, row, x, y, net))
    return result


def assign_supplies(bump_list, fence):
    """Give VDD_SW to VDD pads wholly over the fence; list straddling pads."""
    half = PAD_SIZE / 2.0
    assigned = []
    straddling = []
    for column, row, x, y, net in bump_list:
        pad = (x - half, y - half, x + half, y + half)
        inside = (pad[0] >= fence[0] and pad[2] <= fence[2]
                  and pad[1] >= fence[1] and pad[3] <= fence[3])
        overlaps = (pad[0] < fence[2] and pad[2] > fence[0]
                    and pad[1] < fence[3] and pad[3] > fence[1])
        if net == "VDD" and inside:
            net = "VDD_SW"
        elif net == "VDD" and overlaps:
            straddling.append((column, row, x, y))
        assigned.append((column, row, x, y, net))
    return assigned, straddling


def feed_points(design, bump_list, nets):
    """Points on the M9 straps of each pad's net, one per strap under the pad."""
    scale = design.units
    half = PAD_SIZE / 2.0
    straps = {}
    for wire in design.special_wires:
        net, layer = wire[0], wire[1]
        if layer != FEED_LAYER:
            continue
        box = [value / scale for value in wire_box(wire)]
        straps.setdefault(net, []).append(box)
    sources = {net: [] for net in nets}
    bare = []
    for column, row, x, y, net in bump_list:
        points = []
        for box in straps.get(net, []):
            centre = (box[0] + box[2]) / 2.0
            if x - half <= centre <= x + half and box[1] <= y <= box[3]:
                points.append((round(centre, 3), round(y, 3)))
        if not points:
            bare.append((column, row, x, y, net))
        sources[net].extend(sorted(set(points)))
    return sources, bare


def write_toml(path, sources, def_path):
    lines = [f"# Generated by scripts/bump_map.py from {def_path}; do not edit.",
             "# Feed points on the M9 straps under each 16 um bump pad, in um.",
             "",
             "[power]"]
    for net in sources:
        entries = ", ".join(f'["{FEED_LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        lines.append(f"sources.{net} = [{entries}]")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Bump map and M9 feed points")
    parser.add_argument("--def", dest="def_path", default=DEFAULT_DEF)
    parser.add_argument("--region", default="PD_BANKHI")
    parser.add_argument("--no-region", action="store_true",
                        help="a part without a switched region: every pad on VDD or VSS")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        die = tuple(value / design.units for value in design.die)
        fence = None if args.no_region else fence_box(design, args.region)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"bump_map: cannot read {args.def_path}: {error}")
        return 1

    nets = ("VDD", "VSS") if fence is None else ("VDD", "VDD_SW", "VSS")
    if fence is None:
        assigned, straddling = bumps(die), []
    else:
        assigned, straddling = assign_supplies(bumps(die), fence)
    failures = [f"bump_map: VDD pad at ({x:.1f}, {y:.1f}) straddles the fence edge"
                for _, _, x, y in straddling]
    sources, bare = feed_points(design, assigned, nets)
    failures += [f"bump_map: {net} pad at ({x:.1f}, {y:.1f}) has no {FEED_LAYER} strap of its net"
                 for _, _, x, y, net in bare]
    for net in nets:
        if not sources[net]:
            failures.append(f"bump_map: no feed point for {net}")
    if failures:
        print("\n".join(failures))
        return 1

    write_toml(args.output, sources, args.def_path)
    counts = {net: sum(1 for bump in assigned if bump[4] == net) for net in sources}
    print(f"bump_map: {len(assigned)} bumps ("
          + ", ".join(f"{net} {counts[net]}" for net in nets)
          + f"), {sum(len(points) for points in sources.values())} feed points "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
