#!/usr/bin/env python3
# ============================================================================
# eco_layers.py  Routing layers and nets that an ECO changed
# ============================================================================
"""Compares the routed nets of two DEF files, the start of an ECO and its
result, and prints for each layer the wire segments that were removed and
added, the nets whose routing changed, and whether the supply nets changed.
A segment is one ROUTED or NEW statement, so a via counts with its layer.
Supply nets are compared by their wiring alone, since every new cell adds
its supply pins to them."""

import argparse
import re
import sys
from collections import defaultdict


def read_routes(path):
    nets = {}
    special = []
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("SPECIALNETS"):
                section = "special"
                continue
            if stripped.startswith("NETS"):
                section = "nets"
                continue
            if stripped.startswith("END SPECIALNETS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "special" and ("ROUTED" in stripped or stripped.startswith("NEW")):
                special.append(stripped)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = [stripped]
                else:
                    text.append(stripped)
                if stripped.endswith(";") and current is not None:
                    nets[current] = " ".join(text)
                    current = None
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return nets, special


def segments(net_text):
    found = defaultdict(set)
    for part in re.split(r"\+ ROUTED |\bNEW ", net_text)[1:]:
        part = re.split(r" \+ | ;", part)[0].strip()
        layer = part.split()[0]
        found[layer].add(part)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()
    try:
        start_nets, start_special = read_routes(args.start)
        final_nets, final_special = read_routes(args.final)
    except (OSError, ValueError) as error:
        print(f"eco_layers.py: {error}", file=sys.stderr)
        return 1

    removed = defaultdict(int)
    added = defaultdict(int)
    changed_nets = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = segments(start_nets.get(name, ""))
        after = segments(final_nets.get(name, ""))
        if before == after:
            continue
        changed_nets.append(name)
        for layer in set(before) | set(after):
            removed[layer] += len(before.get(layer, set()) - after.get(layer, set()))
            added[layer] += len(after.get(layer, set()) - before.get(layer, set()))

    print(f"eco_layers.py: {len(changed_nets)} of {len(final_nets)} nets routed differently, "
          f"{len(set(final_nets) - set(start_nets))} new, {len(set(start_nets) - set(final_nets))} gone")
    print(f"{'Layer':<8} {'Removed':>8} {'Added':>8}")
    for layer in sorted(set(removed) | set(added), key=lambda name: (len(name), name)):
        print(f"{layer:<8} {removed[layer]:>8} {added[layer]:>8}")
    print("supply wiring: " + ("unchanged" if start_special == final_special else "changed"))
    for name in changed_nets:
        print(f"net {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
