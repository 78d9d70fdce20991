#!/usr/bin/env python3
# ============================================================================
# signoff_tables.py  Timing and IR tables of a sign-off run by mode
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SETUP_KINDS = ("setup", "output setup")
HOLD_KINDS = ("hold", "output hold")
PARSE_TOLERANCE_NS = 0.0005


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off output
# ----------------------------------------------------------------------------
def read_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise TableError(f"{path} not found")
    report = json.loads(path.read_text())
    if "figures" not in report or "checks" not in report:
        raise TableError(f"{path} has no figures or checks")
    return report


def endpoint_slacks(tsv_path):
    """Worst slack of each endpoint, by check side, from the timer's table."""
    if not tsv_path.is_file():
        raise TableError(f"{tsv_path} not found")
    slacks = {"setup": {}, "hold": {}}
    for line in tsv_path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            raise TableError(f"{tsv_path}: unparsed slack row {line!r}")
        kind, value, endpoint = fields[2], float(fields[4]), fields[5]
        side = "setup" if kind in SETUP_KINDS else "hold" if kind in HOLD_KINDS else None
        if side is None:
            raise TableError(f"{tsv_path}: unknown check {kind!r}")
        previous = slacks[side].get(endpoint)
        slacks[side][endpoint] = value if previous is None else min(previous, value)
    return slacks


def timing_rows(folder, report):
    figures = report["figures"]
    pattern = re.compile(r"setup_slack_(\w+)_(?:SS|TT|FF)_ns")
    modes = sorted({match.group(1) for match in map(pattern.fullmatch, figures) if match})
    if not modes:
        raise TableError("the report gives no setup slack by mode")
    rows = []
    for mode in modes:
        for corner in CORNERS:
            slacks = endpoint_slacks(Path(folder) / "timing" / mode / corner / "sta.tsv")
            row = {"mode": mode, "corner": corner}
            for side in ("setup", "hold"):
                values = list(slacks[side].values())
                if not values:
                    raise TableError(f"{mode} {corner}: no {side} endpoint")
                figure = figures.get(f"{side}_slack_{mode}_{corner}_ns")
                if figure is None:
                    raise TableError(f"{mode} {corner}: the report has no {side} slack")
                if abs(min(values) - figure) > PARSE_TOLERANCE_NS:
                    raise TableError(f"{mode} {corner}: {side} endpoints read {min(values):.6f} ns, "
                                     f"the report {figure:.6f} ns")
                row[f"{side}_wns"] = figure * 1000
                row[f"{side}_tns"] = sum(min(0.0, value) for value in values) * 1000
                row[f"{side}_ends"] = len(values)
            rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
STAGE = re.compile(r"^\s*((?:-?[\d.]+\s+){2,})([v^])\s+(\S+)\s+\((\S+)\)\s*$")


def stage(line):
    """Delay, arrival, pin and cell of a report line, in ps, or None."""
    match = STAGE.match(line)
    if not match:
        return None
    numbers = [float(word) for word in match.group(1).split()]
    return numbers[-2] * 1000, numbers[-1] * 1000, match.group(3), match.group(4)


def is_clock_pin(pin):
    return pin.endswith(("/CLK", "/clk"))


def worst_path(report_path):
    if not report_path.is_file():
        raise TableError(f"{report_path} not found")
    blocks = report_path.read_text().split("Startpoint: ")[1:]
    best = None
    for block in blocks:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            raise TableError(f"{report_path}: a path without a slack line")
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, block)
    if best is None:
        raise TableError(f"{report_path} holds no path")
    return best


