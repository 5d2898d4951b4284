#!/usr/bin/env python3
"""Netlist copy without a port"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True, help="output port of the top to take off")
    parser.add_argument("--top", default="olm_slice")
    parser.add_argument("--drop-physical", action="store_true", help="also drop tap, fill and decap cells")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    port = re.escape(args.port)

    # Drop the port from the top's header
    header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in match.group(2).split(",")]
    if args.port not in names:
        sys.exit(f"error: {args.top} has no port {args.port}")
    kept = ", ".join(name for name in names if name != args.port)
    text = text[:match.start()] + match.group(1) + kept + match.group(3) + text[match.end():]

    # Keep its net as a plain wire, so that its drivers stay legal
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + port + r"\s*;")
    text, count = declaration.subn(lambda found: "wire" + found.group(1) + args.port + ";", text, count=1)
    if count != 1:
        sys.exit(f"error: no output declaration of {args.port}")

    # Drop cells without logic, which have no Liberty view
    if args.drop_physical:
        physical = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)
        text, dropped = physical.subn("", text)
        print(f"remove_port: dropped {dropped} tap, fill and decap cells")

    args.copy.write_text(text)
    print(f"remove_port: {args.copy} is {args.netlist} without output {args.port}")


if __name__ == "__main__":
    main()
