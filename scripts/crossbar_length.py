#!/usr/bin/env python3
# ============================================================================
# crossbar_length.py  Routed wire length of the bank crossbar in a DEF
# ============================================================================

import argparse
import re
import sys

# A crossbar net joins a data pin of a bank lane (its registers or macro) to
# logic outside the lanes, in either direction. Clock and scan wiring is not
# counted.
LANE = re.compile(r"^(u_bank_region\.)?u_lane\d\.")
TEST_PINS = {"SI", "SE", "CLK"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def path_length(text):
    """Manhattan length of the points of one routed path, in DEF units."""
    length = 0
    last = None
    for x, y in POINT.findall(text):
        if last is None:
            last = (int(x), int(y))
            continue
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        length += abs(point[0] - last[0]) + abs(point[1] - last[1])
        last = point
    return length


def main():
    parser = argparse.ArgumentParser(description="Routed length of the nets between the bank lanes and the rest")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_path).read()
    except OSError as error:
        print(f"crossbar_length: FAIL {error}")
        return 1
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        print(f"crossbar_length: FAIL {args.def_path} has no UNITS or NETS section")
        return 1
    scale = int(units.group(1))

    nets = 0
    length = 0
    unrouted = 0
    for record in section.group(2).split(";\n"):
        if not record.strip():
            continue
        head, _, routing = record.partition("+ ROUTED")
        if "+ USE SIGNAL" not in record:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if inst != "PIN"]
        lane = [inst for inst, pin in pins if LANE.match(inst) and pin not in TEST_PINS]
        if not lane or all(LANE.match(inst) for inst, _ in pins):
            continue
        nets += 1
        if not routing:
            unrouted += 1
            continue
        for path in re.split(r"\bNEW\b", routing):
            length += path_length(path)
    if nets == 0:
        print(f"crossbar_length: FAIL no net joins a bank lane to other logic in {args.def_path}")
        return 1
    if unrouted:
        print(f"crossbar_length: FAIL {unrouted} crossbar nets are not routed")
        return 1
    print(f"crossbar_length: {nets} nets, {length / scale:.0f} um routed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
