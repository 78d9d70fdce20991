#!/usr/bin/env python3
# ============================================================================
# lef_moved_pin.py  LEF copy with one pin shape one track off
# ============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"


def routing_track(tech_path, layer):
    """Pitch and preferred direction of a routing layer in the technology LEF."""
    pitch = direction = None
    inside = False
    for line in Path(tech_path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:2] == ["END", layer]:
            break
        elif inside and words[:1] == ["PITCH"] and pitch is None:
            pitch = Decimal(words[1])
        elif inside and words[:1] == ["DIRECTION"] and direction is None:
            direction = words[1]
    if pitch is None or direction not in ("VERTICAL", "HORIZONTAL"):
        raise ValueError(f"no pitch or direction of {layer} in {tech_path}")
    return pitch, direction


def main():
    parser = argparse.ArgumentParser(description="Copy of a LEF with the first shape of one pin moved by one track")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tech", default=str(TECH_LEF))
    which = parser.add_mutually_exclusive_group(required=True)
    which.add_argument("--pin", help="pin name")
    which.add_argument("--use", help="first pin of this USE (SIGNAL, POWER, GROUND)")
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines(keepends=True)

    # Pin and its first rectangle
    pin = layer = None
    target = None
    use_ok = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, layer, use_ok = words[1], None, args.use is None
            continue
        if pin is None:
            continue
        if words[:2] == ["END", pin]:
            pin = None
        elif words[:1] == ["USE"] and args.use:
            use_ok = words[1] == args.use
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and use_ok and (args.pin is None or pin == args.pin):
            target = (index, pin, layer)
            break
    if target is None:
        print(f"lef_moved_pin: no RECT of pin {args.pin or 'with USE ' + args.use} in {args.lef}")
        return 1
    index, pin, layer = target

    # One track across the layer's direction
    try:
        pitch, direction = routing_track(args.tech, layer)
    except (OSError, ValueError) as error:
        print(f"lef_moved_pin: {error}")
        return 1
    match = re.match(r"(\s*RECT\s+(?:MASK \d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", lines[index])
    if not match:
        print(f"lef_moved_pin: cannot read line {index + 1}: {lines[index].strip()}")
        return 1
    x1, y1, x2, y2 = (Decimal(value) for value in match.groups()[1:])
    if direction == "VERTICAL":
        x1, x2 = x1 + pitch, x2 + pitch
    else:
        y1, y2 = y1 + pitch, y2 + pitch
    moved = f"{match.group(1)}{x1} {y1} {x2} {y2} ;\n"
    print(f"lef_moved_pin: pin {pin} {layer} {lines[index].strip()} -> {moved.strip()} "
          f"(one {direction.lower()} track, {pitch} um)")
    lines[index] = moved

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
