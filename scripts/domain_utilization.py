#!/usr/bin/env python3
# ============================================================================
# domain_utilization.py  Utilization of the always-on core and the fence
# ============================================================================

import argparse
import sys
import tkinter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bump_map  # noqa: E402
import check_floorplan as floorplan  # noqa: E402


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap_area(first, second):
    return box_area((max(first[0], second[0]), max(first[1], second[1]),
                     min(first[2], second[2]), min(first[3], second[3])))


def domain_figures(settings, sizes, spacers, design):
    margin = float(settings["core_margin"])
    keepout_size = float(settings["keepout_size"])
    die = floorplan.to_um(design, design.die)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    keepout = (core[2] - keepout_size, core[3] - keepout_size, core[2], core[3])

    # Fill and decap cells are spacers and count as free area
    domains = {
        "always-on": {"area": box_area(core) - box_area(keepout),
                      "cells": 0.0, "macros": 0.0, "count": 0, "spacers": 0.0},
    }

    # A part without a switched region has the always-on domain alone
    region = settings["region_name"]
    if region:
        fence = bump_map.fence_box(design, region)
        domains["always-on"]["area"] -= box_area(fence) - overlap_area(fence, keepout)
        domains[region] = {"area": box_area(fence), "cells": 0.0, "macros": 0.0, "count": 0, "spacers": 0.0}
    missing = set()
    for name, (master, place) in design.components.items():
        if master not in sizes:
            missing.add(master)
            continue
        box = floorplan.component_box(design, sizes, name)
        if box is None:
            raise ValueError(f"{name} is not placed")
        width, height, kind = sizes[master]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        inside = region and fence[0] <= centre[0] <= fence[2] and fence[1] <= centre[1] <= fence[3]
        entry = domains[region if inside else "always-on"]
        if kind == "BLOCK":
            entry["macros"] += width * height
        elif master in spacers:
            entry["spacers"] += width * height
        else:
            entry["cells"] += width * height
            entry["count"] += 1
    if missing:
        raise ValueError(f"no LEF size for {sorted(missing)[:5]}")
    return domains


def read_spacers(paths):
    """Masters whose LEF class is CORE SPACER."""
    names = set()
    for path in paths:
        with open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:3] == ["CLASS", "CORE", "SPACER"]:
                    names.add(name)
    return names


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Utilization of each power domain of oec_top")
    parser.add_argument("--def", dest="def_path", default="build/oec_top/final/oec_top.def")
    parser.add_argument("--settings", default=str(floorplan.SETTINGS))
    args = parser.parse_args()

    try:
        settings = floorplan.read_settings(args.settings)
        lefs = floorplan.tcl_list(settings, "cell_lefs") + floorplan.tcl_list(settings, "macro_lefs")
        sizes = floorplan.read_lef_sizes([settings["tech_lef"]] + lefs)
        spacers = read_spacers(floorplan.tcl_list(settings, "cell_lefs"))
        if not spacers:
            raise ValueError("no spacer cell found in the cell LEFs")
        design = bump_map.read_def(args.def_path, floorplan.read_lef_vias(settings["tech_lef"]))
        domains = domain_figures(settings, sizes, spacers, design)
    except (OSError, tkinter.TclError, bump_map.DefError, KeyError, ValueError, IndexError) as error:
        print(f"domain_utilization: cannot run: {error}")
        return 1

    print(f"Utilization by power domain in {args.def_path} (um2)\n")
    print(f"{'Domain':<11} {'Area':>9} {'Cells':>7} {'Cell area':>10} {'Macros':>9} "
          f"{'Cells %':>8} {'Total %':>8}")
    for name, entry in domains.items():
        if entry["area"] <= 0:
            print(f"domain_utilization: {name} has no area")
            return 1
        cells = 100 * entry["cells"] / entry["area"]
        total = 100 * (entry["cells"] + entry["macros"]) / entry["area"]
        print(f"{name:<11} {entry['area']:9.1f} {entry['count']:7d} {entry['cells']:10.1f} "
              f"{entry['macros']:9.1f} {cells:8.1f} {total:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
