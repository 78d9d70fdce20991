#!/usr/bin/env python3
# ============================================================================
# vt_share.py  SLVT share of the logic cells, by power domain
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import upf_domains  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
EXCLUDED = (("filler", "fillers"), ("tap", "taps"), ("decap", "decaps"),
            ("spare", "spare cells"), ("macro", "macros"))

FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SPARE = re.compile(r"(^|[./])spare_")
DEF_ESCAPE = re.compile(r"\\(.)")
DEF_COMMENT = re.compile(r"(^|\s)#.*")


class CheckError(Exception):
    pass


def component_records(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")

    declared = None
    records = []
    tokens = None
    for number, line in enumerate(lines, 1):
        if declared is None:
            fields = line.split()
            if fields[:1] == ["COMPONENTS"]:
                if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                    raise CheckError(f"{path}:{number}: unparsed section header: {line.strip()}")
                declared = int(fields[1])
            continue
        if line.split()[:2] == ["END", "COMPONENTS"]:
            if tokens is not None:
                raise CheckError(f"{path}:{number}: component record not closed before END COMPONENTS")
            if len(records) != declared:
                raise CheckError(f"{path}: {declared} components declared, {len(records)} found")
            return records

        for token in DEF_COMMENT.sub("", line).split():
            if token == "-":
                if tokens is not None:
                    raise CheckError(f"{path}:{number}: component record not closed: {line.strip()}")
                tokens = []
                start = number
            elif tokens is None:
                raise CheckError(f"{path}:{number}: unparsed component line: {line.strip()}")
            elif token == ";":
                if len(tokens) < 2 or "+" in tokens[:2] or tokens[2:3] not in ([], ["+"]):
                    raise CheckError(f"{path}:{start}: unparsed component line: {lines[start - 1].strip()}")
                records.append((tokens[0], tokens[1]))
                tokens = None
            else:
                tokens.append(token)

    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    raise CheckError(f"{path}: COMPONENTS section not closed")


def kind_of(name, master):
    if master.startswith("FILLER"):
        return "filler"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("fakeram_"):
        return "macro"
    if SPARE.search(name):
        return "spare"
    return "logic"


def share_text(slvt, logic):
    return f"{100.0 * slvt / logic:.1f} %" if logic else "-"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells in a DEF")
    parser.add_argument("def_path")
    parser.add_argument("--limit", type=float, default=32.0, help="SLVT share of the logic cells in percent")
    parser.add_argument("--upf", help="power intent of the layout, whose domains split the table")
    args = parser.parse_args()

    try:
        records = component_records(args.def_path)
        intent = upf_domains.read_intent(args.upf) if args.upf else None
    except (CheckError, upf_domains.UpfError) as error:
        print(f"vt_share: FAIL {error}")
        return 1

    # The UPF must name components of this layout only
    domains = []
    if intent:
        domains = [intent.default] + [name for name in intent.domains if name != intent.default]
        names = {DEF_ESCAPE.sub(r"\1", escaped) for escaped, _ in records}
        missing = sorted(name for name in intent.members if name not in names)
        if missing:
            print(f"vt_share: FAIL {len(missing)} elements of {args.upf} are no component of "
                  f"{args.def_path}, the first {missing[0]}")
            return 1

    # Classify every component
    excluded = dict.fromkeys((kind for kind, _ in EXCLUDED), 0)
    counts = {domain: dict.fromkeys(FLAVOURS.values(), 0) for domain in domains + ["total"]}
    unknown = {}
    for escaped, master in records:
        name = DEF_ESCAPE.sub(r"\1", escaped)
        kind = kind_of(name, master)
        if kind != "logic":
            excluded[kind] += 1
            continue
        match = FLAVOUR_SUFFIX.search(master)
        if not match:
            unknown.setdefault(master, escaped)
            continue
        flavour = FLAVOURS[match.group(1)]
        counts["total"][flavour] += 1
        if intent:
            counts[intent.domain_of(name)][flavour] += 1

    if unknown:
        for master, escaped in sorted(unknown.items()):
            print(f"vt_share: FAIL flavour of master {master} unknown (instance {escaped})")
        return 1

    # Table by domain of the UPF
    totals = counts["total"]
    rows = [(domain, counts[domain]) for domain in domains + ["total"]]
    columns = ["RVT", "LVT", "SLVT"] + (["SRAM"] if totals["SRAM"] else [])
    print(f"vt_share: {args.def_path}" + (f", domains of {args.upf}" if intent else ""))
    print(f"{'domain':<10} {'logic':>8}" + "".join(f" {column:>8}" for column in columns) + f" {'SLVT share':>11}")
    for label, row in rows:
        logic = sum(row.values())
        print(f"{label:<10} {logic:>8}" + "".join(f" {row[column]:>8}" for column in columns)
              + f" {share_text(row['SLVT'], logic):>11}")
    print("excluded: " + ", ".join(f"{label} {excluded[kind]}" for kind, label in EXCLUDED))

    # Limit on the total
    logic = sum(totals.values())
    if logic == 0:
        print(f"vt_share: FAIL no logic cells in {args.def_path}")
        return 1
    share = share_text(totals["SLVT"], logic)
    if 100.0 * totals["SLVT"] > args.limit * logic:
        print(f"vt_share: FAIL SLVT share {share} of {logic} logic cells above {args.limit:.1f} %")
        return 1
    print(f"vt_share: PASS SLVT share {share} of {logic} logic cells, limit {args.limit:.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
