#!/usr/bin/env python3
# ============================================================================
# pdn_moved_strap.py  Grid DEF copy with one fed strap moved
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy of a grid DEF with the strap under one bump moved by one track")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bumps", default="signoff/oec_top.bumps.toml")
    parser.add_argument("--net", default="VDD_SW")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = Path(args.def_path).read_text().splitlines(keepends=True)
    bump_map = tomllib.loads(Path(args.bumps).read_text())
    feeds = [point for point in bump_map["power"]["sources"].get(args.net, []) if point[0] == args.layer]
    if not feeds:
        print(f"pdn_moved_strap: no {args.layer} feed point of {args.net} in {args.bumps}")
        return 1

    # Database units and the vertical track step of the layer
    units = step = None
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:2] == ["TRACKS", "X"] and words[-2:] == [args.layer, ";"]:
            step = int(words[words.index("STEP") + 1])
        elif words[:1] == ["COMPONENTS"]:
            break
    if units is None or step is None:
        print(f"pdn_moved_strap: no UNITS or {args.layer} X tracks in {args.def_path}")
        return 1
    strap_x = round(feeds[0][1] * units)

    # The stripe of the net that feeds the first bump
    pattern = re.compile(rf"^(\s*(?:NEW|\+ ROUTED) {args.layer} \d+ \+ SHAPE STRIPE \( ){strap_x}( \d+ \) \( ){strap_x}( .*)$",
                         re.S)
    net = None
    inside = False
    found = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            inside = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif inside and words[:1] == ["-"]:
            net = words[1]
        elif inside and net == args.net:
            match = pattern.match(line)
            if match:
                moved = f"{match.group(1)}{strap_x + step}{match.group(2)}{strap_x + step}{match.group(3)}"
                print(f"pdn_moved_strap: {args.net} {line.strip()} -> {moved.strip()} (one track, {step} units)")
                lines[index] = moved
                found = True
                break
    if not found:
        print(f"pdn_moved_strap: no {args.layer} stripe of {args.net} at x {strap_x} in {args.def_path}")
        return 1

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
