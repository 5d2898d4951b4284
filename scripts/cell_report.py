#!/usr/bin/env python3
"""Netlist cell report"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from restricted_kit import banned_reason, split_name

# Cells that count neither as logic nor as SLVT
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d[\d_]*(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<punct>[^\sA-Za-z0-9_\\"])
""", re.S | re.X)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "wand", "wor", "logic", "parameter", "localparam", "defparam", "genvar",
}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "comment":
            yield kind, match.group()


def read_modules(text):
    """Return {module: Counter(instantiated type)} from a structural netlist."""
    modules = {}
    current = None
    statement = []
    for kind, value in tokens(text):
        if current is None:
            if kind == "name" and value == "module":
                current = ""
            continue
        if current == "":
            current = value
            modules[current] = Counter()
            statement = ["module"]
            continue
        if kind == "name" and value == "endmodule":
            current = None
            continue
        if value == ";":
            instance_type = statement_type(statement)
            if instance_type:
                modules[current][instance_type] += 1
            statement = []
            continue
        statement.append(value)
    if current is not None:
        raise ValueError(f"module {current} has no endmodule")
    return modules


def statement_type(statement):
    """The cell or module that a statement instantiates, or None."""
    if len(statement) < 3 or statement[0] in DECLARATIONS or statement[0] == "module":
        return None
    if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", statement[0]):
        return None
    return statement[0]


def flatten(modules, top, scale=1, counts=None, path=()):
    """Count leaf cells under top, through every level of hierarchy."""
    if counts is None:
        counts = Counter()
    if top in path:
        raise ValueError(f"module {top} instantiates itself")
    for cell, number in modules[top].items():
        if cell in modules:
            flatten(modules, cell, scale * number, counts, path + (top,))
        else:
            counts[cell] += scale * number
    return counts


def find_top(modules, name):
    if name:
        if name not in modules:
            raise SystemExit(f"error: no module {name}")
        return name
    used = {cell for body in modules.values() for cell in body}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise SystemExit(f"error: name the top with --top, candidates: {', '.join(tops) or 'none'}")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share of logic cells, in percent")
    args = parser.parse_args()

    print(f"cell report: reading {args.netlist}")
    modules = read_modules(args.netlist.read_text())
    if not modules:
        raise SystemExit(f"error: no module in {args.netlist}")
    top = find_top(modules, args.top)
    counts = flatten(modules, top)

    # Sort every instance into banned, physical, logic and other
    banned = Counter()
    logic = Counter()
    physical = 0
    other = Counter()
    for cell, number in counts.items():
        parts = split_name(cell)
        if PHYSICAL_ONLY.match(cell):
            physical += number
        elif parts is None:
            other[cell] += number
        else:
            logic[parts[2]] += number
        if banned_reason(cell):
            banned[cell] += number

    logic_cells = sum(logic.values())
    if logic_cells == 0:
        raise SystemExit("error: no standard logic cell found, so the SLVT share can't be judged")
    slvt_share = 100.0 * logic.get("SL", 0) / logic_cells

    # Print the figures
    print(f"top {top}: {sum(counts.values())} instances")
    print(f"logic cells {logic_cells} (LVT {logic.get('L', 0)}, RVT {logic.get('R', 0)}, SLVT {logic.get('SL', 0)})")
    print(f"fill, decap and tap cells {physical}")
    for cell, number in sorted(other.items()):
        print(f"other instance {cell}: {number}")
    print(f"banned cells {sum(banned.values())}")
    for cell, number in sorted(banned.items()):
        print(f"  {cell}: {number} ({banned_reason(cell)})")
    print(f"SLVT share {slvt_share:.2f}% (limit {args.max_slvt:g}%)")

    failed = False
    if banned:
        print("FAIL: the netlist holds cells that the restricted list removes")
        failed = True
    if slvt_share > args.max_slvt:
        print("FAIL: SLVT share above the limit")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
