#!/usr/bin/env python3
# ============================================================================
# check_floorplan_mutants.py  Bad DEFs that the floorplan check must reject
# ============================================================================

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
BUMP_MAP = ROOT / "scripts" / "bump_map.py"


# ----------------------------------------------------------------------------
# Mutations of the placed DEF
# ----------------------------------------------------------------------------
def flip_macro(text):
    """West outer bank 0 in R0 instead of MY."""
    pattern = re.compile(r"(- u_lane0[./]u_ram[./]u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FN")
    return pattern.subn(r"\1 N", text, count=1)


def move_pin(text):
    """A host input moved from the north edge to the east edge."""
    pattern = re.compile(r"(- act_tdata\[0\] .*?\+ LAYER )M5 \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)"
                         r"(\s+\+ (?:PLACED|FIXED) \( )\d+ \d+ \) N", re.S)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    east = int(die.group(1)) - 42
    return pattern.subn(rf"\1M4 ( -42 -12 ) ( 42 12 )\g<2>{east} 100000 ) N", text, count=1)


def cell_in_keepout(text):
    """A standard cell placed in the monitor keep-out."""
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    x, y = int(die.group(1)) - 12000, int(die.group(2)) - 12000
    pattern = re.compile(r"(- \S+ (?:INV|BUF)\S*_ASAP7_75t_\S+ \+ (?:SOURCE \S+ \+ )?PLACED \( )\d+ \d+ \)")
    return pattern.subn(rf"\g<1>{x} {y} )", text, count=1)


def shift_east_macro(text):
    """East inner bank 5 moved 3 um west, so its halo leaves the fence."""
    pattern = re.compile(r"(- u_bank_region[./]u_lane5[./]u_ram[./]u_macro "
                         r"fakeram_256x128 \+ FIXED \( )(\d+)")
    return pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - 3000}", text, count=1)


def power_on_m7(text):
    """A VDD strap on M7, where only via stacks may be."""
    pattern = re.compile(r"(- VDD .*?\+ ROUTED )", re.S)
    return pattern.subn(r"\1M7 288 + SHAPE STRIPE ( 30000 20000 ) ( 30000 60000 )\n      NEW ", text, count=1)


def signal_on_m8(text):
    """A signal net routed on M8."""
    pattern = re.compile(r"(- (_\d+_) \([^;]*?)\+ USE SIGNAL ;")
    return pattern.subn(r"\1+ ROUTED M8 ( 60000 60000 ) ( 90000 * ) + USE SIGNAL ;", text, count=1)


def fence_under_bumps(text):
    """The fence edge moved under a bump column, so a VDD pad straddles it."""
    pattern = re.compile(r"(- PD_BANKHI \( )\d+( \d+ \) \( \d+ \d+ \) \+ TYPE FENCE)")
    return pattern.subn(r"\g<1>100000\2", text, count=1)


MUTANTS = [
    ("macro_flipped", flip_macro, "macros:"),
    ("pin_moved", move_pin, "pins: act_tdata[0]"),
    ("cell_in_keepout", cell_in_keepout, "keep-out: cell"),
    ("east_macro_shifted", shift_east_macro, "leaves the fence"),
    ("power_on_m7", power_on_m7, "power: VDD wire on M7"),
    ("signal_on_m8", signal_on_m8, "routing: net"),
    ("fence_under_bumps", fence_under_bumps, "straddles the fence edge"),
]


# ----------------------------------------------------------------------------
# Mutations of the final DEF
# ----------------------------------------------------------------------------
def cell_under_keepout(text):
    """A cell east of the row end under the keep-out, its outline just outside."""
    blockage = re.search(r"- LAYER M1 RECT \( (\d+) (\d+) \)", text)
    if blockage is None:
        return text, 0
    x, y = int(blockage.group(1)) + 1080, int(blockage.group(2)) - 270
    pattern = re.compile(r"(- \S+ (?:INV|BUF)\S*_ASAP7_75t_\S+ \+ (?:SOURCE \S+ \+ )?"
                         r"PLACED \( )\d+ \d+ \) \w+")
    return pattern.subn(rf"\g<1>{x} {y} ) FS", text, count=1)


