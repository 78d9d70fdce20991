#!/usr/bin/env python3
# ============================================================================
# leakage_domains.py  Sign-off power of each mode by power domain
# ============================================================================

import argparse
import json
import math
import re
import sys
import tkinter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bump_map  # noqa: E402
import check_floorplan as floorplan  # noqa: E402
import upf_domains  # noqa: E402

PHYSICAL = "physical"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal_w", "switching_w", "leakage_w")
REPORT_FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
OFF_MODES = ("func_off",)
SECTIONS = ("REGIONS", "COMPONENTS", "SPECIALNETS")
LIBRARY_CORNER = re.compile(r"_(SS|TT|FF)_nldm")
LOG_TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
REPORT_RUN = re.compile(r"mode (\S+), corner (\S+)$")
DEF_ESCAPE = re.compile(r"\\(.)")
RELATIVE = 1e-6


class CheckError(Exception):
    pass


def plain(name):
    return DEF_ESCAPE.sub(r"\1", name)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def agrees(value, reference):
    return abs(value - reference) <= RELATIVE * max(abs(reference), 1e-6)


# ----------------------------------------------------------------------------
# Final DEF
# ----------------------------------------------------------------------------
def points_of(tokens):
    points = []
    for index, token in enumerate(tokens):
        if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
    return points


def store_statement(design, supplies, section, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"{where}: unparsed {section} statement: {' '.join(tokens[:6])}")
    name = tokens[1]
    if section == "REGIONS":
        kind = tokens[tokens.index("TYPE") + 1] if "TYPE" in tokens else None
        design.regions[name] = (points_of(tokens), kind)
    elif section == "COMPONENTS":
        if len(tokens) < 3:
            raise CheckError(f"{where}: unparsed component {name}")
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        design.components[plain(name)] = (tokens[2], place)
    else:
        for index in range(2, len(tokens) - 3, 4):
            instance, pin = tokens[index + 1], tokens[index + 2]
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise CheckError(f"{where}: unparsed connection of {name}")
            if pin != "VDD" or instance == "*":
                continue
            instance = plain(instance)
            if supplies.get(instance, name) != name:
                raise CheckError(f"{where}: VDD of {instance} on both {supplies[instance]} and {name}")
            supplies[instance] = name


def read_layout(path):
    """Units, regions and placement of a DEF, and the net of every VDD pin."""
    design = bump_map.Design()
    supplies = {}
    section = None
    declared = None
    tokens = []
    routing = False
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design.units = int(words[3])
                elif words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared = int(words[1]) if section == "COMPONENTS" else declared
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise CheckError(f"{path}:{number}: {section} statement not closed")
                section = None
                continue

            # Only the connections of a supply net are kept, not its routing
            for word in words:
                if word == ";":
                    store_statement(design, supplies, section, tokens, f"{path}:{number}")
                    tokens = []
                    routing = False
                elif section == "SPECIALNETS" and (routing or (word == "+" and tokens)):
                    routing = True
                else:
                    tokens.append(word)

    if design.units is None or declared is None:
        raise CheckError(f"{path}: no UNITS or COMPONENTS section")
    if len(design.components) != declared:
        raise CheckError(f"{path}: {declared} components declared, {len(design.components)} read")
    return design, supplies


# ----------------------------------------------------------------------------
# Domain of every instance
# ----------------------------------------------------------------------------
def domain_map(design, supplies, sizes, settings, intent):
    """Domain and macro flag of every component, by the UPF. Fill and taps are
    physical cells of no domain."""
    region = intent.switched()
    hierarchy = re.compile(settings["region_pattern"].split("|")[0])
    physical = set(floorplan.tcl_list(settings, "netlist_removed_cells"))

    domains = {}
    problems = []
    for name, (master, place) in design.components.items():
        if master not in sizes:
            problems.append(f"{name} maps to no domain: no LEF size for {master}")
            continue
        if place is None:
            problems.append(f"{name} maps to no domain: not placed")
            continue
        if master in physical:
            if name in intent.members:
                problems.append(f"{name} ({master}) is physical only but listed in {intent.members[name]}")
            domains[name] = (PHYSICAL, False, False)
            continue
        domain = intent.domain_of(name)

        # The supply of the VDD pin must be the power net of the domain
        supply = supplies.get(name)
        if supply is not None and supply != intent.power_of(domain):
            problems.append(f"{name} is in {domain} but its VDD pin is on {supply}")
        if hierarchy.search(name) and domain != region:
            problems.append(f"{name} is under the hierarchy of {region} but in {domain}")
        domains[name] = (domain, sizes[master][2] == "BLOCK", bool(hierarchy.search(name)))

    missing = sorted(name for name in intent.members if name not in design.components)
    if missing:
        problems.append(f"{len(missing)} elements of {intent.path} are no component, the first {missing[0]}")
    return domains, problems


