#!/usr/bin/env python3
# ============================================================================
# spare_list_mutants.py  Bad spare wiring that spare_list.py must reject
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "spare_list.py"


# ----------------------------------------------------------------------------
# Mutations of the placed DEF
# ----------------------------------------------------------------------------
def first_spare(text, kind, region=False):
    prefix = "spare_bankhi_" if region else "spare_(?!bankhi_)"
    match = re.search(rf"^\s*- ({prefix}g\d+_{kind}(?:_0)?) ", text, re.M)
    return match.group(1) if match else None


def split_nets(text):
    start = text.index("\nNETS ")
    return text[:start], text[start:]


def take_pin(text, pin):
    """Take a design cell's pin off its net; return the text and the cell."""
    head, nets = split_nets(text)
    match = re.search(rf"\( ((?!spare_)[^\s()]+) {pin} \)\s", nets)
    if not match:
        return text, None
    return head + nets[:match.start()] + nets[match.end():], match.group(1)


def add_net(text, name, pins):
    connections = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
    return re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;\n"
                  f"    - {name} {connections} + USE SIGNAL ;", text, count=1, flags=re.M)


def output_loaded(text):
    """A spare inverter drives the A pin of a design cell."""
    spare = first_spare(text, "inv")
    text, load = take_pin(text, "A")
    if not spare or not load:
        return text, 0
    return add_net(text, "spare_fault_output", [(spare, "Y"), (load, "A")]), 1


def tied_across(text):
    """A fence NAND2 input moved to an always-on tie net."""
    spare = first_spare(text, "nand2", region=True)
    tie = first_spare(text, "low")
    if not spare or not tie:
        return text, 0
    head, nets = split_nets(text)
    nets, taken = re.subn(rf"\( {spare} A \)\s", "", nets, count=1)
    nets, added = re.subn(rf"^(\s*- {tie}\s)", rf"\g<1>( {spare} A ) ", nets, count=1, flags=re.M)
    return head + nets, min(taken, added)


def input_open(text):
    """A spare AOI21 input left open."""
    spare = first_spare(text, "aoi21")
    if not spare:
        return text, 0
    head, nets = split_nets(text)
    nets, count = re.subn(rf"\( {spare} B \)\s", "", nets, count=1)
    return head + nets, count


def flop_on_chain(text):
    """A spare flop's output stitched into a design flop's scan input."""
    spare = first_spare(text, "sdfh")
    text, load = take_pin(text, "SI")
    if not spare or not load:
        return text, 0
    return add_net(text, "spare_fault_chain", [(spare, "QN"), (load, "SI")]), 1


def tied_to_logic(text):
    """A spare NAND2 input moved from its tie onto a net that a design cell drives."""
    spare = first_spare(text, "nand2")
    if not spare:
        return text, 0
    head, nets = split_nets(text)
    nets, taken = re.subn(rf"\( {spare} A \)\s", "", nets, count=1)
    nets, added = re.subn(r"(\( (?!spare_)[^\s()]+ Y \)\s)", rf"\g<1>( {spare} A ) ", nets, count=1)
    return head + nets, min(taken, added)


MUTANTS = [
    ("output_loaded", output_loaded, "/Y drives"),
    ("tied_across", tied_across, "of PD_BANKHI is tied by"),
    ("input_open", input_open, "is open, not tied"),
    ("flop_on_chain", flop_on_chain, "spare flop is on a scan chain"),
]

# A part without a switched region has one domain to tie in
PART_MUTANTS = [
    ("output_loaded", output_loaded, "/Y drives"),
    ("tied_to_logic", tied_to_logic, "not by a tie"),
    ("input_open", input_open, "is open, not tied"),
    ("flop_on_chain", flop_on_chain, "spare flop is on a scan chain"),
]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_check(def_path, out_path, used=None):
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--out", str(out_path)]
    if used:
        command += ["--used", used]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Feed bad spare wiring to spare_list.py")
    parser.add_argument("--def", dest="def_path", default="build/oec_top/place_detail/oec_top.def")
    parser.add_argument("--work", default="build/oec_top/spare_mutants")
    parser.add_argument("--used", help="metal-only patch whose spares are in use in the DEF")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    placed = Path(args.def_path).read_text()
    failures = []

    code, output = run_check(args.def_path, work / "unchanged.csv", args.used)
    if code != 0:
        failures.append(f"the unchanged DEF fails the check:\n{output}")

    mutants = MUTANTS if re.search(r"^\s+- \S+ .*\+ TYPE FENCE ;", placed, re.M) else PART_MUTANTS
    for name, change, expected in mutants:
        text, count = change(placed)
        if count != 1:
            failures.append(f"{name}: the mutation found nothing to change")
            continue
        path = work / f"{name}.def"
        path.write_text(text)
        code, output = run_check(path, work / f"{name}.csv", args.used)
        lines = [line for line in output.splitlines() if line.startswith("FAIL")]
        if code != 1 or not any(expected in line for line in lines):
            failures.append(f"{name}: exit {code}, no failure line with '{expected}'")
        else:
            print(f"{name}: rejected, {len(lines)} failure lines, first: {lines[0]}")

    if failures:
        print("\n".join(f"MUTANT NOT CAUGHT {failure}" for failure in failures))
        return 1
    print(f"spare_list_mutants: all {len(mutants)} bad DEFs rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
