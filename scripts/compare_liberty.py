#!/usr/bin/env python3
# ============================================================================
# compare_liberty.py  Timing differences between two views of one block
# ============================================================================
"""Pairs the timing tables of two Liberty files of the same block by pin,
related pin, timing type and table, and prints each pair whose largest
difference passes a threshold, with the area and any table that only one
file has. Values are in the files' own units."""

import argparse
import re
import sys


def tables(path):
    text = open(path).read()
    area = re.search(r"^\s*area\s*:\s*([\d.]+)", text, re.MULTILINE)
    found = {}
    pin = None
    related = None
    kind = None
    current = None
    in_values = False
    for line in text.splitlines():
        if in_values:
            found[current].extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line))
            in_values = ");" not in line
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)\"?", line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*\"?(\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", line)
        if match:
            # A pin may hold two groups of one kind (early and late), kept apart by number
            current = (pin, related, kind, match.group(1), 0)
            while current in found:
                current = current[:4] + (current[4] + 1,)
            found[current] = []
            continue
        if current is not None and "values" in line:
            found[current].extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values", 1)[1]))
            in_values = ");" not in line
    if not found:
        raise ValueError(f"{path}: no timing tables")
    return (float(area.group(1)) if area else None), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold", type=float, default=0.5)
    args = parser.parse_args()
    try:
        old_area, old = tables(args.old)
        new_area, new = tables(args.new)
    except (OSError, ValueError) as error:
        print(f"compare_liberty.py: {error}", file=sys.stderr)
        return 1

    print(f"area {old_area} -> {new_area}")
    only = sorted(set(old) ^ set(new), key=str)
    for key in only:
        print(f"only in {'old' if key in old else 'new'}: {' '.join(str(part) for part in key)}")
    rows = []
    for key in sorted(set(old) & set(new), key=str):
        if len(old[key]) != len(new[key]):
            rows.append((float("inf"), key))
            continue
        worst = max((abs(a - b) for a, b in zip(old[key], new[key])), default=0.0)
        rows.append((worst, key))
    changed = [row for row in rows if row[0] >= args.threshold]
    print(f"{len(rows)} tables paired, {len(changed)} differ by {args.threshold} or more")
    for worst, key in sorted(changed, key=lambda row: -row[0]):
        pin, related, kind, table, number = key
        figure = "  shape" if worst == float("inf") else f"{worst:8.2f}"
        print(f"{figure}  {pin} from {related} {kind} {table}" + (f" ({number + 1})" if number else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