# ----------------------------------------------------------------------------
# Sign-off power outputs
# ----------------------------------------------------------------------------
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise CheckError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise CheckError(f"{path}: missing column {', '.join(missing)}")
    if len(set(header)) != len(header):
        raise CheckError(f"{path}: a column is named twice: {lines[0]}")
    position = {column: header.index(column) for column in COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            values = [float(fields[position[column]]) for column in PARTS + ("total_w",)]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:120]}")
        name = fields[position["instance"]]
        if name in rows:
            raise CheckError(f"{path}:{number}: {name} listed twice")
        if abs(values[3] - sum(values[:3])) > RELATIVE * max(abs(values[3]), 1e-6):
            raise CheckError(f"{path}:{number}: total_w of {name} is not the sum of its parts")
        rows[name] = (fields[position["cell"]], values[:3])
    return rows


def run_facts(folder):
    """Corner, mode and reference totals (mW) of one power run."""
    log = read_text(folder / "power.log")
    if "SCRIPT FINISHED" not in log or re.search(r"^Error", log, re.M):
        raise CheckError(f"{folder / 'power.log'}: the power run did not finish")
    corners = set(LIBRARY_CORNER.findall(log))
    source = "power.log"
    if not corners:
        corners = set(LIBRARY_CORNER.findall(read_text(folder / "power.tcl")))
        source = "power.tcl"
    if len(corners) != 1:
        raise CheckError(f"{folder}: libraries of {len(corners)} corners ({', '.join(sorted(corners))})")
    corner = corners.pop()

    references = []
    for match in LOG_TOTAL.finditer(log):
        references.append(("power.log", [float(value) * 1e3 for value in match.groups()[:3]]))

    report_path = folder.parent / "report.json"
    try:
        power = json.loads(read_text(report_path))["checks"]["power"]
        figures = [float(power["figures"][name]["value"]) for name in REPORT_FIGURES]
        text = next(item["text"] for item in power["items"] if item["name"] == "total")
    except (json.JSONDecodeError, KeyError, TypeError, ValueError, StopIteration) as error:
        raise CheckError(f"{report_path}: no power figures ({error})")
    match = REPORT_RUN.search(text)
    if not match:
        raise CheckError(f"{report_path}: no mode and corner in '{text}'")
    mode, report_corner = match.groups()
    if report_corner != corner:
        raise CheckError(f"{folder}: {source} names corner {corner}, the report {report_corner}")
    references.append(("report.json", figures))
    return corner, source, mode, references


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def power_table(rows, domains, always_on, region):
    """Instance count and internal, switching, leakage (W) by domain and part."""
    table = {(domain, part): [0, 0.0, 0.0, 0.0]
             for domain in (always_on, region, PHYSICAL) for part in ("cells", "macros")}
    outside = [0, 0.0]
    problems = []
    for name, (cell, values) in rows.items():
        if name not in domains:
            problems.append(f"{name} ({cell}) maps to no domain")
            continue
        domain, macro, under = domains[name]
        entry = table[(domain, "macros" if macro else "cells")]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
        if domain == region and not under:
            outside[0] += 1
            outside[1] += values[2]
    return table, outside, problems


