#!/usr/bin/env python3
# ============================================================================
# check_views_mutants.py  Bad views that the views check must reject
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_views.py"
RTL = ROOT / "rtl" / "oec_top.sv"
TOP = "oec_top"
EXTRA = []


# ----------------------------------------------------------------------------
# Mutations of the LEF
# ----------------------------------------------------------------------------
def drop_pin(text):
    """Pin act_tdata[0] removed."""
    pattern = re.compile(r"^  PIN act_tdata\[0\]\n.*?^  END act_tdata\[0\]\n", re.S | re.M)
    return pattern.subn("", text, count=1)


def flip_pin(text):
    """Output cpl_tvalid written as an input."""
    pattern = re.compile(r"(^  PIN cpl_tvalid\n\s+DIRECTION )OUTPUT", re.M)
    return pattern.subn(r"\1INPUT", text, count=1)


def grow_size(text):
    """Macro one micron wider than the die."""
    pattern = re.compile(r"(^\s+SIZE )([\d.]+)", re.M)
    return pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) + 1:.3f}", text, count=1)


def drop_ground(text):
    """Ground pin VSS removed."""
    pattern = re.compile(r"^  PIN VSS\n.*?^  END VSS\n", re.S | re.M)
    return pattern.subn("", text, count=1)


# ----------------------------------------------------------------------------
# Mutations of the Liberty
# ----------------------------------------------------------------------------
def unclock_ring(text):
    """ring_clk without its clock attribute."""
    pattern = re.compile(r'(pin\("ring_clk"\) \{\n\s+direction : input;\n)\s+clock : true;\n')
    return pattern.subn(r"\1", text, count=1)


def narrow_bus(text):
    """Bus type of rx_tkeep one bit narrower."""
    pattern = re.compile(r'(type \("rx_tkeep"\) \{.*?bit_width : )16;(\s+bit_from : )15;', re.S)
    return pattern.subn(r"\g<1>15;\g<2>14;", text, count=1)


def flip_output(text):
    """Output tx_tlast written as an input."""
    pattern = re.compile(r'(pin\("tx_tlast"\) \{\n\s+direction : )output;')
    return pattern.subn(r"\1input;", text, count=1)


def cut_short(text):
    """Liberty cut off inside the cell."""
    return text[:len(text) // 2], 1


LEF_MUTANTS = [
    ("lef_pin_dropped", drop_pin, "lef: port act_tdata[0] has no pin"),
    ("lef_pin_flipped", flip_pin, "lef: pin cpl_tvalid is input"),
    ("lef_size_grown", grow_size, "differs from the die"),
    ("lef_ground_dropped", drop_ground, "lef: supply VSS has no pin"),
]

LIB_MUTANTS = [
    ("lib_ring_clk_unclocked", unclock_ring, "ring_clk is no clock pin"),
    ("lib_bus_narrowed", narrow_bus, "bus rx_tkeep is [14:0]"),
    ("lib_output_flipped", flip_output, "pin tx_tlast is input"),
    ("lib_cut_short", cut_short, "cannot read the views"),
]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_check(def_path, lef_path, lib_path):
    result = subprocess.run([sys.executable, str(CHECK), "--rtl", str(RTL), "--def", str(def_path),
                             "--lef", str(lef_path), "--lib", str(lib_path), "--top", TOP, *EXTRA],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Feed bad views to check_views.py")
    parser.add_argument("--def", dest="def_path", default="build/oec_top/final/oec_top.def")
    parser.add_argument("--lef", default="build/oec_top/views/oec_top.lef")
    parser.add_argument("--lib", default="build/oec_top/views/oec_top_SS.lib")
    parser.add_argument("--work", default="build/oec_top/views/mutants")
    parser.add_argument("--rtl", default=str(RTL), help="RTL of the top")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--no-region", action="store_true", help="a part without the switched supply VDD_SW")
    args = parser.parse_args()
    globals().update(RTL=Path(args.rtl), TOP=args.top, EXTRA=["--no-region"] if args.no_region else [])

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lef_text = Path(args.lef).read_text()
    lib_text = Path(args.lib).read_text()
    failures = []

    code, output = run_check(args.def_path, args.lef, args.lib)
    if code != 0:
        failures.append(f"the unchanged views fail the check:\n{output}")

    cases = [(name, change, expected, lef_text, ".lef") for name, change, expected in LEF_MUTANTS]
    cases += [(name, change, expected, lib_text, ".lib") for name, change, expected in LIB_MUTANTS]
    for name, change, expected, source, suffix in cases:
        text, count = change(source)
        if count != 1:
            failures.append(f"{name}: the mutation found nothing to change")
            continue
        path = work / f"{name}{suffix}"
        path.write_text(text)
        lef_path = path if suffix == ".lef" else args.lef
        lib_path = path if suffix == ".lib" else args.lib
        code, output = run_check(args.def_path, lef_path, lib_path)
        lines = [line for line in output.splitlines() if line.startswith("FAIL")]
        if code != 1 or not any(expected in line for line in lines):
            failures.append(f"{name}: exit {code}, no failure line with '{expected}'")
        else:
            print(f"{name}: rejected, {len(lines)} failure lines, first: {lines[0]}")

    if failures:
        print("\n".join(f"MUTANT NOT CAUGHT {failure}" for failure in failures))
        return 1
    print(f"check_views_mutants: all {len(cases)} bad views rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
