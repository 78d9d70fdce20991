#!/usr/bin/env python3
# ============================================================================
# spare_choice.py  Spares of a metal-only patch ranked by added wire
# ============================================================================
"""For each spare line of a metal-only patch, ranks the unused spares of the
same master and domain by the wire that they would add: the growth of the
half-perimeter of every net that the spare joins, with the moved loads on
the new net. Fails if the patch names a spare that is not the first of its
ranking, or one of another domain than the nets that it joins."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import check_floorplan as floorplan  # noqa: E402
import spare_list  # noqa: E402


def read_patch(path):
    spares, moves = [], {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "spare" and len(words) >= 3:
            spares.append((words[1], dict(word.split("=", 1) for word in words[2:])))
        elif words[0] == "move" and len(words) == 3:
            moves[words[2]] = words[1]
        else:
            raise SystemExit(f"spare_choice.py: {path}:{number}: can't read '{line.strip()}'")
    return spares, moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start layout")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--count", type=int, default=3, help="candidates listed for each spare")
    args = parser.parse_args()

    settings = floorplan.read_settings(floorplan.SETTINGS)
    cells = spare_list.read_lef_cells(spare_list.default_lefs())
    layout = spare_list.read_def(args.def_path)
    checker = spare_list.SpareList(layout, cells, settings["spare_prefix"], settings["region_name"])
    units = layout.units

    def centre(name):
        master, place = layout.components[name]
        width, height = cells[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return place[0] / units + width / 2, place[1] / units + height / 2

    def points(net):
        return [centre(name) for name, _ in layout.net_pins[net] if name != "PIN"]

    def half_perimeter(places):
        xs, ys = [x for x, _ in places], [y for _, y in places]
        return (max(xs) - min(xs)) + (max(ys) - min(ys)) if places else 0.0

    spares, moves = read_patch(args.patch)
    used = {name for name, _ in spares}
    failures = []

    # A new net is driven by the spare whose output names it, and read by the
    # spares whose inputs name it and by the loads moved onto it
    drivers, readers = {}, {}
    for name, pins in spares:
        outputs = spare_list.outputs_of(cells[layout.components[name][0]])
        for pin, reference in pins.items():
            if reference.startswith("new:"):
                (drivers if pin in outputs else readers.setdefault(reference, {}))[reference if pin in outputs
                                                                                 else name] = name

    for name, pins in spares:
        master = layout.components[name][0]
        outputs = spare_list.outputs_of(cells[master])
        joined = {reference.split(":", 1)[1] for reference in pins.values() if reference.startswith("net:")}
        fixed = [centre(drivers[reference]) for pin, reference in pins.items()
                 if reference.startswith("new:") and pin not in outputs and reference in drivers]
        new_nets = [reference for pin, reference in pins.items() if reference.startswith("new:") and pin in outputs]
        loads = []
        for reference in new_nets:
            loads += [centre(reader) for reader in readers.get(reference, {})]
            source = moves.get(reference)
            if source is None and reference not in readers:
                failures.append(f"{name}: nothing reads {reference}")
                continue
            if source is None:
                continue
            net = source.split(":", 1)[1]
            loads += [centre(load) for load, pin in layout.net_pins[net]
                      if load != "PIN" and pin in spare_list.inputs_of(cells[layout.components[load][0]])]
        domains = {checker.domain(load) for net in joined for load, _ in layout.net_pins[net] if load != "PIN"}
        candidates = []
        for other, (other_master, place) in layout.components.items():
            if other_master != master or not other.startswith(settings["spare_prefix"]) or place is None:
                continue
            if other in used and other != name:
                continue
            if checker.domain(other) not in domains:
                continue
            here = centre(other)
            added = sum(half_perimeter(points(net) + [here]) - half_perimeter(points(net)) for net in joined)
            added += sum(half_perimeter([point, here]) for point in fixed)
            added += half_perimeter(loads + [here])
            reach = max(abs(here[0] - x) + abs(here[1] - y) for x, y in loads) if loads else 0.0
            candidates.append((added, other, here, reach))
        candidates.sort()
        print(f"{name} ({master}, {checker.domain(name)}) joins {', '.join(sorted(joined)) or 'no start net'}"
              f"{' and ' + str(len(fixed)) + ' patch spares' if fixed else ''}, and drives {len(loads)} loads")
        for rank, (added, other, here, reach) in enumerate(candidates[:args.count], 1):
            mark = "  <- patch" if other == name else ""
            print(f"  {rank}. {other:<22} at ({here[0]:7.2f}, {here[1]:7.2f})  added wire {added:6.1f} um  "
                  f"farthest load {reach:5.1f} um{mark}")
        if not candidates or candidates[0][1] != name:
            failures.append(f"{name} is not the spare that adds the least wire")
        if checker.domain(name) not in domains or len(domains) != 1:
            failures.append(f"{name} of {checker.domain(name)} joins nets of {sorted(domains)}")
    for failure in failures:
        print(f"FAIL spare_choice: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
