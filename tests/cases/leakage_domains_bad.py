#!/usr/bin/env python3
# ============================================================================
# leakage_domains_bad.py  Bad power reports that leakage_domains.py must reject
# ============================================================================

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "leakage_domains.py"


# ----------------------------------------------------------------------------
# Mutations of instances.tsv
# ----------------------------------------------------------------------------
def macro_line(lines):
    return next(number for number, line in enumerate(lines) if "\tfakeram_" in line)


def short_line(lines):
    """The last field of one macro's line cut off."""
    number = macro_line(lines)
    lines[number] = lines[number].rsplit("\t", 1)[0]
    return lines


def no_leakage_column(lines):
    """The leakage column left out of every line."""
    column = lines[0].split("\t").index("leakage_w")
    return ["\t".join(field for index, field in enumerate(line.split("\t")) if index != column)
            for line in lines]


def unknown_instance(lines):
    """One instance renamed to a name the layout does not hold."""
    fields = lines[1].split("\t")
    lines[1] = "\t".join(["no_such_instance"] + fields[1:])
    return lines


def leakage_raised(lines):
    """One macro's leakage and total raised by 1 uW, so the sum no longer matches."""
    number = macro_line(lines)
    fields = lines[number].split("\t")
    fields[4] = repr(float(fields[4]) + 1e-6)
    fields[5] = repr(float(fields[5]) + 1e-6)
    lines[number] = "\t".join(fields)
    return lines


CASES = [
    ("short_line", short_line, "unparsed line"),
    ("no_leakage_column", no_leakage_column, "missing column leakage_w"),
    ("unknown_instance", unknown_instance, "maps to no domain"),
    ("leakage_raised", leakage_raised, "total leakage"),
]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Bad power reports for leakage_domains.py")
    parser.add_argument("--power", required=True, help="power folder of a sign-off run")
    parser.add_argument("--upf", required=True, help="UPF of the final netlist")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    power = Path(args.power)
    layout = power.parent / "layout" / "final.def"
    try:
        lines = (power / "instances.tsv").read_text().splitlines()
        log = (power / "power.log").read_text()
        report = (power.parent / "report.json").read_text()
    except OSError as error:
        print(f"leakage_domains_bad: FAIL cannot run: {error}")
        return 1
    if not layout.is_file():
        print(f"leakage_domains_bad: FAIL cannot run: {layout} not found")
        return 1

    failed = 0
    for name, mutate, expected in CASES:
        folder = Path(args.work) / name / "power"
        shutil.rmtree(folder.parent, ignore_errors=True)
        folder.mkdir(parents=True)
        (folder / "instances.tsv").write_text("\n".join(mutate(list(lines))) + "\n")
        (folder / "power.log").write_text(log)
        (folder.parent / "report.json").write_text(report)

        result = subprocess.run([sys.executable, str(CHECK), str(folder), "--def", str(layout), "--upf", args.upf],
                                capture_output=True, text=True)
        (folder.parent / "check.log").write_text(result.stdout + result.stderr)
        prefix = "leakage_domains: FAIL "
        reasons = [line[len(prefix):] for line in result.stdout.splitlines() if line.startswith(prefix)]
        if result.returncode != 0 and any(expected in line for line in reasons):
            print(f"leakage_domains_bad: PASS {name}, rejected with: {reasons[0]}")
        else:
            print(f"leakage_domains_bad: FAIL {name} was not rejected for '{expected}' "
                  f"(exit status {result.returncode}, log {folder.parent / 'check.log'})")
            failed += 1
        (folder / "instances.tsv").unlink()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
