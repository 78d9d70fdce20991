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


def swap_pins(text):
    """Two host inputs swapped on the north edge."""
    places = [re.search(rf"- {re.escape(name)} .*?\+ (?:PLACED|FIXED) \( (\d+ \d+) \)", text, re.S)
              for name in ("act_tdata[0]", "act_tdata[1]")]
    if None in places or places[0].group(1) == places[1].group(1):
        return text, 0
    first, second = sorted(places, key=lambda match: match.start())
    return (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):]), 1


def shift_bank(text):
    """East inner bank 2 moved 3 um west, off its column."""
    pattern = re.compile(r"(- u_lane2[./]u_ram[./]u_macro fakeram_256x128 \+ FIXED \( )(\d+)")
    return pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - 3000}", text, count=1)


def strip_pad_straps(text):
    """The M9 VDD straps under the pads of the first bump column taken out."""
    pattern = re.compile(r"^\s*NEW M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)\n")
    start = text.index("\nSPECIALNETS ")
    net_end = text.index("\n    - VSS ", start)
    kept = []
    count = 0
    for line in text[start:net_end].splitlines(keepends=True):
        match = pattern.match(line)
        if match and 12000 <= int(match.group(1)) <= 28000:
            count += 1
            continue
        kept.append(line)
    return text[:start] + "".join(kept) + text[net_end:], min(count, 1)


MUTANTS = [
    ("macro_flipped", flip_macro, "macros:"),
    ("pin_moved", move_pin, "pins: act_tdata[0]"),
    ("cell_in_keepout", cell_in_keepout, "keep-out: cell"),
    ("east_macro_shifted", shift_east_macro, "leaves the fence"),
    ("power_on_m7", power_on_m7, "power: VDD wire on M7"),
    ("signal_on_m8", signal_on_m8, "routing: net"),
    ("fence_under_bumps", fence_under_bumps, "straddles the fence edge"),
]

# A part without a switched region has no fence to break, and keeps oec_top's
# pin order on a derived outline
PART_MUTANTS = [
    ("macro_flipped", flip_macro, "macros:"),
    ("pin_moved", move_pin, "pins: act_tdata[0]"),
    ("pins_swapped", swap_pins, "out of oec_top's order"),
    ("cell_in_keepout", cell_in_keepout, "keep-out: cell"),
    ("bank_shifted", shift_bank, "planned east_inner"),
    ("power_on_m7", power_on_m7, "power: VDD wire on M7"),
    ("signal_on_m8", signal_on_m8, "routing: net"),
    ("pad_unfed", strip_pad_straps, "bumps: VDD pad at (20.0, 20.0) has no M9 strap"),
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


def square_die(text):
    """A square core of the same area, so utilization holds but the aspect ratio fails."""
    pattern = re.compile(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)")
    margin = 2160

    def square(match):
        width, height = int(match.group(1)) - 2 * margin, int(match.group(2)) - 2 * margin
        side = round((width * height) ** 0.5 / 54) * 54 + 2 * margin
        return f"DIEAREA ( 0 0 ) ( {side} {side} )"
    return pattern.subn(square, text, count=1)


# ----------------------------------------------------------------------------
# Mutation of the chain table
# ----------------------------------------------------------------------------
def chain_in_region(text):
    """Chain 7 listed in a switched domain."""
    return re.subn(r"^(7\s+clk\s+)aon\b", r"\1region", text, count=1, flags=re.M)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_check(def_path, scan_def, final_def=None, known_misses=None, chains=None):
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--scan-def", str(scan_def)]
    if final_def:
        command += ["--final-def", str(final_def)]
    if known_misses:
        command += ["--known-misses", str(known_misses)]
    if chains:
        command += ["--chains", str(chains)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Feed bad DEFs to check_floorplan.py")
    parser.add_argument("--def", dest="def_path", default="build/oec_top/place_detail/oec_top.def")
    parser.add_argument("--scan-def", default="build/oec_top/scan/oec_top.def")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--known-misses")
    parser.add_argument("--chains", help="chain table of the layout, checked and mutated as well")
    parser.add_argument("--work", default="build/oec_top/check_floorplan")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    placed = Path(args.def_path).read_text()
    scan = Path(args.scan_def).read_text()
    final = Path(args.final_def).read_text()
    chains = Path(args.chains).read_text() if args.chains else None
    failures = []

    code, output = run_check(args.def_path, args.scan_def, args.final_def, args.known_misses, args.chains)
    if code != 0:
        failures.append(f"the unchanged DEFs fail the check:\n{output}")

    # The fence is the one region of TYPE FENCE; the TX beat register's region is not
    switched = re.search(r"^\s+- \S+ .*\+ TYPE FENCE ;", placed, re.M) is not None
    cases = [(name, change, expected, placed, "placed")
             for name, change, expected in (MUTANTS if switched else PART_MUTANTS)]
    cases.append(("utilization_low", widen_die, "utilization:", scan, "scan"))
    if not switched:
        cases.append(("outline_square", square_die, "outline:", scan, "scan"))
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
    if chains is not None:
        cases.append(("chain_in_region", chain_in_region, "chains: chain 7 is clk in region", chains, "chains"))
    for name, change, expected, source, kind in cases:
        text, count = change(source)
        if count != 1:
            failures.append(f"{name}: the mutation found nothing to change")
            continue
        path = work / (f"{name}.txt" if kind == "chains" else f"{name}.def")
        path.write_text(text)
        placed_path = path if kind == "placed" else Path(args.def_path)
        scan_path = path if kind == "scan" else Path(args.scan_def)
        final_path = path if kind == "final" else None
        chains_path = path if kind == "chains" else args.chains
        code, output = run_check(placed_path, scan_path, final_path,
                                 args.known_misses if final_path else None, chains_path)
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
    what = "bad DEFs and chain tables" if chains is not None else "bad DEFs"
    print(f"check_floorplan_mutants: all {len(cases)} {what} rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
