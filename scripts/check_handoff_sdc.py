#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py  Hand-off constraints against the sign-off slack
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts" / "check_handoff_sdc.tcl"
DESIGN = "oec_top"

# Warnings of an object that a name does not reach, in any file of the session
UNMATCHED = re.compile(r"not found|unknown|no match|does nothing|not defined|unresolved", re.I)
WARNING = re.compile(r"^\s*\[?(warning|error)", re.I)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--sdc-dir", type=Path, help="folder of the SDCs, the hand-off folder unless given")
    parser.add_argument("--spef", help="parasitics, the hand-off SPEF unless given; {corner} stands for SS, TT or FF")
    parser.add_argument("--report", required=True, type=Path, help="report.json of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="final DEF of the layout")
    parser.add_argument("--modes", nargs="+", default=["func", "func_off", "scan_shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    # The hand-off file names one reference register for all corners, where sign-off picks one
    # at each corner, and that moves port paths by a picosecond or so.
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="s per session")
    parser.add_argument("--logs", type=Path, help="folder of the session logs")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--design", default=DESIGN, help="top, as the hand-off files are named")
    arguments = parser.parse_args()
    globals()["DESIGN"] = arguments.design
    return arguments


# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------
def signoff_figures(report_file, def_file, modes, corners):
    """Setup and hold slack in ps by mode and corner, from a report of this layout."""
    report = json.loads(report_file.read_text())
    # The report keys its inputs by their paths from the project's root
    key = os.path.normpath(str(def_file))
    recorded = report.get("inputs", {}).get(key)
    if recorded is None:
        raise ValueError(f"{report_file} names no digest of {key}")
    actual = hashlib.sha256(def_file.read_bytes()).hexdigest()
    if recorded != actual:
        raise ValueError(f"{report_file} is of another layout than {def_file}")
    figures = report.get("figures", {})
    found = {}
    for mode in modes:
        for corner in corners:
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                value = figures.get(key)
                if not isinstance(value, (int, float)):
                    raise ValueError(f"{report_file} has no figure {key}")
                found[mode, corner, side] = value * 1000.0
    return found


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------
def run_session(arguments, mode, corner):
    """Slack of one session, or the reasons it failed."""
    sdc_file = (arguments.sdc_dir or arguments.views) / f"{DESIGN}_{mode}.sdc"
    log_file = arguments.logs / f"{mode}_{corner}.log"
    spef_file = (arguments.spef or str(arguments.views / f"{DESIGN}.spef")).replace("{corner}", corner)
    environment = {"CHECK_CORNER": corner, "CHECK_SDC": str(sdc_file), "CHECK_SPEF": spef_file,
                   "CHECK_VIEWS": str(arguments.views)}
    try:
        result = subprocess.run([arguments.sta, "-no_init", "-exit", str(SESSION)], cwd=ROOT,
                                env={**os.environ, **environment},
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout, stdin=subprocess.DEVNULL)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timeout:
        text, status = (timeout.stdout or b"").decode(errors="replace"), "timeout"
    log_file.write_text(text)

    failures = []
    if status != 0:
        failures.append(f"sta ended with status {status}")
    in_sdc = False
    for line in text.splitlines():
        if line.startswith("check_handoff_sdc: reading "):
            in_sdc = True
        elif line.startswith("check_handoff_sdc: read "):
            in_sdc = False
        elif WARNING.match(line):
            if line.lstrip("[ ").lower().startswith("error"):
                failures.append(line.strip())
            elif UNMATCHED.search(line):
                failures.append(f"unmatched object: {line.strip()}")
            elif in_sdc:
                failures.append(f"warning in the SDC: {line.strip()}")
    if in_sdc:
        failures.append("the SDC was not read to its end")

    match = re.search(r"^check_handoff_sdc: setup (\S+) hold (\S+)$", text, re.M)
    slack = None
    if match:
        try:
            slack = {"setup": float(match.group(1)), "hold": float(match.group(2))}
        except ValueError:
            failures.append(f"unparsed slack: {match.group(0)}")
    else:
        failures.append("no slack line")
    return slack, failures, log_file


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    arguments.logs = arguments.logs or arguments.views / "check_sdc"
    arguments.logs.mkdir(parents=True, exist_ok=True)
    try:
        reference = signoff_figures(arguments.report, arguments.def_file, arguments.modes, arguments.corners)
    except (OSError, ValueError) as problem:
        print(f"FAIL sign-off figures: {problem}")
        return 1

    cases = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip(cases, pool.map(lambda case: run_session(arguments, *case), cases)))

    failed = 0
    print(f"{'mode':<11} {'corner':<6} {'setup':>8} {'sign-off':>8} {'hold':>8} {'sign-off':>8}  (ps)")
    for mode, corner in cases:
        slack, failures, log_file = results[mode, corner]
        row = f"{mode:<11} {corner:<6}"
        for side in ("setup", "hold"):
            own = f"{slack[side]:8.1f}" if slack else f"{'-':>8}"
            row += f" {own} {reference[mode, corner, side]:8.1f}"
            if slack and abs(slack[side] - reference[mode, corner, side]) > arguments.tolerance:
                failures.append(f"{side} {slack[side]:.1f} ps differs from sign-off's "
                                f"{reference[mode, corner, side]:.1f} ps by more than {arguments.tolerance} ps")
        print(row)
        for failure in failures:
            print(f"FAIL {mode} {corner}: {failure} (log {log_file})")
        failed += bool(failures)

    if failed:
        print(f"check_handoff_sdc: {failed} of {len(cases)} sessions failed")
        return 1
    print(f"check_handoff_sdc: {len(cases)} sessions within {arguments.tolerance} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
