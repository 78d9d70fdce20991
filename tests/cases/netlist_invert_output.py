#!/usr/bin/env python3
# ============================================================================
# netlist_invert_output.py  Netlist copy with one output port inverted
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    port = re.escape(args.port)
    inner = f"{args.port}_inverted"

    output = re.search(r"^\s*output\s+(?:wire\s+)?" + port + r"\s*;\n", text, re.MULTILINE)
    if not output:
        sys.exit(f"netlist_invert_output: no scalar output {args.port} in {args.netlist}")
    if re.search(r"^\s*assign\s+" + port + r"\s*=", text, re.MULTILINE):
        sys.exit(f"netlist_invert_output: {args.port} is driven by an assign in {args.netlist}")

    # Every pin on the port net moves to an inner net, so the logic keeps its
    # value and only the port reads inverted
    head, body = text[:output.end()], text[output.end():]
    body, pins = re.subn(r"(\.\w+\(\s*)" + port + r"(\s*\))", r"\g<1>" + inner + r"\g<2>", body)
    if pins == 0:
        sys.exit(f"netlist_invert_output: no cell pin on {args.port} in {args.netlist}")

    end = body.rindex("endmodule")
    text = head + f"  wire {inner};\n" + body[:end] + f"  assign {args.port} = ~{inner};\n" + body[end:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"netlist_invert_output: {args.port} inverted behind {pins} pins, {args.out}")


if __name__ == "__main__":
    main()