def known_miss_moved(text, instance):
    """The instance of a known miss moved two rows down, out of the keep-out."""
    pattern = re.compile(rf"(- {re.escape(instance)} \S+ .*?(?:PLACED|FIXED) \( \d+ )(\d+)")
    return pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - 540}", text, count=1)


# ----------------------------------------------------------------------------
# Mutation of the scan-stage DEF
# ----------------------------------------------------------------------------
def widen_die(text):
    """A die 20 um wider than the floorplan, so utilization falls below plan."""
    pattern = re.compile(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)")
    return pattern.subn(lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 20000} "
                                      f"{match.group(2)} )", text, count=1)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_check(def_path, scan_def, final_def=None, known_misses=None):
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--scan-def", str(scan_def)]
    if final_def:
        command += ["--final-def", str(final_def)]
    if known_misses:
        command += ["--known-misses", str(known_misses)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Feed bad DEFs to check_floorplan.py")
    parser.add_argument("--def", dest="def_path", default="build/oec_top/place_detail/oec_top.def")
    parser.add_argument("--scan-def", default="build/oec_top/scan/oec_top.def")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--known-misses")
    parser.add_argument("--work", default="build/oec_top/check_floorplan")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    placed = Path(args.def_path).read_text()
    scan = Path(args.scan_def).read_text()
    final = Path(args.final_def).read_text()
    failures = []

    code, output = run_check(args.def_path, args.scan_def, args.final_def, args.known_misses)
    if code != 0:
        failures.append(f"the unchanged DEFs fail the check:\n{output}")

    cases = [(name, change, expected, placed, "placed") for name, change, expected in MUTANTS]
    cases.append(("utilization_low", widen_die, "utilization:", scan, "scan"))
    cases.append(("cell_under_keepout", cell_under_keepout, "keep-out: M1 VSS of", final, "final"))
    shapes = []
    if args.known_misses:
        with open(args.known_misses, "rb") as handle:
            shapes = tomllib.load(handle)["shapes"]
    if shapes:
        instance, _, layer, pin = shapes[0][:4]
        cases.append(("known_miss_moved", lambda text: known_miss_moved(text, instance),
                      f"known miss {layer} {pin} of {instance} (", final, "final"))
    else:
        print("known_miss_moved: no known misses listed, so none can go missing")
    for name, change, expected, source, kind in cases:
        text, count = change(source)
        if count != 1:
            failures.append(f"{name}: the mutation found nothing to change")
            continue
        path = work / f"{name}.def"
        path.write_text(text)
        placed_path = path if kind == "placed" else Path(args.def_path)
        scan_path = path if kind == "scan" else Path(args.scan_def)
        final_path = path if kind == "final" else None
        code, output = run_check(placed_path, scan_path, final_path,
                                 args.known_misses if final_path else None)
        lines = [line for line in output.splitlines() if line.startswith("FAIL")]
        if code != 1 or not any(expected in line for line in lines):
            failures.append(f"{name}: exit {code}, no failure line with '{expected}'")
        else:
            print(f"{name}: rejected, {len(lines)} failure lines, first: {lines[0]}")

    # The bump map itself refuses a fence edge under a VDD pad
    straddling = work / "fence_under_bumps.def"
    if straddling.exists():
        result = subprocess.run([sys.executable, str(BUMP_MAP), "--def", str(straddling),
                                 "--output", str(work / "fence_under_bumps.bumps.toml")],
                                capture_output=True, text=True, check=False)
        if result.returncode != 1 or "straddles the fence edge" not in result.stdout:
            failures.append(f"bump_map: exit {result.returncode} on a fence edge under a VDD pad")
        else:
            print(f"bump_map on fence_under_bumps: rejected, {result.stdout.splitlines()[0]}")

    if failures:
        print("\n".join(f"MUTANT NOT CAUGHT {failure}" for failure in failures))
        return 1
    print(f"check_floorplan_mutants: all {len(cases)} bad DEFs rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