def excerpt(slack, block):
    lines = block.splitlines()
    start = lines[0].strip()
    end = next(line for line in lines if line.startswith("Endpoint:")).split(":", 1)[1].strip()
    arrival_at = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    launch = [row for row in map(stage, lines[:arrival_at]) if row]
    clock_at = next((index for index, row in enumerate(launch) if is_clock_pin(row[2])), None)
    launch_clock = launch[clock_at][1] if clock_at is not None else 0.0
    data = launch[clock_at + 1:] if clock_at is not None else [row for row in launch if row[3] != "in"]
    if data and data[-1][2].rsplit("/", 1)[0] == end.split()[0]:
        data = data[:-1]
    arrival = float(lines[arrival_at].split()[0]) * 1000
    capture = [row for row in map(stage, lines[arrival_at + 1:]) if row and is_clock_pin(row[2])]
    cells = Counter(re.sub(r"_ASAP7_75t_\w+$", "", row[3]) for row in data)
    largest = sorted(data, key=lambda row: -row[0])[:3]
    text = [f"Start     {start}", f"End       {end}"]
    if clock_at is not None:
        text.append(f"Launch    clock at the start register {launch_clock:.1f} ps")
    text += [f"Data      {len(data)} stages, {arrival - launch_clock:.1f} ps, to {arrival:.1f} ps: "
             + ", ".join(f"{count} {cell}" for cell, count in cells.most_common(6)),
             "Largest   " + ", ".join(f"{row[2]} {row[0]:.1f} ps" for row in largest)]
    if capture:
        text.append(f"Capture   clock at the end register {capture[0][1]:.1f} ps")
    text.append(f"Slack     {slack * 1000:+.1f} ps")
    return text


# ----------------------------------------------------------------------------
# Power and IR
# ----------------------------------------------------------------------------
def power_rows(folders):
    rows = []
    for folder in folders:
        report = read_report(folder)
        checks = report["checks"]
        for name in ("power", "ir"):
            if name not in checks or checks[name].get("status") not in ("pass", "fail"):
                raise TableError(f"{folder}: no {name} result")
        total = next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), None)
        match = re.search(r"on the run (.+), mode (\S+), corner (\S+)", total or "")
        if not match:
            raise TableError(f"{folder}: no workload, mode and corner in the power total")
        rails = {}
        for item in checks["ir"]["items"]:
            drop = re.match(r"drop/(\S+)", item["name"])
            value = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
            if drop and value:
                rails[drop.group(1)] = (float(value.group(1)), float(value.group(3)), item["status"])
        if not rails:
            raise TableError(f"{folder}: no drop by rail")
        figures = report["figures"]
        rows.append({"mode": match.group(2), "workload": match.group(1), "corner": match.group(3),
                     "power": figures["power_mw"], "macros": figures["macro_power_mw"],
                     "rails": rails, "verdict": report["verdict"]})
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Timing and IR tables of a sign-off run")
    parser.add_argument("--signoff", required=True, help="output folder of the full sign-off run")
    parser.add_argument("--power", action="append", default=[], help="output folder of a power and IR run")
    parser.add_argument("--run", required=True, help="name of the run, for the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = read_report(args.signoff)
        rows = timing_rows(args.signoff, report)
        paths = {}
        for mode in sorted({row["mode"] for row in rows}):
            folder = Path(args.signoff) / "timing" / mode
            paths[mode] = {"setup": worst_path(folder / "SS" / "setup.rpt"),
                           "hold": worst_path(folder / "FF" / "hold.rpt")}
        powers = power_rows([args.signoff] + args.power)
    except (TableError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"signoff_tables: cannot run: {error}")
        return 1

    lines = [f".. Generated by scripts/signoff_tables.py from the sign-off output of run {args.run}.",
             ".. Do not edit; run the script again.", ""]
    lines += ["Setup and hold by mode and corner, in ps, with the number of timed endpoints:", ""]
    lines += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Endpoints"],
                   [[row["mode"], row["corner"], f"{row['setup_wns']:+.1f}", f"{row['setup_tns']:.1f}",
                     f"{row['hold_wns']:+.1f}", f"{row['hold_tns']:.1f}", row["setup_ends"]] for row in rows])
    lines += ["", "Power at each mode's workload (TT) and static drop of each rail:", ""]
    rails = sorted({rail for row in powers for rail in row["rails"]})
    lines += table(["Mode", "Workload", "Power mW", "Macros mW"] + [f"{rail} % (mV)" for rail in rails],
                   [[row["mode"], row["workload"], f"{row['power']:.1f}", f"{row['macros']:.1f}"]
                    + [f"{row['rails'][rail][0]:.2f} ({row['rails'][rail][1]:.2f})" if rail in row["rails"]
                       else "none" for rail in rails] for row in powers])
    for mode, worst in paths.items():
        for side, corner in (("setup", "SS"), ("hold", "FF")):
            lines += ["", f"Worst {side} path of {mode} at {corner}:", "", "::", ""]
            lines += ["  " + line for line in excerpt(*worst[side])]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"signoff_tables: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
