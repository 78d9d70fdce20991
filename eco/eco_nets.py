#!/usr/bin/env python3
# ============================================================================
# eco_nets.py  Nets of a layout netlist that carry named RTL signals
# ============================================================================
"""Finds, for each named signal of a reference netlist read from the RTL, the
nets of the layout netlist whose simulated signature is the same or its
complement. The cut points are shared by name, as in eco_diff.py. A match is
a candidate only: the patch that uses it is proved by the equivalence checks."""

import argparse
import json
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_diff import MASK, Netlist, compile_function, cut_generator, plain_name, read_liberty, read_slots  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="layout netlist as JSON")
    parser.add_argument("--reference", required=True, help="netlist read from the RTL, as JSON")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--signal", action="append", required=True,
                        help="reference net name, a regular expression over bit names")
    parser.add_argument("--top", default="oec_top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slots", help="file of slots, one a line: 'REGEX=0;REGEX=1' holds those cut points")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for master in library.values():
        master["compiled"] = {pin: compile_function(function)
                              for pin, (direction, function) in master["pins"].items()
                              if direction == "output" and function}
    start = Netlist(args.start, library, args.top)
    reference = Netlist(args.reference, library, args.top)
    if start.unknown or reference.unknown:
        raise SystemExit(f"eco_nets.py: cells without a model: {sorted(start.unknown | reference.unknown)}")
    reference.register_names = {plain_name(name) for name in start.cells
                                if start.cells[name]["connections"] and start.is_cut(name)}

    cut_values, drawn = cut_generator(args.seed, read_slots(args.slots))

    # Reference signals first, so that the cut points they need are drawn
    wanted = []
    for pattern in args.signal:
        hits = sorted({(label, bit) for bit, labels in reference.aliases.items()
                       for label in labels if re.fullmatch(pattern, label)})
        if not hits:
            raise SystemExit(f"eco_nets.py: no reference net matches {pattern}")
        wanted.extend(hits)
    signatures = {label: reference.value(bit, cut_values) for label, bit in wanted}
    reference_cuts = set(drawn)

    start_cuts = set()

    def start_cut_values(key):
        start_cuts.add(key)
        return cut_values(key)

    by_signature = {}
    for bit in start.driver:
        if isinstance(bit, str):
            continue
        by_signature.setdefault(start.value(bit, start_cut_values), []).append(bit)
    missing_cuts = sorted(reference_cuts - start_cuts)

    with open(args.out, "w") as out:
        out.write(f"# nets of {args.start} that carry signals of {args.reference}\n")
        for key in missing_cuts:
            out.write(f"# cut point of the reference that the layout netlist lacks: {key}\n")
        out.write("# signal  polarity  net  driver  loads\n")
        found = 0
        for label, _ in wanted:
            signature = signatures[label]
            rows = []
            for polarity, key in (("same", signature), ("inverted", ~signature & MASK)):
                for bit in by_signature.get(key, []):
                    source = start.driver[bit]
                    driver = "port" if source[0] == "port" else f"{source[1]}:{start.cells[source[1]]['type'].split('#')[0]}"
                    rows.append(f"{label}  {polarity}  {start.names[bit]}  {driver}  {len(start.loads[bit])}")
            if signature in (0, MASK):
                rows = [f"{label}  constant  -  -  -"]
            if not rows:
                rows = [f"{label}  none  -  -  -"]
            else:
                found += 1
            out.write("\n".join(rows) + "\n")
    print(f"eco_nets.py: {found} of {len(wanted)} signals found in the layout netlist, "
          f"{len(reference_cuts)} cut points drawn, {len(missing_cuts)} not in the layout netlist; see {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
