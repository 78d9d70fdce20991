#!/usr/bin/env python3
# ============================================================================
# pin_order.py  Edge and order of signal pins against a reference DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_positions import read_pins  # noqa: E402


def read_die(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    return tuple(int(value) / scale for value in die.groups())


# A pin lies on the edge that its shape touches; the order runs west to east
# on the north and south edges and south to north on the east and west edges.
def edges(path):
    die = read_die(path)
    result = {"north": [], "south": [], "east": [], "west": []}
    for name, _layer, llx, lly, urx, ury in read_pins(path):
        if abs(ury - die[3]) < 1e-3:
            result["north"].append((llx, name))
        elif abs(lly - die[1]) < 1e-3:
            result["south"].append((llx, name))
        elif abs(llx - die[0]) < 1e-3:
            result["west"].append((lly, name))
        elif abs(urx - die[2]) < 1e-3:
            result["east"].append((lly, name))
        else:
            raise ValueError(f"{path}: pin {name} touches no edge of the die")
    return {edge: [name for _, name in sorted(pins)] for edge, pins in result.items()}


def main():
    parser = argparse.ArgumentParser(description="Compare the edge and order of every signal pin")
    parser.add_argument("--def", dest="def_path", required=True, help="layout under test")
    parser.add_argument("--reference", required=True, help="DEF whose pin order is kept")
    args = parser.parse_args()

    try:
        found = edges(args.def_path)
        wanted = edges(args.reference)
    except (OSError, ValueError) as error:
        print(f"pin_order: FAIL {error}")
        return 1

    failures = []
    for edge in wanted:
        if found[edge] == wanted[edge]:
            continue
        moved = sorted(set(found[edge]) ^ set(wanted[edge]))
        if moved:
            failures.append(f"{edge}: {len(moved)} pins on another edge, such as {moved[0]}")
        else:
            first = next(index for index, (a, b) in enumerate(zip(found[edge], wanted[edge])) if a != b)
            failures.append(f"{edge}: order differs from place {first} ({found[edge][first]} where "
                            f"{wanted[edge][first]} stands)")
    if failures:
        for failure in failures:
            print(f"pin_order: FAIL {failure}")
        return 1
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in wanted.items() if names)
    print(f"pin_order: PASS every signal pin on its edge and in its order ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