def print_table(table, always_on, region):
    print(f"{'Domain':<10} {'Part':<7} {'Instances':>9} {'Internal':>9} {'Switching':>9} "
          f"{'Leakage':>9} {'Total':>9}")

    def line(domain, part, entry):
        print(f"{domain:<10} {part:<7} {entry[0]:>9} "
              + " ".join(f"{value * 1e3:>9.4f}" for value in entry[1:] + [sum(entry[1:])]))

    total = [0, 0.0, 0.0, 0.0]
    for domain in (always_on, region):
        both = [0, 0.0, 0.0, 0.0]
        for part in ("cells", "macros"):
            entry = table[(domain, part)]
            line(domain, part, entry)
            both = [a + b for a, b in zip(both, entry)]
        line(domain, "all", both)
        total = [a + b for a, b in zip(total, both)]

    # Fill and taps, in no domain
    entry = table[(PHYSICAL, "cells")]
    line(PHYSICAL, "cells", entry)
    total = [a + b for a, b in zip(total, entry)]
    line("total", "", total)
    return total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def check_folder(folder, def_path, settings, sizes, layouts, intent):
    always_on, region = intent.default, intent.switched()
    corner, source, mode, references = run_facts(folder)
    rows = read_instances(folder / "instances.tsv")

    def_path = Path(def_path) if def_path else folder.parent / "layout" / "final.def"
    if def_path not in layouts:
        design, supplies = read_layout(def_path)
        layouts[def_path] = (domain_map(design, supplies, sizes, settings, intent), len(design.components),
                             len(design.components) - len(supplies))
    (domains, problems), placed, unsupplied = layouts[def_path]

    table, outside, missing = power_table(rows, domains, always_on, region)
    problems = problems + missing
    if not missing and len(rows) != placed:
        problems.append(f"{len(rows)} instances listed, {placed} placed in {def_path}")

    print(f"leakage_domains: {folder}")
    print(f"Mode {mode}, corner {corner} (libraries named in {source}), layout {def_path}")
    print(f"Domains of {intent.path}\n")
    print("Power by domain (mW)\n")
    total = print_table(table, always_on, region)
    print(f"\n{region} holds {outside[0]} instances outside the hierarchy of the region "
          f"(cells added by layout, spares and ties), with {outside[1] * 1e3:.4f} mW of leakage.")
    print(f"{unsupplied} instances have no VDD connection in the DEF and take their domain from the UPF alone.")

    # Totals against the run's own figures
    sums = [value * 1e3 for value in total[1:]]
    for reference, figures in references:
        for label, value, expected in zip(("internal", "switching", "leakage"), sums, figures):
            if not agrees(value, expected):
                problems.append(f"total {label} {value:.6f} mW does not match "
                                f"{expected:.6f} mW of {reference}")
        print(f"Total leakage {sums[2]:.6f} mW, {reference} {figures[2]:.6f} mW")

    if mode in OFF_MODES:
        region_leakage = sum(table[(region, part)][3] for part in ("cells", "macros")) * 1e3
        print(f"Leakage with {region} off: {sums[2] - region_leakage:.4f} mW "
              f"({sums[2]:.4f} mW less {region_leakage:.4f} mW of {region})")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of each mode by power domain")
    parser.add_argument("folders", nargs="+", help="power folders of sign-off runs")
    parser.add_argument("--def", dest="def_path", help="final DEF (default: the run's layout/final.def)")
    parser.add_argument("--upf", required=True, help="UPF of the final netlist, which gives every domain")
    parser.add_argument("--settings", default=str(floorplan.SETTINGS))
    args = parser.parse_args()

    try:
        settings = floorplan.read_settings(args.settings)
        lefs = [settings["tech_lef"]] + floorplan.tcl_list(settings, "cell_lefs") \
            + floorplan.tcl_list(settings, "macro_lefs")
        sizes = floorplan.read_lef_sizes(lefs)
    except (OSError, tkinter.TclError, KeyError, ValueError) as error:
        print(f"leakage_domains: FAIL cannot read the flow settings or LEFs: {error}")
        return 1
    try:
        intent = upf_domains.read_intent(args.upf)
        intent.switched()
    except upf_domains.UpfError as error:
        print(f"leakage_domains: FAIL {error}")
        return 1

    layouts = {}
    failed = 0
    for folder in args.folders:
        try:
            problems = check_folder(Path(folder), args.def_path, settings, sizes, layouts, intent)
        except (CheckError, bump_map.DefError, KeyError, ValueError, IndexError) as error:
            problems = [str(error)]
        for problem in problems[:20]:
            print(f"leakage_domains: FAIL {problem}")
        if len(problems) > 20:
            print(f"leakage_domains: FAIL and {len(problems) - 20} more")
        print(f"leakage_domains: {'FAIL' if problems else 'PASS'} {folder}\n")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
